Release 1.3
===========

Release 1.3 is a 1,200 MHz grade of the block: one layout of each level,
with the function of release 1.2, signed off at 941 ps in the
configurations ``failover_pipe`` and ``failover_top`` and at 833 ps in
``failover_pipe_1200`` and ``failover_top_1200``. Its first part, recorded
here, prepares the sources, the testbench and the constraints and measures
where the design stands at 833 ps. It changes no RTL, floorplan or flow
for speed. The closure follows under the testbench as it stands now.

First part
----------

Release 1.2's patches are folded into the RTL, the bench, the reference
model and its cases, so ``STATUS[5]`` ``uncorrectable_seen`` is part of the
sources. The unit test of the status registers runs in CI as
``make status-unit``. Its fault ``e1_clear_wins`` and the new RTL fault
``e2_set_from_pipe0``, which the bench run ``uncorrectable_status``
catches, are faults of ``failover_top``. The ECO's scripts, configuration
and view left the main line, and release 1.2 is built from commit a3803bf
(*Failover engine hand-off*, section Metal-only ECO).

The 1,200 MHz configurations include the locked limits of that grade and
their design descriptions run every bench run, gate-level simulation and
the power workload at 833 ps. Both levels have functional constraints at
833 ps beside those at 941 ps, which differ only in the period. The
partition keeps one absolute share of 348 ps of each port path in both
grades, so its budgets are 565 ps outside at 941 ps and 457 ps at 833 ps
(*Failover engine specification*, section Timing budgets). The flow
synthesizes and lays out both levels against the 833 ps constraints, and
the dies are fixed at release 1.1's size. Each top configuration reads its
own grade's partition run (G1 of *Failover engine design review*).

The walker run's failure at 833 ps and the bench at both clocks are in
*Testbench at both clocks*, and the placed timing at 833 ps in *Placed
timing at 833 ps*.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
   * - C1
     - ``.ci/run`` in a clean clone with an empty ``HOME``, the machine
       otherwise idle
     - 674c71b
     - exit 0 in 1,080 s (18 min)
   * - C2
     - ``.ci/run`` as C1, the machine otherwise idle
     - 4d48aab
     - exit 0 in 1,198 s (20 min)
   * - F1
     - ``failover_top --only faults``
     - 46657ff
     - 14 of 14 faults caught
   * - F2
     - ``failover_pipe --only faults``
     - 8700261
     - 5 of 5 faults caught, the walker's three among them
   * - F3
     - ``failover_top --only faults``
     - 8700261
     - 14 of 14 faults caught, ``e1_clear_wins`` and
       ``e2_set_from_pipe0`` among them
   * - G1
     - ``failover_pipe_1200 --only gatesim`` on P1's layout
     - 8700261
     - 16 of 16 items pass: every bench run at 833 ps on the synthesized
       and the routed netlist

C1 ran the layout checks and the sign-off function checks side by side.
The layout side (the partition through its spare stage with the floorplan
and scan check, the spare report, equivalence of the placed partition,
the crossing's jitter bench and the four-state reset check at both clocks,
the unit test, the reference model, and the early constraint checks of all
four configurations) ended after 14 minutes. The function side ended
after 18, with the 941 ps top's mutants last. C2 ran the same checks on the
commit that closes the first part, whose later changes are documents,
records and a reset report outside CI, and took 20 minutes. Release 1.2's CI took 24
minutes with three configurations. Figures of C1:

.. list-table::
   :header-rows: 1

   * - check
     - ``failover_pipe``
     - ``failover_top``
     - ``failover_pipe_1200``
     - ``failover_top_1200``
   * - design
     - pass
     - pass
     - pass
     - pass
   * - bench
     - 11 of 11 runs
     - 12 of 12 runs
     - 11 of 11 runs at 833 ps
     - 12 of 12 runs at 833 ps
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.6%
     - not run
     - not run
   * - mutants, all and control
     - 100%, 95%
     - 100%, 85%
     - not run
     - not run
   * - early constraint checks
     - pass
     - pass
     - pass
     - pass

