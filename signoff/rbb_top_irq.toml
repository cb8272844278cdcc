include = ["signoff/rbb_top.limits.toml", "signoff/rbb_top.power.toml", "signoff/rbb_top.common.toml"]
design = "designs/rbb_top_irq.json"

# Release 1.1: the interrupt ECO on release 1.0's routed top. The sources are the patched copy
# that make lays in build/eco/irq.
[vars]
slice_views = "build/rbb_slice/views"

[files]
synth = "build/rbb_top/results/asap7/rbb_top/irq/1_2_yosys.v"
odb = "build/rbb_top/results/asap7/rbb_top/irq/6_final.odb"
gds = "build/rbb_top/results/asap7/rbb_top/irq/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rbb_top_irq/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbb_top/shift.sdc"]

# INTERRUPT OUTPUT
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# FROZEN BASE
[frozen]
start = "build/rbb_top/results/asap7/rbb_top/base/6_final.odb"
keep = ["placement", "outline", "pins"]
except = ["irq"]
reason = "release 1.1 is an ECO on release 1.0's routed top, the base flow variant's 6_final.odb; irq is the one new pin"
