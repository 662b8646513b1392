# Next-hop failover engine

The failover engine holds the eight replicas of a router's next-hop table,
one in each packet pipe, and keeps them in step while paths go down and come
back. Each pipe answers a lookup in seven cycles of every eight from its own
replica and its own copy of the path liveness vector. Link-down events from
the fault monitor are broadcast to all pipes and committed in the same cycle
everywhere, and a walker then promotes live backups in every replica. The
design is built in ASAP7 as eight placed copies of the partition
`failover_pipe` under the top `failover_top`, and one layout of each level
is signed off in two speed grades.

![The routed top of run K4, eight partitions along the spine, the walker in red, the master liveness in blue, the rest of the north block in orange, the spine in green, the south strip in violet and the west and east strips in teal](doc/images/failover_top.png)

Release 1.4 is the block on the main line. It has release 1.3's function
and floorplan, with lookup and event ports that take a transfer only where
their ready output shows it, also after a core reset pulse that no edge
samples. The top is laid out again from these sources (run K4), and the
partition, whose sources did not change, is release 1.3's layout (run P1).
The same GDS of each level is signed off at 941 ps and at 833 ps:

| grade | `clk_core` | configurations | locked limits |
|---|---|---|---|
| 1,063 MHz, the requirements' | 941 ps | `failover_pipe`, `failover_top` | `signoff/failover_pipe.limits.toml`, `signoff/failover_top.limits.toml` |
| 1,200 MHz | 833 ps | `failover_pipe_1200`, `failover_top_1200` | `signoff/failover_pipe_1200.limits.toml`, `signoff/failover_top_1200.limits.toml` |

Release 1.4 is built from commit 37591b4. Its record of all four
configurations (`runs/signoff.csv`) came in with e54112c, and 37591b4 adds
the top's rebuilt LEF in `views/`. `make -k signoff` ran from a clean clone
of e54112c with an empty build folder (run B4): it built both layouts from
the sources and ran the release runs Z11 (`failover_pipe`) and Z12
(`failover_pipe_1200`), which passed, and Z13 (`failover_top`), which
failed only its `rebuilt` check on the committed top LEF of release 1.3. On
37591b4, in the same clone and build folder, the release runs Z14
(`failover_top`) and Z15 (`failover_top_1200`), the own checks of both
grades and the hand-off ran next (run B5). Z11, Z12, Z14 and Z15 end in
SIGNOFF PASS with the release bars, every own check and the hand-off pass,
and the project's pending list is empty (`runs/release_1_4.rst`). The two
commits differ only in `views/failover_top.lef`, which the partition's
configurations do not read.
Release 1.3 (commit d2ae0ed) was signed off in both grades and takes
lookups and beats that its ready outputs do not show after an unsampled
core reset pulse. Release 1.2 (commit a3803bf) stays signed off, and
releases 1.1 (c0a5c18) and 1.0 (1376f15) are built from their commits,
where every configuration now fails `lock` against the newer locked
limits (`runs/release_1_3.rst`, section Earlier releases).

## Targets and results

The table gives release 1.4 in both grades. Figures come from the run named
in the last column, among the release runs Z11, Z12, Z14 and Z15 and the
own checks of run B5 (`runs/release_1_4.rst`). The partition is run P1's
layout and the top run K4's.