In C1's clone the ``lock`` check had no lock to compare with and read not
applicable. On the project's checkout ``signoff lock`` passes, and the
``lock`` check of all four configurations passed on commit a772bbc.

Closure at 833 ps
-----------------

The closure lays out one partition and one top against the 833 ps
constraints on the fixed dies and signs both off in both grades. The
partition is P1's layout, unchanged. The top changes in three places: the
reset port gates the ready outputs (RTL), the final stage gives hold cells
that are short of setup their low-Vt twins, and the record keeps the
walker placement of P2's flow, since none of three placements of the
walker's vote that were tried routed better.

Runs of the closure:

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
   * - K1
     - ``make final-top THREADS=8`` from synthesis, the RTL with the
       reset port gating the ready outputs
     - c0ef639
     - global routing with 1 gcell edge short of free tracks and no
       overflow, setup -1.3 ps and hold +12.9 ps on the global routes;
       detailed routing clean in its first call; +18.0 ps setup and
       +13.5 ps hold in the flow's final report, 55,448 cells
   * - E1
     - ``failover_top_1200 --only slack,clocks,electrical,power,ir`` on K1
     - c0ef639
     - slack and electrical pass, setup +6.9 ps at SS on
       ``event_mask[55]`` into ``u_south.held_mask[55]``, +30.0 ps on
       ``rst_core_n`` to ``lookup_ready[7]``, hold +15.3 ps at FF; power
       and IR could not run without the partition's run of the grade
   * - V1
     - K1 with the walker's vote fenced into the top 38.1 um of the spine,
       below the north block, during global placement (not landed)
     - c0ef639 and a scratch change
     - global routing with no gcell edge short, setup +4.8 ps on the
       global routes, 1,644 fewer cells after the tree; detailed routing
       left 182 violations after 11 iterations and was stopped
   * - V2
     - K1 with the vote fenced on the spine's mouth in the north block,
       48.0 x 19.2 um (not landed)
     - c0ef639 and a scratch change
     - global routing overflowed: 5% of the die over capacity, up to
       136% near (156.2, 361.4) um
   * - V3
     - K1 with the vote fenced to the whole spine band of row 3, which it
       shares with the row's own spine cells (not landed)
     - 720fde7 and a scratch change
     - global routing with no gcell edge short; setup -107.9 ps on the
       global routes at ``scan_in[36]``, whose chain now starts in the
       north block, so detailed routing did not start
   * - H1
     - K1 with hold buffers that drive one load taken out on the global
       routes where the load still holds 12 ps at FF without them
       (not landed)
     - 720fde7 and a scratch change
     - 239 taken out, 47 put back by the hold repair as slower BUFx4;
       flow's final setup +6.6 ps
   * - H2
     - H1 at 16 ps (not landed)
     - 720fde7 and a scratch change
     - 76 taken out, 23 put back; flow's final setup +14.9 ps
   * - K2
     - ``make final-top THREADS=8``: K1 with hold cells short of setup on
       their low-Vt twins in the final stage
     - 4a57e43
     - route stage identical to K1's; 292 hold cells on LVT; +40.1 ps
       setup and +13.5 ps hold in the flow's final report
   * - E2
     - ``failover_top_1200 --only slack,clocks,electrical`` on K2
     - 4a57e43
     - slack and electrical pass; setup +30.0 ps at SS (``rst_core_n`` to
       ``lookup_ready[7]``), then ``event_valid`` into the data gate
       +34.4 ps and ``lookup_tag`` +35.3 ps; hold +11.0 ps at FF
   * - E3
     - ``failover_top --only faults``
     - 720fde7
     - 14 of 14 faults caught, ``r5_registered_ready`` with its new lines
   * - E4
     - ``failover_pipe_1200`` whole run on P1's layout
     - c0ef639
     - 28 checks pass, ``record`` fails with no row for the
       configuration, ``levels``, ``faults``, ``frozen``, ``rebuilt`` and
       ``antenna`` not applicable; 51 minutes at ``-j 4`` beside other runs
   * - K3
     - ``make placed-timing-top TIMED_STAGE=final`` on K2, the flow's
       extraction at SS with the 833 ps constraints
     - 3d7c488
     - 9,490 endpoints within 400 ps, none failing, worst +40.1 ps
   * - N1 to N4
     - ``signoff run CONFIG --only size,placement,routing,power,slack,constrained,exceptions,bench --record``
       of ``failover_pipe_1200``, ``failover_pipe``, ``failover_top_1200``
       and ``failover_top``, in that order, the checks whose figures the
       record holds
     - 3d7c488
     - 8 of 8 pass in each; the figures in ``runs/signoff.csv``

