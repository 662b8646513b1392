# the 1,200 MHz grade of the partition: the layout of failover_pipe, timed at 833 ps
include = "signoff/failover_pipe_1200.limits.toml"
design = "designs/failover_pipe_1200.json"

[files]
synth = "build/pipe/synth.v"
def = "build/pipe/final.def"
gds = "build/pipe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/failover_pipe_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/failover_pipe.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops and stitched into four chains after placement"

[power]
workload = "test=virus_workload"
# the targets are at the slow corner
corner = "SS"

# port budgets of the partition, derived from the top in the specification:
# the partition keeps 348 ps of each port path in both grades
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.457]
output_ns = [0.0, 0.457]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
