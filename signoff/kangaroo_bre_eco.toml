# Kangaroo-BRE after the kit update
include = ["signoff/kangaroo_bre.limits.toml", "signoff/kangaroo_bre_power.toml", "signoff/kangaroo_bre_common.toml",
           "signoff/kangaroo_bre_levels_128.toml",
           "signoff/kangaroo_bre_eco_removed.toml", "signoff/kangaroo_bre_grade_120.toml"]
design = "design.json"

# The layout that is judged: the ECO's, or the frozen one for the starting
# point (-D layout=build/flow)
[vars]
layout = "build/eco"

[files]
synth = "build/synth/kangaroo_bre.v"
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

# The frozen layout that make signoff builds is the ECO's start. Pins, their
# order, the outline, the clock tree and every cell's place are held; the
# removed banned cells are listed in kangaroo_bre_eco_removed.toml.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the kit update is taken by ECO on the signed-off layout, whose floorplan review must stay valid"

# The specification's change budget: at most 8 % of the frozen layout's
# 60,301 standard-cell instances, fill left out, added, removed or resized.
# Each figure is held to the whole budget; scripts/check_eco.py holds their sum.
[[goal]]
figure = "cells_added"
max = 4824

[[goal]]
figure = "cells_removed"
max = 4824

[[goal]]
figure = "cells_resized"
max = 4824

[[goal]]
figure = "cells_moved"
max = 0

# The clock tree under the raised capacitance: sign-off's mean arrival and
# skew over every register and SRAM clock pin, held to the specification's
# insertion delay and skew
[[goal]]
figure = "clock_latency_ns"
max = 2.7

[[goal]]
figure = "clock_skew_ns"
max = 0.6