K1's netlist differs from P2's only in the ready outputs' gates (31,433
cells at synthesis against 31,435), and its global routes had room where
P2's overflowed: the
walker's placement is that close to the limit of the north block's
horizontal tracks. Three placements of the walker's vote were tried to win
its wires back, each judged at global route. The vote (the capture
registers of the eight replicas, the compare of every pair and the select,
3,654 cells and 545.8 um2) takes 448 read-data wires up the spine and
gives out a 56-bit good copy and its flags. In V1 it stood in the top of
the spine below the north block. Global routing improved on every count,
but row 3's own spine cells, pushed below the vote's box, had to reach the
maintenance and event pins of pipes 6 and 7 at 308 to 352 um across it,
and detailed routing left 203 of its 232 violations in the three 10 um
squares at the box's lower edge (x 130 to 160 um, y 320 to 340 um). In V2
it stood on the mouth, where the event beats to the master liveness turn,
and global routing overflowed at the mouth as P2 did. In V3 it shared the
whole spine band of row 3 with the row's cells: global routing had room,
but the scan stitch, which follows placement, started chain 36 in the
north block, whose path from the south edge missed by 107.9 ps on the
global routes. None was landed. The closure keeps K1's placement, whose
detailed routing was clean in one call, and the walker's paths meet with
+47.4 ps of setup (K3) and +11.0 ps of hold at FF (E2).

The event inputs' hold cells were sized after the tree on the placement's
estimate and held 33 ps at FF in E1, where 10 ps is the flow's margin,
while their setup had +6.9 ps. Taking hold buffers out on the global routes
(H1, H2) put slower ones back where the estimate then read under the
margin, and lost the worst paths more than it won. The final stage of K2
instead gives each hold cell whose load has under 40 ps of setup the
low-Vt twin of its cell, which has the same footprint and pins, so no wire
moves, and keeps it only where hold at FF still meets 12 ps on the
extracted wires: 292 cells. Sign-off's timing at 833 ps then reads the
event inputs at +34.4 ps (``event_valid``) and above, with hold at FF
+11.0 ps at its worst, inside the walker (E2).

Classes at SS with the 833 ps constraints, before (P2 after the tree, the
placement's wire estimate) and after (K3, the routed top with the flow's
extraction):

