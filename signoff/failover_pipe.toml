include = "signoff/failover_pipe.limits.toml"
design = "designs/failover_pipe.json"

[files]
synth = "build/pipe/synth.v"
def = "build/pipe/final.def"
gds = "build/pipe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/failover_pipe.func.sdc"]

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
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# committed abstracts, written by make handoff-views and copied by make update-views-pipe
[[rebuilt]]
committed = "views/failover_pipe.lef"
built = "build/handoff/failover_pipe/failover_pipe.lef"

[[rebuilt]]
committed = "views/failover_pipe_*.lib"
built = "build/handoff/failover_pipe/failover_pipe_*.lib"

# deliberate bugs from the design review, each planted in a copy of the RTL
[[fault]]
patch = "tests/faults/r1_pipe_liveness_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r1_pipe_abort_segments.patch"
fails = "bench:run/test=model_events"

[[fault]]
patch = "tests/faults/r2_no_epoch_drop.patch"
fails = "bench:run/test=walker"

[[fault]]
patch = "tests/faults/d6_forward_buffered_promotion.patch"
fails = "bench:run/test=walker"

[[fault]]
patch = "tests/faults/m1_no_promotion_write_through.patch"
fails = "bench:run/test=walker"
