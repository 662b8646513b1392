# Next-hop failover engine

The failover engine holds the eight replicas of a router's next-hop table,
one in each packet pipe, and keeps them in step while paths go down and come
back. Each pipe answers a lookup in seven cycles of every eight from its own
replica and its own copy of the path liveness vector. Link-down events from
the fault monitor are broadcast to all pipes and committed in the same cycle
everywhere, and a walker then promotes live backups in every replica. The
design is built in ASAP7 at 941 ps (1.0627 GHz) at the slow corner, as eight
placed copies of the partition `failover_pipe` under the top `failover_top`.

![The routed top of run T3, eight partitions along the spine](doc/images/failover_top.png)

Both levels are signed off: the whole sign-off runs W3 of `failover_pipe`
and T3 of `failover_top`, on commit 281265b from a clean checkout and an
empty build folder, end in SIGNOFF PASS, and so do the release runs of
release 1.0. See [Status](#status).

## Targets and results

Figures come from the run named in the last column; runs are recorded in
`runs/runs.rst`. W3 and T3 are the whole sign-off runs of commit 281265b;
the own checks ran on the same layouts.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk_core` at SS, 0.63 V, 100 C | 941 ps, uncertainty 28 ps setup and 8 ps hold, 5% derates | met at both levels | W3, T3 |
| partition setup / hold slack | at least 0 at every corner and mode | +98.0 ps (SS) / +9.3 ps (FF) | W3 |
| top setup / hold slack | at least 0 at every corner and mode | +73.8 ps (SS) / +12.9 ps (FF); flat across both levels +88.3 / +9.3 ps (on the extraction of run T3) | T3, `scripts/flat_timing.py` |
| partition sign-off | SIGNOFF PASS | PASS, 30 checks; release bars 31 checks | W3, R1 |
| top sign-off | SIGNOFF PASS | PASS, 31 checks; release bars 32 checks | T3, R2 |
| lookups per cycle, all pipes | at least 7.0 | 7.000 | bench `virus_workload` |
| cycles per event beat | at most 1.0 | 1.000 | bench `virus_workload` |
| lookup latency | at most 10 cycles | 7 | bench `virus_workload` |
| event latency | at most 5 cycles | 4 | bench `virus_workload` |
| static IR drop at virus power, partition | 1.0% share of the 2.5% | 0.59% VDD, 0.42% VSS (estimate) | W3 |
| static IR drop at virus power, top | 1.5% share | 1.18% VDD, 1.18% VSS (estimate) | T3 |
| static IR drop at 1.2x virus power, whole block, per rail | at most 3% | 2.13% VDD, 1.41% VSS (estimate) | `make block-ir` on W3 and T3 |
| SLVT share | at most 28% per level | 0.0% partition, 2.6% top | `scripts/vt_share.py`, W3 and T3 layouts |
| partition outline | about 1.6:1 at 56% starting utilization; die at most 9,835 um2 | 124.74 x 78.84 um die (9,834.5 um2), core 1.599:1, 56.4% at floorplan, 59.1% routed | W3 |
| top outline | about 1.3:1, plain channels at most 12 um; die at most 117,010 um2 | 297.4 x 393.4 um (117,007 um2, 1.323:1), strips and channels 11.90 to 11.99 um | T3 |
| cells | partition about 22,000, block about 192,000 (plan) | partition 14,085 and top 31,132 at synthesis, 143,732 in all | W3, T3 |
| scan | full scan, chains of at most about 2,000 | 38 chains: 32 of 980 or 981 through the partitions, 5 of 1,663 or 1,664, 1 of 97; all flush | `scripts/scan_flush.py` on T3 |
| mutants | 85% of 30, 70% of 20 control | 30 of 30 and 19 of 20 partition, 30 of 30 and 17 of 20 top | W3, T3 |
| coverage | 90% of lines and branches | 100% and 100% partition, 100% and 99.6% top | W3, T3 |

The power and IR figures rest on the SRAMs' estimated 1.5 mW each and are
estimates.

## Status

Both levels are signed off. The whole sign-off of the partition (run W3)
and of the top (run T3), both on commit 281265b, end in SIGNOFF PASS, and
`signoff/pending` is empty. The runs were made in a clean clone with an
empty build folder, which `make` filled from the committed files; the
rebuilt layouts equal those that the changes were judged on.

Release 1.0 is commit 1376f15: its release runs R1 (partition, 31 passed)
and R2 (top, 32 passed) apply the release bars and end in SIGNOFF PASS
(`runs/release_1_0.rst`). The hand-off views are built by `make handoff`
and described in `doc/handoff.rst`.

The top's IR drop, which run T2 missed at 1.89%, is now 1.18% on both
rails against the 1.5% share (T3), and the block reaches 2.13% on VDD at
1.2 times the virus power against the 3% of the requirement. The top's M8
and M9 straps are 1.92 um every 3 um, a second M7 strap of each rail stands
over every partition, and a narrow pair feeds the spine
(`runs/top_signoff.rst`). The review's findings of the closure (C1 to
C3) are in `doc/design_review.rst`: the IR drop, two mutants that a longer
run now catches, and an APB reset pulse between two edges that replayed a
write, found by the crossing's synchronizer-jitter bench and fixed in the
APB slave (commit 04bf14e, the only RTL change since the freeze).

The project's own checks pass on the same layouts: flat timing across both
levels at SS and FF (worst FF hold +9.3 ps, a scan hop inside each
partition from `p5_payload[34]` to `p4_payload[4]`), the clock report, the
scan flush through all 38 chains, the floorplan and scan check of both
levels, the SLVT share, the four-state reset check, the equivalence of the
partition's placed netlist, the crossing's jitter bench in both simulators,
and the block's IR drop at 1.2 times the virus power.

Open and weak points:

- Power and IR figures rest on the SRAMs' estimated 1.5 mW each.
- The north block is about 30 um tall against the plan's 25 um, to clear
  its routing; the outline is now a locked goal.
- The top's own equivalence run with the partition as a black box ended
  undecided and is not used; sign-off's equiv and rtl checks prove the top.
- Four mutants stay alive, each argued unobservable at the ports
  (`runs/rtl_freeze.rst`).
- The jitter bench leaves metastability past the second stage, the held
  buses and scan mode unmodelled, and its window holds only while the
  crossing paths meet their one-period bound, which timing sign-off checks.
- The bench catches the D6 fault at two of the eight restore offsets only.
- DRC is sampled by the sign-off command over 36 windows per draw.
- `scripts/flat_timing.py` takes sign-off's extraction over the flow's by
  file date. On a tree whose top was laid out again it fell back to the
  flow's, so the flat figures above were taken on run T3's extraction
  directly.
- The partitions' edge registers are clocked up to 28.6 ps before the top's
  across their edges, against the 30 ps that the port budgets leave.
- The handed-off SPEF is the flow's; sign-off's own extraction has 6 to 8%
  less capacitance (`doc/handoff.rst`).

The routed partition is in `doc/images/failover_pipe.png`. The static IR
maps of both rails at both levels are in `doc/images/*_ir_*.png` (runs W3
and T3; blue 0, red at the level's share, magenta beyond), and those of the
whole block at 1.2 times the virus power in `doc/images/block_ir_*.png`
(red at 3%, the worst cell crossed).

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, Python 3, Debian's `rumur` for the protocol models, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step each runs. The ASAP7 kit is taken from
the installed flow's platform folder and is never copied here.

| command | what it does |
|---|---|
| `make ci` | the landing checks: the partition through global placement with the floorplan and scan check, equivalence of that netlist with the RTL, the function checks of both levels (design, bench, mutants, coverage), the early constraint checks of both levels, the crossing's jitter bench in both simulators, the reference model and the four-state reset check. This is the test command. |
| `make signoff` | rebuilds both levels from the sources to GDS, runs the whole sign-off of the partition and then of the top, the project's own checks and the hand-off (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make handoff` | the hand-off views of both levels under `build/handoff/` |
| `make model` | the two protocol models (outside CI) |
| `make -f tools/sim.mk bench` | the seven bench runs |
| `make -f tools/sim.mk crossing-jitter` | the crossing's synchronizer-jitter bench, 50 seeds (also `crossing-jitter-verilator`) |
| `make block-ir` | the block's IR drop at 1.2 times the virus power, from both levels' sign-off runs |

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
| `doc/` | specification, interface, integration notes, hand-off, review and protocol models |
| `views/` | the committed abstract views that integration reads first |
| `tests/faults/` | deliberate bugs from the review, planted by sign-off's faults check |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools, and their notes |