.. list-table::
   :header-rows: 1

   * - class
     - P2 after the tree
     - K2 routed (K3)
     - worst path of K3
   * - event inputs
     - +0.8 ps
     - +45.8 ps
     - ``event_valid`` to the data gate's enable
   * - lookup inputs
     - +107.0 ps
     - +40.1 ps
     - ``lookup_tag[118]`` to ``u_west.g_pipe[7].tag[6]``
   * - reset to the ready outputs
     - untimed (606.8 ps through the clear pin, A1)
     - +51.4 ps
     - ``rst_core_n`` to ``lookup_ready[7]``
   * - ready gates to the outputs
     - +61.8 ps
     - +53.1 ps
     - the west gate's last stage to ``lookup_ready[1]``
   * - results and ready to the outputs
     - +98.0 ps
     - +107.3 ps
     - ``u_east.result_valid[0]`` to ``result_valid[0]``
   * - into a partition
     - +171.1 ps
     - +163.6 ps
     - the west strip's index registers to ``u_pipe6/lookup_index``
   * - out of a partition
     - +115.6 ps
     - +88.2 ps
     - ``u_pipe0/maint_rdata`` to the walker's capture registers
   * - walker to the spine
     - +79.6 ps
     - +67.7 ps
     - ``maint_flip[56]`` to ``u_spine_row0.maint_data[56]``
   * - walker
     - +30.1 ps
     - +47.4 ps
     - ``table_write_pending`` to ``maint_codeword[58]``
   * - spine broadcast and commit
     - +81.0 ps
     - +93.2 ps
     - ``u_south.held_valid`` to ``u_spine_row3.event_mask[88]``
   * - master liveness
     - +55.0 ps
     - +73.8 ps
     - ``u_north.u_master.live[656]`` to a status read word
   * - status registers and APB
     - +69.0 ps
     - +78.9 ps
     - ``u_north.u_status.bus_address[7]`` to a status read word
   * - the rest of the top
     - +138.7 ps
     - +119.8 ps
     - ``u_south.beat_count[1]`` to ``u_status.framing_seen``

The flow's extraction and its choice of the mean-arrival reference read the
port classes up to 21 ps better than sign-off: E2 reads the reset path at
+30.0 ps where K3 reads +51.4 ps (the own check, on the flow's extraction,
311.6 ps of 363 ps), and the event inputs at +34.4 ps where K3 reads
+45.8 ps. The lookup inputs lost 67 ps from P2 because their hold cells,
sized on the placement's estimate after the tree, now hold at FF with the
routes, and ``lookup_tag`` has +35.3 ps in E2. The reset's assertion is now
a timed path with +30.0 ps at SS in sign-off, where release 1.2 misses its
bound.

Sign-off
--------

The record
~~~~~~~~~~

The figures of all four configurations were recorded on K2 and P1 by runs
of the checks whose figures the record holds (N1 to N4, above), not by
whole runs. The first release run of the 1,200 MHz top (Z3) then failed
only its ``record`` item: a top's whole run counts its power with the
partitions' (the ``levels`` check gives each ``failover_pipe`` the power of
its own grade's run), so it read 187.76 mW where N3, run without the
partitions' runs, had recorded the top's own 6.03 mW. N5 and N6 recorded
both tops' power again with ``levels`` in the same run, and commit d2ae0ed
carries that record. The partitions' rows did not change.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
   * - N5
     - ``signoff run signoff/failover_top_1200.toml --only power,levels --record``
     - 110a3b0
     - ``power_mw`` 187.76 recorded, the partitions included
   * - N6
     - ``signoff run signoff/failover_top.toml --only power,levels --record``
     - 110a3b0
     - ``power_mw`` 167.091 recorded, the partitions included
   * - Z1
     - ``failover_pipe_1200`` whole run with ``--release``
     - 3e7cb32
     - SIGNOFF PASS, 29 passed, 1,115 s
   * - Z2
     - ``failover_pipe`` whole run with ``--release``
     - 3e7cb32
     - SIGNOFF PASS, 31 passed, 1,635 s
   * - Z3
     - ``failover_top_1200`` whole run with ``--release``
     - 3e7cb32
     - SIGNOFF FAIL on ``record`` alone (``power_mw`` 187.76 against
       6.0262 recorded), every other check passed, 2,886 s
   * - Z4
     - ``failover_top`` whole run with ``--release``
     - 3e7cb32
     - stopped after Z3's verdict, since its record had the same fault
   * - Z5
     - ``failover_top_1200`` whole run with ``--release``
     - d2ae0ed
     - SIGNOFF PASS, 30 passed, 2,904 s
   * - Z6
     - ``failover_top`` whole run with ``--release``
     - d2ae0ed
     - no verdict: the machine that ran it was replaced during the run,
       and its result and logs were lost with its build folder
   * - D1
     - ``.ci/run`` in a clean clone with an empty ``HOME``
     - 3e7cb32
     - exit 0 in 1,209 s

