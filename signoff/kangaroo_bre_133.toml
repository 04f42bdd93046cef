# Kangaroo-BRE, 133 MHz grade
# The same RTL, synthesized and laid out on the kit update's views from the
# start, in release 1.1's outline, pins, pin order, clock pin and macro places
include = ["signoff/kangaroo_bre_133.limits.toml", "signoff/kangaroo_bre_power.toml", "signoff/kangaroo_bre_common.toml",
           "signoff/kangaroo_bre_levels_128.toml",
           "signoff/kangaroo_bre_grade_133.toml"]
design = "design_133.json"

# The layout that is judged; a trial's copy can be named with -D layout=DIR
[vars]
layout = "build/flow_133"

[files]
synth = "build/synth_133/kangaroo_bre.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Kit update views, written by make kit-eco
# The technology LEF carries 1.12 times the capacitance of Metal1 to Metal5.
[platform]
lef = ["build/kit_eco/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Liberty with the banned cells marked dont_use, and extraction rules with
# 1.12 times the capacitance of Metal1 to Metal5 wires; sign-off scales the
# rules again for the slow and fast corners as it does the kit's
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

# Release 1.1's core, as built by the 120 MHz grade
[[goal]]
figure = "core_width_um"
min = 2407.19
max = 2407.21

[[goal]]
figure = "core_height_um"
min = 1504.43
max = 1504.45