| target | specification | 941 ps | 833 ps | run |
|---|---|---|---|---|
| partition setup / hold slack | at least 0 at every corner and mode | +102.9 ps (SS) / +10.1 ps (FF) | +102.9 ps (SS) / +10.1 ps (FF) | Z11, Z12 |
| top setup / hold slack | at least 0 at every corner and mode | +132.0 ps (SS) / +10.8 ps (FF) | +24.0 ps (SS, `rst_core_n` to `lookup_ready[6]`) / +10.8 ps (FF) | Z14, Z15 |
| flat timing across both levels, setup / hold | at least 0 | +132.1 / +10.1 ps | +24.1 / +10.1 ps | `scripts/flat_timing.py` (B5) |
| clock offset at the partitions' edges | within the 30 ps that the port budgets leave | 9.4 ps (`u_pipe1`, SS), 20.6 ps of margin | 9.4 ps (`u_pipe1`, SS), 20.6 ps of margin | `scripts/clock_report.py` (B5) |
| ready outputs' fall on an asserted `rst_core_n` | one period less the output budget: 471 / 431 ps at 941 ps, 363 / 323 ps at 833 ps | met, `lookup_ready[6]` 339.0 ps in sign-off | met, +24.0 ps in sign-off | Z14, Z15, `make reset-assertion-top-941`, `-1200` (B5) |
| no lookup or beat taken while its ready output is low, also after an unsampled core reset pulse | the interface's Lookups, Events and Resets | met | met | bench `ready_gate` |
| sign-off | SIGNOFF PASS with the release bars | PASS partition (31 checks), PASS top (32) | PASS partition (29), PASS top (30) | Z11, Z14; Z12, Z15 |
| lookups per cycle, all pipes | at least 7.0 | 7.000 | 7.000 | bench `virus_workload` |
| cycles per event beat | at most 1.0 | 1.000 | 1.000 | bench `virus_workload` |
| lookup / event latency | at most 10 / 5 cycles | 7 / 4 | 7 / 4 | bench `virus_workload` |
| power at virus activity | | partition 20.20 mW, top 5.81 mW, block 167.4 mW | partition 22.72 mW, top 6.36 mW, block 188.1 mW | Z11, Z12, Z14, Z15 |
| static IR drop at virus power, partition | 1.0% share | 0.31% VDD, 0.29% VSS (estimate) | 0.35% VDD, 0.32% VSS (estimate) | Z11, Z12 |
| static IR drop at virus power, top | 1.5% share | 1.18% VDD, 1.05% VSS (estimate) | 1.33% VDD, 1.18% VSS (estimate) | Z14, Z15 |
| static IR drop at 1.2x virus power, whole block, per rail | at most 3% | 1.80% VDD, 1.26% VSS (estimate) | 2.02% VDD, 1.42% VSS (estimate) | `make block-ir-941`, `-1200` (B5) |
| SLVT share | at most 28% per level | 0.3% partition, 5.0% top | same layout | `scripts/vt_share.py` (B5) |
| outlines | partition die at most 9,835 um2, top at most 117,010 um2 | 124.74 x 78.84 um (9,834.5 um2), 297.432 x 393.39 um (117,007 um2) | same layout | `goals` of Z11, Z12, Z14, Z15 |
| cells at synthesis | partition about 22,000, block about 192,000 (plan) | partition 14,205, top 31,380, block 144,895 | same netlists | Z11, Z14 |
| spare cells | every register within 20 um of each spare type | partition 180 in 12 clusters (1.27%), top 986 in 58 clusters (3.14%); farthest 18.81 um at the top | same layout | `scripts/spare_report.py` (B5) |
| scan | full scan, chains of at most about 2,000 | 38 chains, 32 of 980 or 981 through the partitions, 5 of 1,663 or 1,664 and 1 of 97; all flush | same layout | `scripts/scan_flush.py` (B5) |
| mutants | 85% of 30, 70% of 20 control | partition 30 of 30 and 19 of 20, top 30 of 30 and 17 of 20 | partition 30 of 30 and 19 of 20, top 30 of 30 and 17 of 20 | Z11, Z12, Z14, Z15 |
| coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.6% | partition 100% and 100%, top 100% and 99.6% | Z11, Z12, Z14, Z15 |

The power and IR figures rest on the SRAMs' estimated power and are
estimates. Release 1.2's figures are in `runs/release_1_2.rst`.

## Status

### Release 1.4

After a `rst_core_n` pulse that no `clk_core` edge samples, the core runs
on while the gate synchronizers hold `lookup_ready` and `event_ready` low
for five edges. Release 1.3's strips took lookups and beats on their own
registers in those edges, so a held lookup was answered once for each edge
at which it was offered, and a held beat was taken several times. Release
1.4's strips take a transfer only where the gate is open, as the ready
outputs show (*Failover engine specification*, section Resets). The bench
runs `ready_gate` (held transfers through an unsampled pulse) and
`one_edge_reset` (pulses that exactly one edge samples, on a fill's
writes, on event beats and on restores, comparing all eight pipes) came
with the repair. `ready_gate` fails on release 1.3's strips, and the fault
`u1_ungated_accept` holds it to that.

The top was laid out again from these sources on release 1.3's floorplan
and flow (K4). Its global routes again had one gcell edge short of free
tracks and no overflow, detailed routing was clean in its first call, and
its worst path is again the reset's plain path to the ready outputs, now
+24.0 ps at 833 ps in sign-off (+30.0 ps on release 1.3's K2). The flow
placed the 440 lookup and result pins of the west and east edges up to
1.68 um along their edges from release 1.3's places, in the same order, so
the top's LEF in `views/` changed with them. The partition's layout is
release 1.3's, byte for byte.

Release 1.4 is signed off in both grades: the release runs Z11, Z12, Z14
and Z15 end in SIGNOFF PASS, and the own checks of both grades and the
hand-off pass (runs B4 and B5). The project's pending list is empty.

CI (`.ci/run`, the command `make ci`) passed in a clean clone with `HOME`
set to an empty folder in 32 minutes on commit 37591b4, at low priority
beside run B5 (run D3), and alone in 27 minutes on 4b5e680 (run D4),
above the 20 minutes aimed at (11 minutes on df95f77, run D2). `lock` and
`design` of all four configurations are among its function checks.

`make signoff` builds both levels from the sources and runs the whole
sign-off of all four configurations, partitions first, the own checks of
both grades and the hand-off of both grades. Both layouts are rebuilt byte
for byte at 8 threads: the top's DEF and GDS of B4's clean clone equal
those of K4's build in the project's checkout.

### Release 1.3

Release 1.3 closed one layout of each level at 833 ps and was signed off in
both grades by the release runs Z7 to Z10 of run B1 on commit d2ae0ed
(`runs/release_1_3.rst`). It brought the plain path from the reset port to
the ready outputs and the low-Vt twins of the final stage's hold cells,
which release 1.4 keeps. Its ports take transfers that the ready outputs
do not show after an unsampled core reset pulse.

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
`runs/release_1_1.rst`), and release 1.0 is commit 1376f15. Release 1.1's
block has 143,938 cells at synthesis, eight partitions of 14,085 and the
top's 31,258 (W5, T4); the total of 143,858 in its record's table is 80
short of that sum.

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