The runs up to Z6 and D1 ran on the first machine. The landing check of
commit d2ae0ed (``.ci/run`` on a clean checkout) then passed in 1,147 s.

The release from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the second machine, whose build folders started empty, ``make signoff``
ran once from a clean clone of commit d2ae0ed (run B1)::

   make -k signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=12

It synthesized and laid out both levels from the sources, wrote the
partition's views one corner a session, ran the release runs of the four
configurations one after another, partitions first, then the own checks
of both grades and the hand-off. The flow's final reports read +82.0 ps of
setup and +10.7 ps of hold for the partition and +40.1 ps and +13.5 ps for
the top, as P1 and K2 did on the first machine. The top's DEF and GDS were
byte for byte those of a second build from the same commit in the
project's checkout, made side by side with ``make final-top THREADS=8``.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - Z7
     - ``failover_pipe`` with ``--release`` in B1
     - SIGNOFF PASS, 31 passed; ``frozen``, ``antenna`` and ``levels``
       not applicable; 805 s
   * - Z8
     - ``failover_pipe_1200`` with ``--release`` in B1
     - SIGNOFF PASS, 29 passed; ``frozen``, ``antenna``, ``rebuilt``,
       ``levels`` and ``faults`` not applicable; 576 s
   * - Z9
     - ``failover_top`` with ``--release`` in B1, on Z7's partition run
     - SIGNOFF PASS, 32 passed; ``frozen`` and ``antenna`` not
       applicable; 1,780 s
   * - Z10
     - ``failover_top_1200`` with ``--release`` in B1, on Z8's partition
       run
     - SIGNOFF PASS, 30 passed; ``frozen``, ``antenna``, ``rebuilt`` and
       ``faults`` not applicable; 1,481 s
   * - B1
     - the whole of ``make -k signoff`` above
     - exit 0 in 5,159 s (86 minutes): layouts, four release runs, own
       checks of both grades and the hand-off, every step passed
   * - D2
     - ``.ci/run`` in a clean clone with an empty ``HOME``, on the commit
       that records B1 (df95f77)
     - exit 0 in 658 s (11 minutes), with ``lock`` and ``design`` of all
       four configurations

A first try of D2 on the same commit failed: an earlier ``.ci/run`` that had
been stopped in the same folder left processes running, which wrote into
the new clone's sign-off folders. D2 ran in a new folder with nothing else
running.

Z9 and Z10 read the partitions' verdicts and power from Z7 and Z8 (the
``levels`` item names each run), so each top is judged with its own
grade's partition, and every figure of the four runs equalled the record
within the release bars (``record``, 18 and 19 items). Z1, Z2 and Z5 had
given the same verdicts and figures on the first machine.

Figures of the release runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS, hold at FF, both in ``func``; the top's power counts the eight
partitions at their own run's power.

.. list-table::
   :header-rows: 1

   * - figure
     - ``failover_pipe`` (Z7)
     - ``failover_pipe_1200`` (Z8)
     - ``failover_top`` (Z9)
     - ``failover_top_1200`` (Z10)
   * - setup, worst
     - +102.9 ps, ``p5_payload[22]`` to ``maint_rdata[22]``
     - +102.9 ps, the same path
     - +138.0 ps, ``rst_core_n`` to ``lookup_ready[7]``
     - +30.0 ps, ``rst_core_n`` to ``lookup_ready[7]``
   * - setup, register and input paths
     - +120.6 ps
     - +105.3 ps
     - +142.4 ps, ``event_valid`` into the data gate
     - +34.4 ps, the same path
   * - hold at FF
     - +10.1 ps
     - +10.1 ps
     - +11.0 ps, inside the walker
     - +11.0 ps, the same path
   * - power at virus activity, SS
     - 20.20 mW
     - 22.72 mW
     - 167.1 mW
     - 187.8 mW
   * - static IR drop, VDD / VSS
     - 0.31% / 0.29% (share 1%)
     - 0.35% / 0.32% (share 1%)
     - 1.30% / 1.07% (share 1.5%)
     - 1.46% / 1.21% (share 1.5%)
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 100% / 99.6%
     - 100% / 99.6%
   * - faults
     - 5 of 5
     - not applicable
     - 14 of 14
     - not applicable
   * - cells at synthesis
     - 14,205
     - 14,205
     - 31,433
     - 31,433
   * - die area
     - 9,834.5 um2
     - 9,834.5 um2
     - 117,007 um2
     - 117,007 um2

