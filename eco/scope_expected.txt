# Registers whose next state revision 1 changes
# Each line gives a pattern (* stands for one index), the number of registers
# that it must match in both netlists, and the reason. Every register that a
# pattern matches must differ, and no other register may.

u_regs.count_low[*][*]     80  a write to 0x20 to 0x24 clears the low half to the event of its own cycle
u_regs.count_high[*][*]    80  a write to 0x20 to 0x24 clears the high half
u_regs.count_carry[*]       5  a write to 0x20 to 0x24 drops a pending carry
u_regs.answer_data[*]      32  a write to a counter is answered with the count it clears, not with the written word
u_regs.answer_error         1  a write to a counter is no longer answered as an error
u_ring.ring_out_data[*]    32  a read of 0x02 is answered with REVISION, where it passed the frame's data on
u_ring.ring_out_error       1  a read of 0x02 is no longer answered as an error
