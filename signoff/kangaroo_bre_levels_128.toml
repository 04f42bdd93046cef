# Kangaroo-BRE entries of the 128-level databases
# The frozen database, its ECO and the 133 MHz grade run the RTL at 128 fill
# levels; the 320-level derivative has its own entries in
# kangaroo_bre_320.toml.

# Coverage exclusions
[[coverage.exclude]]
module = "kb_level_table"
text = ["if (l < FILL_LEVELS) begin"]
reason = "the padding arm is live only when FILL_LEVELS is not a power of two; at 128 levels the table has exactly 128 entries, every index l is below FILL_LEVELS, and no input leads to it"

# Line 0 of a band with n FILL words after the band before has left the
# compositor, within n + R + 535 cycles for 256 records: one FILL word, and
# one for each of the 128 levels (specification, section Cost of a fill change)
[[goal]]
figure = "bench_fill_change_one_cycles"
max = 792

[[goal]]
figure = "bench_fill_change_table_cycles"
max = 919
