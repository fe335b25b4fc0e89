include = "signoff/esu_slice.limits.toml"
design = "designs/esu_slice.json"

[files]
synth = "build/esu_slice/synth/esu_slice.v"
odb = "build/esu_slice/6_final.odb"
gds = "build/esu_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/esu_slice_bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SLICE BENCH
# The top ORs the four slices' read and drain data, so a slice that leaves stale data on an idle output
# is seen only at its own ports.
[[extra_bench]]
top = "esu_slice_tb"
files = ["tb/esu_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# UNREAD TEST INPUT
# The slice takes its reset from the top already synchronized and registers it on entry, so it has no
# synchronizer for test_mode to bypass. The port stays so that the four slices and the top share one test
# interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchronizer inside the slice for test_mode to bypass; the port keeps the test interface uniform"

# SLICE PORT BUDGETS
# Every slice input and output is registered at both ends of the spine; a hub flop and about
# 500 um of repeated spine wire to the far slice leave 600 ps of the 909 ps period outside. No input
# arrives earlier than 40 ps after the mean in any copy (constraints, esu_slice_ports.sdc).
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.040, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["chk_*", "lku_*", "ctl_*", "wr_*", "rd_*", "drn_*", "rst_n", "bist_start"]
modes = ["shift"]
input_ns = [0.040, 4.000]
output_ns = [0.0, 4.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