Of release 1.4:

- The sign-off's control mutant `u_spine_row2.reset_n` stuck at 1 takes
  the reset off spine row 2's E1 valid register alone and survives. At the
  internal reset edge E0 holds no beat from the port, as the ready gate
  closes on the reset's assertion, and a restore inserted there reaches
  pipes 4 and 5 as a set beat without a commit, on a shadow that the reset
  has just set to all ones. The row without reset in either bank is caught
  by `one_edge_reset`. The top's other two control survivors, a pipe's
  `e2_valid` stuck at 1 and the crossing's `cleared` stuck at 1, and the
  partition's one are listed with their causes in `runs/rtl_freeze.rst`.
- The partition's configurations run the eight earlier bench runs, not
  `ready_gate` and `one_edge_reset`, whose ports are the top's.
- `one_edge_reset` places its restores by a measured delay to their
  insertion, with offsets that cover about one edge of error, and no beat
  from the port can be in flight at its internal reset edge. The bench
  prints the first 40 errors only.
- The reset's plain path to `lookup_ready[6]` has +24.0 ps at 833 ps in
  sign-off (Z15), the top's least setup margin. The flow's final report
  reads it at +26.2 ps and the reset assertion check at 336.8 ps of 363 ps (`lookup_ready[7]`).
- The top's global routes at the walker have little room. K4, as K1 and
  K2, routed with one gcell edge short of free tracks and detailed routing
  clean in one call, while P2, whose netlist differs only in the ready
  outputs' gates, overflowed there. A placement of the walker's vote that
  wins room and keeps row 3's spine cells by the pipes' pins is open
  (V1 to V3 of `runs/release_1_3.rst`).
- The flow's timer reads the port classes up to about 21 ps better than
  sign-off, through its extraction and its choice of the mean-arrival
  reference; sign-off's figures decide.
- Hold at FF is +10.1 ps in the partition, +10.8 ps at the top and
  +10.1 ps flat across both levels, all after the 8 ps uncertainty.
- The top's spare share is 3.14% (58 clusters), above the 2.5% that was expected,
  as the 20 um rule sets the count in the narrow strips.
- The tops' figures were recorded by runs of the checks that make them
  (N7, N8), the partitions' by whole runs (N9, N10); the release runs
  compared their figures with that record. The partitions' release runs
  Z11 and Z12 ran on e54112c and the tops' Z14 and Z15 on 37591b4, which
  differs only in the top's LEF; the first release run of the top, Z13 on
  e54112c, failed its `rebuilt` check on release 1.3's LEF.
- The top's own IR drop at 833 ps is 1.33% VDD, 1.18% VSS against its 1.5% share (Z15).
- The 1,200 MHz configurations carry no faults and no rebuilt views of
  their own; the faults and views of the 941 ps configurations serve the
  same RTL and layout.
- The layouts repeat byte for byte at 8 threads. Builds at other thread
  counts were not tried and are not signed off.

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
- Four mutants stay alive, each with its cause in `runs/rtl_freeze.rst`.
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

The routed partition of release 1.4 (P1's layout) is in
`doc/images/failover_pipe.png`, and the routed top (K4) heads this file;
`make pictures` draws both from the final DEFs with `scripts/cell_map.py`.
The static IR maps of both rails at both levels are those of the 833 ps
grade, drawn by `make own-checks-1200` in run B5 from Z12 and Z15, in
`doc/images/*_ir_*.png` (blue 0, red at the level's share, magenta
beyond), and those of the whole block at 1.2 times that grade's virus
power in `doc/images/block_ir_*.png` (red at 3%, the worst cell crossed).
The placement estimate of the top with the spare sites marked, in
`doc/images/failover_top_ir_estimate_*.png`, is release 1.1's.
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
| `make placed-timing-pipe`, `make placed-timing-top` | every setup endpoint within 400 ps at SS by class, on the placed database or, with `TIMED_STAGE=cts` or `final`, after the tree or on the routed layout with the flow's extraction |
| `make reset-assertion-top-941`, `make reset-assertion-top-1200` | `rst_core_n` to the nine ready outputs on the routed top with the grade's constraints and clear arcs off, failing on a missing path or one over its bound (471 and 431 ps at 941 ps, 363 and 323 ps at 833 ps), with the clear-pin paths printed for information. `TIMED_STAGE=cts` or `place` times an earlier database. |
| `make handoff` | the hand-off views of both levels under `build/handoff/`, with both grades' constraints in `sdc/`, each grade's sign-off reports in `reports/<grade>/` and its block IR in `block_ir/<grade>/` |
| `make pictures` | the pictures of the routed partition and top in `doc/images/`, cells coloured by unit |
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
