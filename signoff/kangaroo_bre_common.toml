# Kangaroo-BRE sign-off entries of both databases

# Modes and the port budgets that follow the speed grade are in
# kangaroo_bre_grade_120.toml and kangaroo_bre_grade_133.toml.

# The tester gets a quarter of the 40 ns shift period at the scan ports, and
# the ring keeps its budgets while the chains shift.
[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# SRAM shapes
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains after the first global placement; the RTL ties scan_out low"

# Crossings from ring_clk into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_request*", "u_ring_reset.second_stage*", "u_sync_core_ready.q*"]
reason = "the ring's request, its released reset and its copy of core_ready are levels, each taken by a two-flop kb_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write*", "u_ring.request_addr*", "u_ring.request_data*"]
reason = "the request words are held from before the request rises until the acknowledge is seen, and the core reads them only while its synchronized request is high"

# Crossings from clk into ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_acknowledge*", "u_regs.core_ready*"]
reason = "the core's acknowledge and ready are levels, each taken by a two-flop kb_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data*", "u_regs.answer_error*"]
reason = "the answer words are held from before the acknowledge rises until the next request, and the ring node reads them only after its synchronized acknowledge is high"

# Reset pins
# Each reset pin has an input budget against its own clock, so it is no
# crossing, except rst_n in scan shift.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core's reset synchronizer, so the tester drives every core register's reset straight from the pin"

# SRAM input latches
[[allow]]
what = "latch"
names = ["*.u_latch*"]
reason = "each SRAM wrapper launches the macro's inputs from sg13g2_dllrq_1 latches open while clk is low, so the macro's input hold is met without delay cells"

# Unread image stream flag
[[allow]]
what = "unread_input"
names = ["img_tlast"]
reason = "the interface leaves img_tlast unused, because image words are counted by the rectangles of the band command"

# DRC without the kit's extra rules, as sign-off's release bar does for a
# block of over 10,000 cells. On the first full pass the extra decks 1, 2, 4
# and 5 found nothing, and decks 0 and 3 had not ended after 35 minutes on
# one core each.
[decks]
extra_rules = false

# Start-up lines: every line that follows another line within 640 cycles, and
# line 0 on an idle renderer within R + 535 = 791 cycles for 256 records
# (specification, section Start-up lines)
[[goal]]
figure = "bench_startup_line_cycles"
max = 640

[[goal]]
figure = "bench_startup_first_line_cycles"
max = 791
