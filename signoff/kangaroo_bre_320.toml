# Kangaroo-BRE, 320-level derivative
# The RTL at 320 fill levels with the fill table on the 512x64 macro, at the
# 120 MHz grade's period and budgets, synthesized and laid out on the kit
# update's views from the start, in an outline of its own
include = ["signoff/kangaroo_bre_320.limits.toml", "signoff/kangaroo_bre_320_power.toml", "signoff/kangaroo_bre_common.toml",
           "signoff/kangaroo_bre_grade_120.toml"]
design = "design_320.json"

# The layout that is judged; a trial's copy can be named with -D layout=DIR
[vars]
layout = "build/flow_320"

[files]
synth = "build/synth_320/kangaroo_bre.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Kit update views, written by make kit-eco
# The technology LEF carries 1.12 times the capacitance of Metal1 to Metal5.
[platform]
lef = ["build/kit_eco/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Liberty with the banned cells marked dont_use, and extraction rules with
# 1.12 times the capacitance of Metal1 to Metal5 wires
[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit_eco/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit_eco/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit_eco/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

# Line 0 of a band with n FILL words after the band before has left the
# compositor, within n + R + 535 cycles for 256 records: one FILL word, and
# one for each of the 320 levels (specification, section Cost of a fill change)
[[goal]]
figure = "bench_fill_change_one_cycles"
max = 792

[[goal]]
figure = "bench_fill_change_table_cycles"
max = 1111

# The derivative's core, fixed at its RTL freeze (commit 8e1a920, flow
# settings of commit 3148a13): 2,606.88 x 1,629.18 um at 1.6:1 and 53 %
# starting utilization (specification, section Core size). The die area's
# goal is in the limits.
[[goal]]
figure = "core_width_um"
min = 2606.87
max = 2606.89

[[goal]]
figure = "core_height_um"
min = 1629.17
max = 1629.19
