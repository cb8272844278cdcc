# SRAMS
# Our own models write plainly, where the kit's model ORs each write into the old word.
[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# SLICE PARTITION
# Views of the routed slice, written by the slice flow one corner at a time.
[[macro]]
name = "rbb_slice"
lef = "$slice_views/rbb_slice.lef"
gds = "$slice_views/rbb_slice.gds"
lib = { slow = "$slice_views/rbb_slice_slow.lib", typical = "$slice_views/rbb_slice_typical.lib", fast = "$slice_views/rbb_slice_fast.lib" }

# PORTS BEYOND THE SPECIFICATION'S BUDGETS
# Clocks and the asynchronous resets take only a driver. The scan ports get nearly the whole cycle in
# the functional mode, and every port gets 2 ns of the 10 ns shift cycle.
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronised by rbb_reset_sync on clk and used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset pin, synchronised by rbb_reset_sync on pclk and used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.snap_req", "u_apb_regs.snap_ack", "u_apb_regs.clear_req", "u_apb_regs.clear_ack"]
reason = "four-phase request and acknowledge of the snapshot and CLEAR handshakes, each through rbb_sync in the receiving clock"

[[crossing]]
scheme = "reset"
from = ["u_apb_regs.core_in_reset"]
reason = "the core's reset state, reported to the APB side through rbb_sync as STATUS.CORE_RESET"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_core"]
to = ["u_apb_regs.snap_apb"]
reason = "snapshot words, held while the request is up and taken on pclk through a clock gate that the synchronised request opens"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.clear_bits"]
to = ["u_apb_regs.clear_request"]
reason = "CLEAR bits, held while the request is up and taken on clk only once the synchronised request is seen"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched into chains by location"

# COVERAGE
[[coverage.exclude]]
module = "rbb_offset_seq"
text = ["default: phase <= START;"]
reason = "the phase register has seven named states in three bits, and no input leads to the eighth code"

[[coverage.exclude]]
module = "rbb_offset_seq"
text = ["return sum[32] ? 32'hffff_ffff : sum[31:0];"]
reason = "DUPLICATES and DROPS saturate only after 2^32 dropped voxels, over a million full tiles, which no bench run can reach"

# ALLOWED STRUCTURES OF THE FINAL NETLIST
[[allow]]
what = "latch"
names = ["scan_lockup_in_66", "scan_lockup_66"]
reason = "lockup latches (DLLx1) where scan chain 66 passes from scan_in[66], on the core clock, to the first APB register, and from the last APB register to the core's registers, added at scan stitching"

[[allow]]
what = "constant_output"
names = ["rb_data[109]", "rb_data[110]", "rb_data[111]", "rb_data[112]", "rb_data[113]", "rb_data[114]", "rb_data[115]", "rb_data[116]", "rb_data[117]", "rb_data[118]", "rb_data[119]", "rb_data[120]", "rb_data[121]", "rb_data[122]", "rb_data[123]", "rb_data[124]", "rb_data[125]", "rb_data[126]", "rb_data[127]"]
reason = "reserved bits 127:109 of the rulebook stream, driven 0 (interface specification, section Rulebook stream)"

[[allow]]
what = "unread_input"
names = ["vox_data[22]", "vox_data[23]"]
reason = "reserved bits of vox_data, which the block ignores (interface specification, section Ports)"