The top's three surviving control mutants are
``u_pipe3.e2_valid`` stuck at 1 in ``failover_pipe.sv`` line 146,
``u_spine_row2.reset_n`` stuck at 1 and ``u_apb.u_handshake.cleared``
stuck at 1; the partition's is ``u_maint_buffer.accept`` stuck at 1. The
uncovered branch is the ``else`` of ``apb_slave.sv`` line 129.

Release run Z10 of the 1,200 MHz top (notes left out)::

   signoff 1.6d: failover_top_1200 (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  crossings    6 of 6 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  bench        12 of 12 items passed, 474 s
   PASS  slack        42 of 42 items passed, 538 s
   PASS  gatesim      16 of 16 items passed, 667 s
   PASS  power        4 of 4 items passed, 747 s
   PASS  ir           2 of 2 items passed, 1109 s
   PASS  mutants      2 of 2 items passed, 1222 s
   PASS  routing      6 of 6 items passed, 1327 s
   PASS  drc          3 of 3 items passed, 1481 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS failover_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release run Z9 of the 941 ps top::

   signoff 1.6d: failover_top (block, asap7)
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  slack        42 of 42 items passed, 510 s
   PASS  ir           2 of 2 items passed, 1005 s
   PASS  mutants      2 of 2 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 1532 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       14 of 14 items passed, 248 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS failover_top: 32 passed; not applicable: frozen, antenna

Release runs Z8 and Z7 of the partition::

   PASS  slack        36 of 36 items passed, 46 s
   PASS  gatesim      16 of 16 items passed, 626 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS failover_pipe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  faults       5 of 5 items passed, 178 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS failover_pipe: 31 passed; not applicable: frozen, antenna, levels

The deck of ``drc`` ran on a sample of the die's windows (36 of 104 in the
partition, as its note says), and the rules that stock blocks break too are
not judged; the kit has no LVS deck, so ``lvs`` traced the GDS's metal and
vias to the cells' pins and extracted no device. These are the command's
notes, given here as its limits.

Own checks
~~~~~~~~~~

B1 ran the own checks of both grades on the release runs Z7 to Z10
(``make own-checks``); every check and every self-test passed, and each
self-test's damaged input failed as it should. The checks that judge the
netlist or layout alone ran once for both grades.

