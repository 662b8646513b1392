# Next-hop failover engine

The failover engine holds the eight replicas of a router's next-hop table,
one in each packet pipe, and keeps them in step while paths go down and come
back. Each pipe answers a lookup in seven cycles of every eight from its own
replica and its own copy of the path liveness vector. Link-down events from
the fault monitor are broadcast to all pipes and committed in the same cycle
everywhere, and a walker then promotes live backups in every replica. The
design is built in ASAP7 at 941 ps (1.0627 GHz) at the slow corner, as eight
placed copies of the partition `failover_pipe` under the top `failover_top`.

![The routed top, eight partitions along the spine](doc/images/failover_top.png)

**The design is not signed off.** See [Status](#status).

## Targets and results

Figures come from the run named in the last column; runs are recorded in
`runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk_core` at SS, 0.63 V, 100 C | 941 ps, uncertainty 28 ps setup and 8 ps hold, 5% derates | met at both levels | W2, T2 |
| partition setup / hold slack | at least 0 at every corner and mode | +98.0 ps (SS) / +9.3 ps (FF) | W2 |
| top setup / hold slack | at least 0 at every corner and mode | +113.4 ps (SS) / +12.8 ps (FF); flat across both levels +83.0 / +4.6 ps | T2, `scripts/flat_timing.py` |
| partition sign-off | SIGNOFF PASS | PASS | W2 |
| top sign-off | SIGNOFF PASS | open: 28 checks pass, the IR drop fails | T2 |
| lookups per cycle, all pipes | at least 7.0 | 7.000 | bench `virus_workload` |
| cycles per event beat | at most 1.0 | 1.000 | bench `virus_workload` |
| lookup latency | at most 10 cycles | 7 | bench `virus_workload` |
| event latency | at most 5 cycles | 4 | bench `virus_workload` |
| static IR drop at virus power, partition | 1.0% share of the 2.5% (3% at 1.2 times) | 0.59% VDD, 0.42% VSS (estimate) | W2 |
| static IR drop at virus power, top | 1.5% share | **1.89% VDD, 1.85% VSS** (estimate; missed) | T2 |
| SLVT share | at most 28% per level | 0.0% partition, 2.9% top | `scripts/vt_share.py`, W2 and T2 layouts |
| partition outline | about 1.6:1 at 56% starting utilization | 124.74 x 78.84 um die, core 1.599:1, 56.4% at floorplan, 59.1% routed | W2 |
| top outline | about 1.3:1, plain channels at most 12 um | 297.4 x 393.4 um (1.323:1), strips and channels 11.90 to 11.99 um | T2 |
| cells | partition about 22,000, block about 192,000 (plan) | partition 14,085 and top 31,232 at synthesis, 143,832 in all | W2, T2 |
| scan | full scan, chains of at most about 2,000 | 38 chains: 32 of 980 or 981 through the partitions, 5 of about 1,664, 1 of 97; all flush | `scripts/scan_flush.py` on T2 |

Run W2 is the whole sign-off of the partition on commit d72b9bf and T2 the
whole sign-off of the top on commit fc6f275; `runs/` has their records. The
power and IR figures rest on the SRAMs' estimated 1.5 mW each and are
estimates.

## Status

The partition `failover_pipe` is signed off: its whole sign-off (run W2,
commit d72b9bf) ends in SIGNOFF PASS.

The top `failover_top` is **not signed off**. Its whole sign-off (run T2,
commit fc6f275) passes 28 checks, among them slack at every corner and mode,
clocks, electrical rules, equivalence, crossings, routing, DRC, LVS, the
bench on RTL and netlists, coverage and mutants, and fails one: the static
IR drop is 1.89% on VDD and 1.85% on VSS against the top's 1.5% share. The
drop peaks in the spine, where the beat bus keeps M5 and M6 free of straps.
Together with the partition's 0.59% the block is at 2.48% against the 2.5%
total at virus power. The item stands in `signoff/pending`. The power of
167 mW (161.6 mW of it in the eight partitions, each at its own run's 20.2 mW)
rests on the SRAMs' estimated 1.5 mW each.

The project's own checks pass on these layouts: flat timing across both
levels at SS and FF, the clock report, the scan flush through all 38 chains,
the floorplan and scan check of both levels, the SLVT share, the four-state
reset check and the equivalence of the partition's placed netlist with the
RTL. The IR map of the top shows the same miss as sign-off. The top's own
equivalence run with the partition as a black box ended undecided and is not
used; sign-off's equiv and rtl checks prove the top.

The RTL is frozen at commit d72b9bf (`runs/rtl_freeze.rst`). Open work: a
denser M7 grid with via stacks over the spine, then a new whole run of the
top. The locked limits plan 44,000
and 32,000 cells, twice the specification's estimates; `signoff/pending`
notes it.

The routed partition is in `doc/images/failover_pipe.png`, and the static
IR maps of both rails at both levels in `doc/images/*_ir_*.png` (blue 0,
red at the level's share, magenta beyond).

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, Python 3, Debian's `rumur` for the protocol models, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step each runs. The ASAP7 kit is taken from
the installed flow's platform folder and is never copied here.

| command | what it does |
|---|---|
| `make ci` | the landing checks: the partition through global placement with the floorplan and scan check, equivalence of that netlist with the RTL, the function checks of both levels (design, bench, mutants, coverage), the early constraint checks of both levels, the reference model and the four-state reset check. This is the test command. |
| `make signoff` | rebuilds both levels from the sources to GDS, runs the whole sign-off of the partition and then of the top, and the project's own checks |
| `make handoff` | the hand-off views of both levels under `build/handoff/` |
| `make model` | the two protocol models (outside CI) |
| `make -f tools/sim.mk bench` | the six bench runs |

`build/` holds every result and may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/`, `model/`, `tests/cases/` | the testbench, the Python reference model and the programs it writes for the bench |
| `formal/` | the protocol models |
| `constraints/` | constraints of each level by mode |
| `flow/` | the layout stages of each level |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, integration notes, review and protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools, and their notes |
