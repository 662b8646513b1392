include = "signoff/failover_top.limits.toml"
design = "designs/failover_top.json"
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/failover_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/failover_top.shift.sdc"]

[[macro]]
name = "failover_pipe"
lef = "build/pipe/views/failover_pipe.lef"
gds = "build/pipe/final.gds"
lib = { slow = "build/pipe/views/failover_pipe_slow.lib", typical = "build/pipe/views/failover_pipe_typical.lib", fast = "build/pipe/views/failover_pipe_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops and stitched into chains after placement"

[power]
workload = "test=virus_workload"
# the targets are at the slow corner
corner = "SS"

# Scan data do not move in functional mode; the scan ports' budgets are the
# shift mode's, and in functional mode their paths are held to one cycle.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