.. list-table::
   :header-rows: 1

   * - check
     - 941 ps
     - 833 ps
   * - flat timing of the partition, setup at SS / hold at FF
     - +81.3 / +10.1 ps
     - +81.3 / +10.1 ps
   * - flat timing across both levels, setup at SS / hold at FF
     - +138.8 / +10.1 ps
     - +30.8 / +10.1 ps
   * - worst path across a partition's edge, setup at SS / hold at FF
     - +176.9 / +30.1 ps
     - +78.4 / +30.1 ps (``u_pipe1`` into the walker's capture)
   * - largest clock offset at the partitions' edges, margin to 30 ps
     - 16.5 ps (``u_pipe0``, SS), 13.5 ps
     - 16.5 ps (``u_pipe0``, SS), 13.5 ps
   * - reset assertion at SS, plain path: ``lookup_ready[7]`` / ``event_ready``
     - 311.6 of 471 ps / 256.0 of 431 ps
     - 311.6 of 363 ps / 256.0 of 323 ps
   * - static IR drop of the whole block at 1.2 times the virus power,
       VDD / VSS, limit 3%
     - 1.79% / 1.29%
     - 2.02% / 1.45%
   * - four-state reset check at the grade's period
     - pass
     - pass
   * - scan flush, both levels
     - pass, 38 chains at the top and 4 in the partition
     - (once)
   * - floorplan and scan check, both levels
     - pass
     - (once)
   * - spare report, 20 um rule
     - pass: partition 180 spares in 12 clusters (1.27%), farthest
       17.39 um; top 1,037 in 61 clusters (3.30%), farthest 17.87 um
     - (once)
   * - SLVT share, limit 28%
     - partition 0.3%, top 6.0%
     - (once)
   * - equivalence of the placed partition with its spares
     - EQUIVALENT, exit 0
     - (once)

The partition's flat timing reads its output path at +81.3 ps against
sign-off's +102.9 ps: the router's timer, which the flat script uses,
clocks the reference pin of a port delay by its early arrival, and reads
port paths up to 25 ps worse than sign-off. Both flat timings read each
level on sign-off's own extraction, found by the layouts' digests. The reset assertion check
times on the flow's extraction, which reads ``lookup_ready[7]`` 21.4 ps
earlier than sign-off (333.0 ps, Z9 and Z10); sign-off's figure decides.
It also prints the clear-pin paths for information: at 833 ps they would
take 408.4 ps to ``lookup_ready[7]`` against 363 ps, which is why the
reset port gates the ready outputs directly.

The first machine's own checks (O1 to O4, on the same layouts) read the
same figures but the clock offset at 833 ps, 15.7 ps with 14.3 ps of
margin, where B1 reads 16.5 ps in both grades. Which extraction that run
read is not known, as its logs were lost with the machine. The block IR
at 941 ps had not run there when the machine was replaced.

The hand-off
~~~~~~~~~~~~

``make handoff`` in B1 wrote both levels' views with both grades'
constraints and reports and ended with ``hand-off PASS``:
``build/handoff/MANIFEST.txt`` lists 139 files, and the manifest's
self-tests refuse a run of another layout, another period, another record
or missing constraints.

Earlier releases
~~~~~~~~~~~~~~~~

Releases 1.0 to 1.2 are built from their commits. Each was built once more
on the second machine, in a clean clone with an empty build folder.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
   * - B2
     - ``make eco-top THREADS=8``: release 1.1's layouts, then release
       1.2's metal-only ECO on the routed top
     - a3803bf
     - exit 0 in 567 s. The stage ``eco-base`` found the routed top's DEF
       with run T4's SHA-256 (9299dc57...), so release 1.1's top was
       rebuilt byte for byte; the ECO's routing left the 8 router faults
       that release 1.2's record explains, and its final stage read
       +81.9 ps of setup and +11.0 ps of hold in the flow's report
   * - B3
     - ``make views-pipe THREADS=8`` then ``make final-top THREADS=8``,
       release 1.0
     - 1376f15
     - exit 0 in 181 s, the top routed with +75.8 ps of setup and
       +13.3 ps of hold in the flow's report. ``make final-top`` alone
       from an empty build folder stops at the top's floorplan
       (``STA-1112`` at the fast corner): that commit's make finds the
       partition's timing views by wildcard, so from an empty build folder
       it builds only the slow view, which the top's synthesis needs, and
       lays out the top without the fast one

Release 1.0's record gives no digest of its layouts, so B3 shows that it
builds, not that it builds the same bytes. Releases 1.1 and 1.2 were not
signed off again, nor was release 1.0.

What was not run
~~~~~~~~~~~~~~~~

- Release 1.3 was signed off once, by B1 on commit d2ae0ed. The later
  commits change documents, pictures and this record only; their release
  runs were not repeated.
- Releases 1.0 to 1.2 were rebuilt from their commits (runs B2 and B3
  below) up to their routed layouts, but not signed off again; at those
  commits every configuration now fails ``lock`` against the newer locked
  limits.
- The 1,200 MHz configurations have no faults and no rebuilt views of their
  own, so ``faults`` and ``rebuilt`` do not apply to them.
