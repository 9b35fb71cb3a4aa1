include = "signoff/vdsp_top.limits.toml"
design = "designs/vdsp_top.json"
# The top's timing audit of the functional mode at the slow corner ran past the
# default time-out (run record "Whole sign-off of the top"); every tool gets eight
# times as long.
patience = 8

[vars]
layout = "build/vdsp_top"
lane = "build/vdsp_lane"
lane_slow = "build/vdsp_lane/vdsp_lane_slow.lib"
lane_typical = "build/vdsp_lane/vdsp_lane_typical.lib"
lane_fast = "build/vdsp_lane/vdsp_lane_fast.lib"

[files]
synth = "build/synth/vdsp_top/vdsp_top.v"
def = "$layout/8_final.def"
gds = "$layout/8_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/vdsp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vdsp_top_shift.sdc"]

# The shift mode keeps the functional port budgets.
[[timing.port]]
name = ["host_*"]
modes = ["shift"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan, test and resets. The resets are asynchronous in functional mode and bounded
# by set_max_delay there. In shift the tester drives all of these and takes 2 ns of
# the 10 ns cycle.
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en", "test_mode", "rst_n", "ring_rst_n", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# clocks
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx2_ASAP7_75t_R"

# search window
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# vector file, inside the lanes
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# lane partition, hardened, with one timing view for each corner
[[macro]]
name = "vdsp_lane"
lef = "$lane/vdsp_lane.lef"
gds = "$lane/8_final.gds"
lib = { slow = "$lane_slow", typical = "$lane_typical", fast = "$lane_fast" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and the chains come after synthesis; until then the top's four chain outputs are tied low"

# constant outputs
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst is 16 beats of 64 bytes, incrementing, with all byte lanes written"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_araddr[9]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]", "axi_awaddr[9]"]
reason = "a vector load or store moves one 1,024-byte block, so the low ten address bits of every burst are zero"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read burst is 16 beats, which the master counts itself"

[[allow]]
what = "unread_input"
names = ["host_op_insn[7]", "host_op_insn[8]", "host_op_insn[9]", "host_op_insn[10]", "host_op_insn[11]"]
reason = "no operation reads func[11:7]; the field keeps its width for later functions"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset enters a two-flop synchronizer of its own clock, which asserts and releases it at clock edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers so that the tester drives both resets directly"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request*"]
reason = "the request enters the core through u_cfg_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.core_ack*"]
reason = "the acknowledge returns to the ring node through u_ring_node.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2_q*"]
reason = "the ring node keeps a two-stage copy of the synchronized core reset in u_ring_node.u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_kind*", "u_ring_node.frame_address*", "u_ring_node.frame_data*"]
reason = "the frame's kind, address and data hold still from the request's rise until the acknowledge has been seen, and the core reads them only once the synchronized request is high after being seen low since its reset ended; an access that the node abandons leaves them as they were, and its request either ends while the core is in reset or is already high when the core's reset ends (minimum length of rst_n), so the core never acts on it"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.read_value*"]
reason = "the read value is loaded before the acknowledge rises and holds until the request falls; the node takes it only once the synchronized acknowledge is high"

# scan input in functional mode
[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "scan_in is held still outside shift; in functional mode it reaches only the register that drives scan_out, which nothing inside reads, so the path is left untimed there and the shift mode times it"
