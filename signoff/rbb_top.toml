include = ["signoff/rbb_top.limits.toml", "signoff/rbb_top.power.toml", "signoff/rbb_top.common.toml"]
design = "designs/rbb_top.json"

# An early run can time the top against other slice views: -D slice_views=FOLDER.
[vars]
slice_views = "build/rbb_slice/views"

[files]
synth = "build/rbb_top/results/asap7/rbb_top/base/1_2_yosys.v"
odb = "build/rbb_top/results/asap7/rbb_top/base/6_final.odb"
gds = "build/rbb_top/results/asap7/rbb_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rbb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbb_top/shift.sdc"]
