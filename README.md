# Next-hop failover engine

The failover engine holds the eight replicas of a router's next-hop table,
one in each packet pipe, and keeps them in step while paths go down and come
back. Each pipe answers a lookup in seven cycles of every eight from its own
replica and its own copy of the path liveness vector. Link-down events from
the fault monitor are broadcast to all pipes and committed in the same cycle
everywhere, and a walker then promotes live backups in every replica. The
design is built in ASAP7 at 941 ps (1.0627 GHz) at the slow corner, as eight
placed copies of the partition `failover_pipe` under the top `failover_top`.

![The routed top of run T4, eight partitions along the spine](doc/images/failover_top.png)

Release 1.2 is the block that is signed off. It adds `STATUS[5]`
`uncorrectable_seen` to release 1.1's routed top as a metal-only ECO, and
its whole sign-off runs W6 of `failover_pipe` and T5 of the ECO'd top end
in SIGNOFF PASS. Its record and release runs R5 and R6 are on commit
a3803bf, from which it is built (*Failover engine hand-off*, section
Metal-only ECO). Releases 1.1 (c0a5c18) and 1.0 (1376f15) are built from
their commits. At those commits and at a3803bf every configuration now
fails `lock`, because the locked limits of the 1,200 MHz grade were added
later.

The main line holds the first part of release 1.3, a 1,200 MHz grade of the
same block. One layout of each level is to be signed off in two grades:

| grade | `clk_core` | configurations | locked limits |
|---|---|---|---|
| 1,063 MHz, the requirements' | 941 ps | `failover_pipe`, `failover_top` | `signoff/failover_pipe.limits.toml`, `signoff/failover_top.limits.toml` |
| 1,200 MHz | 833 ps | `failover_pipe_1200`, `failover_top_1200` | `signoff/failover_pipe_1200.limits.toml`, `signoff/failover_top_1200.limits.toml` |

