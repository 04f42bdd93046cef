# Kangaroo-BRE revision 1
include = ["signoff/kangaroo_bre.limits.toml", "signoff/kangaroo_bre_power.toml", "signoff/kangaroo_bre_common.toml",
           "signoff/kangaroo_bre_levels_128.toml", "signoff/kangaroo_bre_grade_120.toml"]
design = "design_rev1.json"

# The layout that is judged: revision 1's, or the kit-update one for the
# starting point (-D layout=build/eco)
[vars]
layout = "build/rev1"

# The patched RTL and testbench (make rev1-sources) and their synthesis on the
# kit update's views (make rev1-synthesis)
[files]
synth = "build/synth_rev1/kangaroo_bre.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Kit update views, written by make kit-eco
[platform]
lef = ["build/kit_eco/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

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

# The kit-update database is the start. Pins, their order, the outline, the
# clock tree and every cell's place are held.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "revision 1 is a functional ECO on the signed-off kit-update layout, whose floorplan review must stay valid"
# except: the spare cells (kb_spare_*). Their 81 flops are registers that the
# start does not have, and the clock_tree item counts them as 81 changes of
# the tree's sinks (run e03). Their clock pins are tied low and they are in no
# chain, so the tree's cells, places and clocked sinks stay as released.
# No gate of the start is removed by the patch (run e03: 0 removed, 0 moved),
# so no removed gate is listed.
except = ["kb_spare_*"]

# The change budget of the specification's section Revision 1: the kit
# update's 1,387 changes, the patch and the spares together within 8 % of the
# frozen layout's 60,301 instances (4,824), so this ECO has 3,437. Each figure
# is held to that; scripts/check_eco.py holds their sum and the patch's 600.
[[goal]]
figure = "cells_added"
max = 3437

[[goal]]
figure = "cells_removed"
max = 3437

[[goal]]
figure = "cells_resized"
max = 3437

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "clock_latency_ns"
max = 2.7

[[goal]]
figure = "clock_skew_ns"
max = 0.6
