# Kangaroo-BRE sign-off
include = ["signoff/kangaroo_bre.limits.toml", "signoff/kangaroo_bre_power.toml", "signoff/kangaroo_bre_common.toml",
           "signoff/kangaroo_bre_levels_128.toml",
           "signoff/kangaroo_bre_grade_120.toml"]
design = "design.json"

[files]
synth = "build/synth/kangaroo_bre.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Kit views
# The flow reads the kit's own technology LEF, whose via rules
# (viaTop1Array) the layout's DEF names, so sign-off reads the same LEF.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Outline frozen again with the 256-place span queue (commit ab542ce)
[[goal]]
figure = "core_width_um"
min = 2407.19
max = 2407.21

[[goal]]
figure = "core_height_um"
min = 1504.43
max = 1504.45
