include = "signoff/vdsp_lane.limits.toml"
design = "designs/vdsp_lane.json"

[vars]
layout = "build/vdsp_lane"

[files]
synth = "build/synth/vdsp_lane/vdsp_lane.v"
def = "$layout/8_final.def"
gds = "$layout/8_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/vdsp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vdsp_lane_shift.sdc"]

# vector file
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Port budgets. Every lane port is one flip-flop on each side of the boundary: the
# top's flip-flops in the band for the south ports, the neighbour's exchange
# flip-flops across the 12 um channel for the east and west ones. Each side gets
# half of the 869.5 ps cycle. Both deduct the 25 ps of uncertainty, which leaves
# 25 ps for the wire between the pins and for the levels' clock arrivals to differ.
# The shift mode keeps the same budgets.
[[timing.port]]
name = ["rst_n", "lane_id*", "ctl_*", "load_data*", "store_data*", "sad_partial*"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["west_in*", "east_in*", "west_out*", "east_out*"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan and test pins. In shift the chains come straight from the top's west pins,
# where the tester takes 2 ns of the 10 ns cycle, so the lane leaves 3 ns outside.
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# clock
[[timing.port]]
name = ["clk"]
driver = "BUFx2_ASAP7_75t_R"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and the chains come after synthesis; until then each chain is one flip-flop"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer to bypass; the port keeps the lane's pins those of the plan"

# The lane is tested where it stands, inside the top's bench.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# scan input in functional mode
[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "scan_in is held still outside shift; in functional mode it reaches only the register that drives scan_out, which nothing inside reads, so the path is left untimed there and the shift mode times it"