Release 1.2's patches are folded into the sources, so `STATUS[5]` is now
part of the RTL, the bench, the reference model and its cases. The flow
synthesizes and lays out both levels against the 833 ps constraints, with
the dies fixed at release 1.1's size, and the partition keeps one absolute
share of 348 ps of each port path in both grades (*Failover engine
specification*, section Timing budgets). The main line is not yet laid out
and signed off: the first placed timing at 833 ps is in
`runs/release_1_3_placed.rst`, and the top's global routing still
overflows in the north block (see [Status](#status)).

## Targets and results

The table gives release 1.2, the signed-off block, at 941 ps. Figures come
from the run named in the last column; runs are recorded in
`runs/runs.rst`. W6 and T5 are the whole sign-off runs of release 1.2
(commit a834e3b), W5 and T4 those of release 1.1 (commit e7f599f), and the
own checks ran on the same layouts, with the make targets of commit
a3803bf. The partition's layout and figures are the same in both releases.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk_core` at SS, 0.63 V, 100 C | 941 ps, uncertainty 28 ps setup and 8 ps hold, 5% derates | met at both levels | W6, T5 |
| partition setup / hold slack | at least 0 at every corner and mode | +129.2 ps (SS) / +8.9 ps (FF) | W6 (equal to W5) |
| top setup / hold slack | at least 0 at every corner and mode | ECO'd top +74.0 ps (SS) / +6.1 ps (FF), as release 1.1's; flat across both levels +87.6 / +5.8 ps on the extractions of R5 and T5 | T5, `scripts/flat_timing.py` |
| clock offset at the partitions' edges | within the 30 ps that the port budgets leave | up to 27.7 ps (`u_pipe4`, FF), 2.3 ps of margin | `scripts/clock_report.py` on R5 and T5 |
| partition sign-off | SIGNOFF PASS | PASS, 30 checks; release bars 31 checks | W6, R5 |
| top sign-off | SIGNOFF PASS | ECO'd top PASS, 32 checks; release bars 33 checks (release 1.1's top: 31 and 32, T4 and R4) | T5, R6 |
| lookups per cycle, all pipes | at least 7.0 | 7.000 | bench `virus_workload` |
| cycles per event beat | at most 1.0 | 1.000 | bench `virus_workload` |
| lookup latency | at most 10 cycles | 7 | bench `virus_workload` |
| event latency | at most 5 cycles | 4 | bench `virus_workload` |
| static IR drop at virus power, partition | 1.0% share of the 2.5% | 0.44% VDD, 0.62% VSS (estimate) | W6 |
| static IR drop at virus power, top | 1.5% share | 1.18% VDD, 0.90% VSS (estimate); the layout tool's estimate on the ECO'd routed top 1.23% and 0.92% | T5, `make ir-estimate-eco` at a3803bf |
| static IR drop at 1.2x virus power, whole block, per rail | at most 3% | 1.94% VDD, 1.63% VSS (estimate) | `make block-ir-eco` on R5 and T5, at a3803bf |
| SLVT share | at most 28% per level | 0.0% partition, 4.1% top | `scripts/vt_share.py`, W6 and T5 layouts |
| partition outline | about 1.6:1 at 56% starting utilization; die at most 9,835 um2 | 124.74 x 78.84 um die (9,834.5 um2), core 1.599:1, 56.4% at floorplan, 59.2% routed | W5 |
| top outline | about 1.3:1, plain channels at most 12 um; die at most 117,010 um2 | 297.4 x 393.4 um (117,007 um2, 1.323:1), strips and channels 11.90 to 11.99 um | T4 |
| cells | partition about 22,000, block about 192,000 (plan) | partition 14,085 and top 31,258 at synthesis, 143,938 in all; the layout's cells are unchanged by the ECO, whose resynthesized reference has 31,961 | W5, T4, T5 |
| spare cells | about 1 to 2.5% of each level's synthesized cells, every register within 20 um of each spare type | partition 225 in 15 clusters (1.60%), top 918 in 54 clusters (2.94%), release 1.1; the ECO uses 18 of the top's, and every register stays within 17.71 um of an unused spare of each type but NAND2 (26.95 um, 179 registers beyond 20 um) | `scripts/spare_report.py` on W5, T4 and T5 layouts |
| scan | full scan, chains of at most about 2,000 | 38 chains: 32 of 980 or 981 through the partitions, 5 of 1,663 or 1,664 (chain 34 one longer with the ECO's register), 1 of 97; all flush, and of the spare flip-flops only the ECO's register is on a chain | `scripts/scan_flush.py` on T5 |
| mutants | 85% of 30, 70% of 20 control | 30 of 30 and 19 of 20 partition, 30 of 30 and 17 of 20 ECO'd top | W6, T5 |
| coverage | 90% of lines and branches | 100% and 100% partition, 100% and 99.6% ECO'd top | W6, T5 |
| ready outputs' fall on an asserted `rst_core_n` | within one period less the output budget, 471 ps for `lookup_ready` | missed, 518.7 to 567.5 ps through the gate synchronizers' clear pins, which neither the flow nor sign-off times (see [Open and weak points](#open-and-weak-points)) | A2 on T4's layout |
| metal-only ECO | cells added, removed, moved, resized 0; M7 to M9 and V6 to V8 unchanged | all 0; 45 nets rewired and the same 45 rerouted, on M1 to M6 and V1 to V5 | `frozen` of T5, `make handoff-eco` at a3803bf |

The power and IR figures rest on the SRAMs' estimated 1.5 mW each and are
estimates.

## Status

### Release 1.3 on the main line

The main line is not signed off. It holds release 1.2's function in the
sources, the 1,200 MHz grade's configurations, constraints and design
descriptions, and a flow that synthesizes and lays out both levels against
the 833 ps constraints on release 1.1's floorplans, with the dies fixed at
release 1.1's size (124.74 x 78.84 um and 297.432 x 393.39 um). All four
configurations pass `lock` and `design`, and `bench` passes with every
run at each configuration's own clock. The walker run's failure at 833 ps
was the bench's: its restore aiming waited for APB edges that, at 12.005
core cycles an APB cycle, reached only two of the eight frame edges, so it
now places the APB edge that starts each restore and checks that all eight
frame edges are met (`runs/release_1_3_bench.rst`). The crossing's jitter
bench and the four-state reset check pass at 941 ps and at 833 ps. The
testbench stays as it is through the closure. `signoff/pending` is empty.

The first placed timing at 833 ps (`runs/release_1_3_placed.rst`, runs P1
to P3 and U1, commit 32c1516) finds the partition already meeting the
1,200 MHz grade: sign-off's timing of its routed layout reads +102.9 ps of
setup at SS and +10.1 ps of hold at FF, 22.72 mW and 0.35% of IR drop
(U1). The top has no failing endpoint at SS after placement (+55.7 ps) or
after the tree (+0.8 ps, `event_mask` into `u_south.held_mask` behind a
hold delay), but its global routing overflows in the north block at the
walker, where release 1.1's netlist routed. The block's power estimate at
833 ps is 185.7 mW (P3). The starting utilizations at the fixed dies are
56.5% (partition) and 72.1% (top, partitions included), within 0.1 point
of release 1.1's.

CI (`.ci/run`, the command `make ci`) passed in a clean clone with an empty
`HOME` in 18 minutes on commit 674c71b and in 20 minutes on 4d48aab (runs
C1 and C2 of `runs/release_1_3.rst`), against 24 minutes at release 1.2, with the function checks of all four
configurations beside the layout checks.

`make signoff` builds both levels of the main line and runs the whole
sign-off of all four configurations, the own checks of both grades and the
hand-off of both grades. It stops at the top's global routing until the
closure.

### Release 1.2, signed off

Release 1.2 is signed off at both levels. The partition's whole run W6 and
the ECO'd top's whole run T5, both on commit a834e3b, end in SIGNOFF PASS
(30 and 32 checks), and the record of both is in commit a3803bf, on which
the release runs R5 and R6 apply the release bars (`runs/release_1_2.rst`,
section Runs). At that commit `make signoff` builds release 1.1's
databases, applies the ECO to the routed top and runs the whole sign-off of
the partition and of the ECO'd top, the own checks of both and the
hand-off, which ended in hand-off PASS with 127 files. The ECO's procedure,
with release 1.2 as its worked example, is in *Failover engine hand-off*,
section Metal-only ECO. Its 17 spare gates and one spare flip-flop carry the
bit, sign-off's `frozen` check of T5 finds no cell added, removed, moved or
resized and no change on M7 to M9 or V6 to V8, and `equiv` and `rtl` prove
the layout against the patched RTL. Every target of the requirements is met
by the ECO'd top with the slacks of release 1.1. The one-period bound on the
ready outputs' fall on an asserted reset, which sign-off does not judge on
this layout, is missed (see [Open and weak points](#open-and-weak-points)).

Release 1.1 is commit c0a5c18 (runs W5, T4, R3 and R4,
`runs/release_1_1.rst`), and release 1.0 is commit 1376f15.

Each level keeps spare clusters from release 1.1 on, placed by the layout
stage `spares` after scan stitching and before the clock tree. Each cluster
holds two NAND2, two NOR2, two inverters, a buffer, an AOI22, an OAI22, an
AO22, an XOR2, two HB4 hold-delay cells and two flip-flops of each register
type of the level, all LVT at the smallest drive, with their inputs on tie
cells of their own cluster. The project's own checks (flat timing, clock
report, scan flush, floorplan and scan check, spare report, SLVT share,
four-state reset check, the partition's equivalence and the block's IR
drop) passed on release 1.2's layouts, and each failed its self-test on a
damaged input in the same run.

### Open and weak points

Of release 1.3's first part:

- The top's global routing at 833 ps overflows around the walker where the
  spine opens into the north block (5% of the die over capacity, up to
  134% near (175.6, 361.4) um, P2). With the walker's padding at three
  sites (experiment X1, not landed) it routes globally without overflow,
  but the walker's own paths then read -77.3 ps of setup on the global
  routes.
- The ready outputs fell on an asserted `rst_core_n` only through the
  clear pins of the gate synchronizers, which neither the flow nor the
  sign-off command times. With the clear arc enabled, `lookup_ready[7]`
  took 606.8 ps on P2 after the tree against the 363 ps that the
  one-period bound leaves after the output budget at 833 ps (run A1,
  `runs/release_1_3_placed.rst`, section The reset's assertion path). The
  reset port now gates both ready outputs directly, so that their fall is
  a plain path that the constraints bound and sign-off times (*Failover
  engine specification*, section Timing budgets), and
  `make reset-assertion-top-941` and `-1200` judge it on the routed top.
  No routed top of release 1.3 has been judged by them yet.
- `event_mask` into `u_south.held_mask` has +0.8 ps after the tree at
  833 ps, with a 169 ps hold delay in the path.
- The 1,200 MHz configurations carry no faults and no rebuilt views of
  their own; the faults and views of the 941 ps configurations serve the
  same RTL and layout.
- The top's power at 833 ps is a placement estimate of its own cells
  without the clock tree.
- The project's own checks that need a routed top (flat timing, clock
  report, scan flush, spare report, block IR, reset assertion) have not run
  on the main line, which has no routed top yet; the partition's placed
  checks run in CI.

Of release 1.2 and earlier:

- Release 1.2 misses the one-period bound on the ready outputs' fall on an
  asserted `rst_core_n`. Its ready outputs fall only through the clear pins
  of the gate synchronizers, which neither the flow nor sign-off times, so
  SIGNOFF PASS does not cover them. Timed with the clear arcs enabled on
  release 1.1's routed top (T4's layout, whose cells the ECO left in
  place), the eight `lookup_ready` paths take 518.7 to 567.5 ps against the
  471 ps that the bound leaves at 941 ps, 47.7 to 96.5 ps over (run A2,
  `runs/release_1_3_placed.rst`, section The reset's assertion path). A
  lookup that a receiver takes as accepted at the edge where the reset
  takes hold is then lost. Release 1.3 removes the miss with a plain path
  from the reset port to the ready outputs.
- Power and IR figures rest on the SRAMs' estimated 1.5 mW each.
- The top's spare share is 2.94%, above the 2.5% that was expected. Its
  8,427 registers stand in a spine 24 um wide, a north block 30 um tall and
  strips 12 um wide, where each cluster reaches only a narrow band, and the
  20 um rule sets the count.
- Hold at the fast corner is thin: +6.1 ps at the top (a scan hop in the
  west strip, T4), +8.9 ps in the partition (W5) and +5.8 ps flat across
  both levels, all after the 8 ps uncertainty. The top's hold repair at
  routing no longer pads endpoints that already meet its 15 ps margin, to
  keep the north block routable with its spares, and sign-off's worst hold
  lies 4.9 ps below the flow's final +11.0 ps.
- The partitions' edge registers are clocked up to 27.7 ps before the
  top's across their edges, against the 30 ps that the port budgets leave.
- The placement IR estimate of the top (`make ir-estimate-top`), which the
  layout tool's own analysis makes, reads low: 0.83% VDD against T4's
  1.18%, and 4.47 mV at the worst partition's pins against sign-off's
  7.44 mV. It ranks grid variants and spare sites, and sign-off's figure
  decides.
- The north block is about 30 um tall against the plan's 25 um, to clear
  its routing; the outline is now a locked goal.
- The top's own equivalence run with the partition as a black box ended
  undecided and is not used; sign-off's equiv and rtl checks prove the top.
- Four mutants stay alive, each argued unobservable at the ports
  (`runs/rtl_freeze.rst`).
- The jitter bench leaves metastability past the second stage, the held
  buses and scan mode unmodelled, and its window holds only while the
  crossing paths meet their one-period bound, which timing sign-off checks.
- The bench caught the D6 fault at two of the eight restore offsets only
  before the walker run's aiming was reworked; it now catches it in the
  aimed restores at cycle 7,211, and at how many offsets was not measured.
- DRC is sampled by the sign-off command over 36 windows of the
  partition's 104 and 240 of the top's 1,200 per draw.
- The handed-off SPEF is the flow's; sign-off's own extraction has less
  capacitance (`doc/handoff.rst`).
- After the ECO, 179 registers of the north block's west end lie more than
  20 um from an unused NAND2 spare (the farthest 26.95 um), since clusters
  34 and 38 have none left; every other type still reaches every register
  within 20 um (`make spare-report-eco` at a3803bf on T5's layout). Cluster 33 has no
  NOR2 left and cluster 40 no AO22. All 108 HB4 cells are free, as the ECO
  needed no hold repair.
- The ECO's `register_word[5]` lost 118 ps of setup to the added `AO22`
  and its wires (+207.2 to +89.1 ps in the layout tool's final stage), and
  the worst hold on the joined clock leaf fell by 1.3 ps, to +17.2 ps.
- The nets that the ECO's difference logic reads were picked by reading
  their cones, and their functions were simulated by a scratch script that
  is not kept; sign-off's `equiv` and `rtl` checks prove the result.
- The rule that a pulse wins over a clearing `STATUS` write in its cycle is
  held by the unit test of the status registers alone (`make status-unit`),
  as the APB ports cannot show it. The random draw of mutants put none on the new register;
  eight hand-made mutants of it were caught by the new bench run in the
  simulator, not by sign-off's mutant check.
- One spare, `spare_c33_nand2_0`, is barred from the ECO's plan because the
  router left end-of-line faults at its pins beside held wires. Rewired
  nets without wires above M6 are routed again whole rather than branched.
- The ECO'd top's LEF lists its supply pins first, as its final stage reads
  the layout from DEF, so it stands as `views/failover_top_eco.lef` at
  a3803bf beside `views/failover_top.lef`, whose pins and obstructions it
  equals.
- The partition's spares are still unused.

The routed partition is in `doc/images/failover_pipe.png`. The static IR
maps of both rails at both levels are in `doc/images/*_ir_*.png` (runs W5
and T4; blue 0, red at the level's share, magenta beyond), those of the
whole block at 1.2 times the virus power in `doc/images/block_ir_*.png`
(red at 3%, the worst cell crossed), and the placement estimate of the top
with the spare sites marked in `doc/images/failover_top_ir_estimate_*.png`.
The picture of the ECO's part of the top is at commit a3803bf
(`doc/images/failover_top_eco_north.png`).

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, Python 3, Debian's `rumur` for the protocol models, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step each runs. The ASAP7 kit is taken from
the installed flow's platform folder and is never copied here.

| command | what it does |
|---|---|
| `make ci` | the landing checks: the partition through global placement and its spare stage, with the floorplan and scan check and the spare report, equivalence of that netlist with the RTL, the function checks (lock, design, bench, mutants, coverage) of both 941 ps configurations and the lock, design and bench at 833 ps of both 1,200 MHz configurations, the unit test of the status registers, the early constraint checks of both levels, the crossing's jitter bench in both simulators and the four-state reset check at both clocks, and the reference model. This is the test command. |
| `make signoff` | both levels of the main line from the sources to GDS, the whole sign-off of all four configurations, partitions first, the own checks of both grades and the hand-off (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make signoff-pipe`, `signoff-top`, `signoff-pipe-1200`, `signoff-top-1200` | the whole sign-off of one configuration |
| `make own-checks-941`, `make own-checks-1200` | the own checks of both levels in one grade, on that grade's sign-off runs and constraints (flat timing, clock report, IR maps, block IR, the reset assertion, and the four-state reset check at the grade's period). The scan flush, the floorplan and scan check, the spare report, the SLVT share and the partition's equivalence judge the layout or netlist alone and run once for both grades. |
| `make own-checks` | the own checks of both grades |
| `make placed-timing-pipe`, `make placed-timing-top` | every setup endpoint within 400 ps at SS by class, on the placed database or, with `TIMED_STAGE=cts`, after the tree |
| `make reset-assertion-top-941`, `make reset-assertion-top-1200` | `rst_core_n` to the nine ready outputs on the routed top with the grade's constraints and clear arcs off, failing on a missing path or one over its bound (471 and 431 ps at 941 ps, 363 and 323 ps at 833 ps), with the clear-pin paths printed for information. `TIMED_STAGE=cts` or `place` times an earlier database. |
| `make handoff` | the hand-off views of both levels under `build/handoff/`, with both grades' constraints in `sdc/`, each grade's sign-off reports in `reports/<grade>/` and its block IR in `block_ir/<grade>/` |
| `make model` | the two protocol models (outside CI) |
| `make -f tools/sim.mk bench` | every bench run at `PERIOD_NS` (0.941 by default) |
| `make status-unit` | the unit test of the status registers |
| `make -f tools/sim.mk crossing-jitter` | the crossing's synchronizer-jitter bench, 50 seeds at 941 ps and at 833 ps (also `crossing-jitter-verilator`) |
| `make block-ir-941`, `make block-ir-1200` | the block's IR drop at 1.2 times the virus power, from the grade's sign-off runs of both levels, which must both have timed `clk_core` at the grade's period (`make block-ir` runs both grades) |
| `make checks FLAT_EXTRACTION=signoff` | flat timing, clock report, SLVT share, IR maps and spare report of both levels in both grades on the routed layouts, demanding sign-off's extraction of the same layouts (`checks-pipe-<grade>`, `checks-top-<grade>` for one grade) |
| `make spare-report-pipe`, `make spare-report-top` | the spare report of each level's routed layout, with its spare map |
| `make ir-estimate-top` | the placement IR estimate of the top with the drop at every spare cluster, beside the top's sign-off run |

Release 1.2 is built from its commit: `git checkout a3803bf`, then that
commit's `make signoff` (*Failover engine hand-off*, section Metal-only
ECO). Its configurations fail `lock` there against the newer locked limits.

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
| `tests/faults/` | deliberate bugs from the reviews, planted by sign-off's faults check |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools, and their notes |
