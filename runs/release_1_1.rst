Release 1.1
===========

Release 1.1 adds spare cells to both levels, so that a fix found after the
masks are made can be made in metal only. It is a base change: both levels
were laid out again with the spares in and signed off at every target that
release 1.0 met. Release 1.0 stays buildable from its commit 1376f15.

The design, constraints and layout scripts of release 1.1 are those of
commit e7f599f, on which both levels passed their whole sign-off with
``--record``. Both layouts were built by ``make`` from the committed files
in an empty build folder, at 8 threads, and gave the same figures at every
stage as the layouts on which the spare stage had been judged. The commits
after e7f599f hold the records, the documents and the pictures. The
pending list is empty.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - options
     - verdict
   * - W5
     - ``failover_pipe``
     - e7f599f
     - ``--record``
     - SIGNOFF PASS, 30 passed
   * - T4
     - ``failover_top``
     - e7f599f
     - ``--record``
     - SIGNOFF PASS, 31 passed
   * - R3
     - ``failover_pipe``
     - c0a5c18
     - ``--release``
     - SIGNOFF PASS, 31 passed
   * - R4
     - ``failover_top``
     - c0a5c18
     - ``--release``
     - SIGNOFF PASS, 32 passed

Release 1.1 is commit c0a5c18, which carries the record of W5 and T4 and on
which the release runs R3 and R4 passed. A release run applies the release
bars: an item on the pending list fails, and the figures are compared with
the record. The pending list is empty.

Release run R3 of the partition::

   signoff 1.6d: failover_pipe (block, asap7)
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  faults       5 of 5 items passed, 456 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS failover_pipe: 31 passed; not applicable: frozen, antenna, levels

Release run R4 of the top::

   signoff 1.6d: failover_top (block, asap7)
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  ir           2 of 2 items passed, 2046 s
   PASS  drc          3 of 3 items passed, 3707 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       12 of 12 items passed, 756 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS failover_top: 32 passed; not applicable: frozen, antenna

Run T4 of the top, the checks that take longest::

   signoff 1.6d: failover_top (block, asap7)
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  gatesim      14 of 14 items passed, 1019 s
   PASS  slack        42 of 42 items passed, 1507 s
   PASS  ir           2 of 2 items passed, 2155 s
   PASS  routing      6 of 6 items passed, 3185 s
   PASS  drc          3 of 3 items passed, 4232 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       12 of 12 items passed, 793 s
   SIGNOFF PASS failover_top: 31 passed; not applicable: frozen, antenna, record

Run W5 of the partition::

   signoff 1.6d: failover_pipe (block, asap7)
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        36 of 36 items passed, 106 s
   PASS  ir           2 of 2 items passed, 1099 s
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  faults       5 of 5 items passed, 458 s
   SIGNOFF PASS failover_pipe: 30 passed; not applicable: frozen, antenna, levels, record

A first whole run of the partition (W4, commit a0a9806) passed with the
same figures, but its record was not kept, because the top's run was made
on a later commit and the record of both levels must come from one commit.

Targets
-------

Every target that release 1.0 met is met again. Figures of release 1.0 come
from its runs W3 and T3.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0
     - release 1.1
     - run
   * - partition setup at SS and hold at FF, every mode, 28 and 8 ps
       uncertainty, 5% derates
     - +98.0 ps, +9.3 ps
     - +129.2 ps, +8.9 ps
     - W5
   * - top setup at SS and hold at FF, the same
     - +73.8 ps, +12.9 ps
     - +74.0 ps, +6.1 ps
     - T4
   * - flat timing across both levels, SS setup and FF hold
     - +88.3 ps, +9.3 ps
     - +87.5 ps, +5.8 ps
     - own check on W5 and T4
   * - partitions' edge registers against the top's, at most 30 ps
     - 28.6 ps, margin 1.4 ps
     - 27.7 ps (``u_pipe4``, FF), margin 2.3 ps
     - own check on W5 and T4
   * - partition IR drop at virus power, 1.0% share
     - 0.59% VDD, 0.42% VSS
     - 0.44% VDD, 0.62% VSS
     - W5
   * - top IR drop at virus power, 1.5% share
     - 1.18% VDD, 1.18% VSS
     - 1.18% VDD, 0.90% VSS
     - T4
   * - block IR drop at 1.2 times the virus power, 3% per rail
     - 2.13% VDD, 1.41% VSS
     - 1.94% VDD, 1.63% VSS
     - ``make block-ir`` on W5 and T4
   * - SLVT share, at most 28%
     - 0.0% partition, 2.6% top
     - 0.0% partition, 4.1% top
     - own check on the W5 and T4 layouts
   * - partition die, at most 9,835 um2
     - 124.74 x 78.84 um
     - unchanged, 59.2% routed utilization
     - W5
   * - top die, at most 117,010 um2, plain channels at most 12 um
     - 297.4 x 393.4 um, channels 11.90 to 11.99 um
     - unchanged
     - T4
   * - DRC and the layer rules
     - 0 router violations, deck clean on its windows
     - the same
     - W5, T4
   * - scan chains of at most about 2,000
     - 38 chains, longest 1,664, all flush
     - the same, spare flip-flops on none
     - own check on T4
   * - power on the virus workload (estimate)
     - 20.2 mW a partition, 166.9 mW the block
     - 20.19 mW a partition, 167.1 mW the block
     - W5, T4
   * - cells at synthesis
     - 14,085 partition, 31,132 top
     - 14,085 partition, 31,258 top, 143,858 in all
     - W5, T4

The total of 143,858 cells in the last row is 80 short of the sum of its
parts, 8 x 14,085 partition cells and 31,258 top cells, which is 143,938.

The partition's hold figure of W5 is the same as W4's and is reached on a
scan hop in the liveness shadow (``u_liveness.segment_state[5]``), as
release 1.0's was on a scan hop of the lookup pipeline.

The top's hold fell from +12.9 ps to +6.1 ps, on a scan hop in the west
strip (``u_west.g_pipe[5].tag[12]`` to
``u_west.g_pipe[6].tag[8]``), because its hold repair at routing no longer
pads endpoints that already meet its 15 ps margin (section Laying out the
top with the spares), and sign-off's worst hold lies 4.9 ps below the
flow's +11.0 ps. The slack is counted after the 8 ps hold uncertainty, so
no ECO was made.

The committed views were written again from the new layouts: the
partition's LEF and Liberty in commit 0926f26 and the top's LEF in commit
eb98a3a. The rebuilt check of W5 (4 items) and T4 (1 item) found them equal
to those that ``make`` wrote for the runs.


Spare cells
-----------

The layout stage ``spares`` (``flow/common/spares.tcl``) runs after
placement and scan stitching and before the clock tree. It writes the
level's registers, macros, partitions and blockages to
``scripts/spare_sites.py``, which takes the fewest sites from a 1.5 um grid
that bring every register within 16.5 um of a site, and lays out a cluster
at each. The other 3.5 um of the 20 um rule cover the spread of a cluster's
cells (up to 2.7 um from the site at the top) and the registers' later
moves (up to 2.4 um from placement to the routed layout in release 1.0).
At the top, no site lies in the first 6 um of the spine beside a channel,
and in the routed layout the nearest spare cell stands 1.34 um clear of
those corners (spare map of T4).

.. list-table:: Spare cells by type and level, routed layouts of W5 and T4
   :header-rows: 1

   * - type
     - cell
     - per cluster
     - ``failover_pipe`` (15 clusters)
     - ``failover_top`` (54 clusters)
   * - ``nand2``
     - ``NAND2x1``
     - 2
     - 30
     - 108
   * - ``nor2``
     - ``NOR2x1``
     - 2
     - 30
     - 108
   * - ``inv``
     - ``INVx1``
     - 2
     - 30
     - 108
   * - ``buf``
     - ``BUFx2``
     - 1
     - 15
     - 54
   * - ``aoi22``
     - ``AOI22x1``
     - 1
     - 15
     - 54
   * - ``oai22``
     - ``OAI22x1``
     - 1
     - 15
     - 54
   * - ``ao22``
     - ``AO22x1``
     - 1
     - 15
     - 54
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - 15
     - 54
   * - ``hb``
     - ``HB4xp67``
     - 2
     - 30
     - 108
   * - ``flop``
     - ``SDFHx1``
     - 2
     - 30
     - 108
   * - ``flop``
     - ``DFFASRHQNx1``
     - 2 (top)
     -
     - 108
   * - spare cells
     -
     -
     - 225, 1.60% of 14,089
     - 918, 2.94% of 31,258
   * - tie cells
     - ``TIELOx1``, ``TIEHIx1``
     - 2, 1 (top)
     - 30
     - 162

The shares count the level's own cells in its synthesized netlist (the
partition's four SRAMs included, the top's eight partitions not). The
block holds 8 x 225 + 918 = 2,718 spare cells. The top's share lies above
the 2.5% that was expected, because its 8,427 registers stand in a spine
24 um wide and 393 um tall, a north block 30 um tall and strips 12 um wide
along all four edges, where each cluster reaches only a narrow band. The
20 um rule sets the count.

The spare report (``scripts/spare_report.py``, ``make spare-report-pipe``
and ``spare-report-top``) read the routed DEFs of W5 and T4:

.. code-block:: text

   spare_report failover_pipe: worst register to spare 17.80 um (buf), PASS
   spare_report failover_top: worst register to spare 17.61 um (aoi22), PASS

.. list-table:: Farthest register of each unit from the nearest spare of
   the type farthest from it, routed layouts of W5 and T4
   :header-rows: 1

   * - level
     - unit
     - registers
     - um
   * - ``failover_pipe``
     - lookup pipeline and event stages beside the SRAM outputs, with the
       SEC-DED decode's output registers (the level's own)
     - 597
     - 17.80
   * - ``failover_pipe``
     - liveness vector and its shadow (``u_liveness``, six segments)
     - 3,168
     - 17.28
   * - ``failover_pipe``
     - table control (``u_table``), maintenance buffer (``u_maint_buffer``)
     - 74, 82
     - 16.21, 13.63
   * - ``failover_top``
     - spine row banks (``u_spine_row0`` to ``u_spine_row3``)
     - 4 x 409
     - 17.52
   * - ``failover_top``
     - north block: walker, master liveness copy, status, bridge
     - 1,200, 3,339, 662, 94
     - 17.36, 17.54, 17.13, 16.93
   * - ``failover_top``
     - APB slave (``u_apb`` and its synchronizers)
     - 99
     - 17.61
   * - ``failover_top``
     - south block (``u_south`` with its clock gate, restore path)
     - 268, 600
     - 15.76, 17.48
   * - ``failover_top``
     - east and west strips, reset distribution
     - 273, 241, 11
     - 16.97, 16.72, 17.12

Both runs found every type in every cluster, every spare LVT at its listed
cell, every input on a tie net of its own cluster and every output open. Its
self-test failed, as it must, on a register moved 30 um away, a cluster
without its NAND2 cells, an input taken off its tie net and a resized
spare.

Laying out the top with the spares
----------------------------------

The partition took its 15 clusters without a change of its flow: setup at
the end of its flow is +109.5 ps and hold +9.7 ps, against +98.0 ps and
+9.3 ps of release 1.0 at sign-off.

The top's 54 clusters did not route at first. These runs were made on one
placement with spares, each from the saved placement or global route, at 8
threads:

.. list-table::
   :header-rows: 1

   * - trial
     - global route setup / hold (ps)
     - hold buffers at routing
     - detailed route
   * - grid of release 1.0, hold repair as in release 1.0
     - +46.0 / +14.4
     - 3,002 and 648 (1,125 in all in release 1.0); 3,737 in the north block
     - 77, 36, then 31 violations in three calls, all at x 192.9 to
       193.8 um, y 373 to 393 um: the first column of rail stacks east of
       the spine's mouth, whose stacks had been removed out to 29 um only
   * - two sites of padding on every spare
     - -190 / -
     - -
     - not started
   * - no spare site on that column
     - -165 / -
     - -
     - stopped at 213 violations of 370 mid-run, still at x 193
   * - no spares at all
     - -
     - -
     - stopped at 195 violations mid-run, as slow
   * - rip-up and spread of the 31 violations' nets
     - -
     - -
     - 30, then 41 violations
   * - hold margin 10 ps in place of 15
     - -
     - 3,021
     - not started
   * - hold repair of missed endpoints only
     - -
     - 330 and 268
     - not started
   * - incremental global route after the repair
     - -
     - -
     - routed no net; abandoned

The repair also padded endpoints that already met its 15 ps margin, and
the 3,737 buffers in the north block took the tracks that
its wires need where they leave the spine's mouth. Two changes went in
(commit 90a7df4): the mouth windows without rail stacks now reach 35 um
from the spine on both sides (``flow/top/grid.tcl``), and the hold repair
at routing keeps nothing in hand at endpoints that meet its margin, through
the layout tool's pre-route hook, with detailed routing started within 20 ps of setup. The
top then routed with 1, 126 and 32 hold buffers, setup -14.9 ps and hold
+13.5 ps at global route, and no violation left by detailed routing; the
final stage ends at setup +81.9 ps and hold +11.0 ps, with no DRC marker.
The flow of both levels was run again in an empty build folder on this
machine for the record runs and gave the same figures (build logs of the
record commit).

IR estimate at placement and the spares
---------------------------------------

``make ir-estimate-top`` runs the layout tool's static analysis on the
placed top with its spares (``spares.odb``), the bump points of the
sign-off configuration as sources, every partition drawing the power of
the partition's sign-off run and the top's own cells at the activity of
the top's sign-off run, and reports the drop at every spare cluster. On
the 1.1 placement, beside T4::

   power: 8 partitions at 20.19 mW each from build/signoff/failover_pipe, the top's own cells 3.60 mW, 165.1 mW in all
   VDD held at 0.63 V: worst 5.21 mV, 0.83% at u_south.u_data_gate.u_cell (137.9, 8.9); mean 1.56 mV
       sign-off run build/signoff/failover_top/ir: worst 7.44 mV, 1.18% at u_pipe6 (73.2, 318.1), partition pins 7.44 mV at u_pipe6; the estimate's worst is -2.23 mV (-30%)
   VSS held at 0 V: worst 4.79 mV, 0.76% at u_south.u_data_gate.u_cell (137.9, 9.2); mean 1.48 mV
       sign-off run build/signoff/failover_top/ir: worst 5.67 mV, 0.90% at clkbuf_9_0__f_clk_core (190.7, 386.6), partition pins 4.65 mV at u_pipe7; the estimate's worst is -0.88 mV (-15%)
   VDD: worst spare cluster 6 at 3.30 mV (0.52%), 63% of the rail's worst 5.21 mV, 151.2 um from it
   VSS: worst spare cluster 5 at 3.43 mV (0.54%), 72% of the rail's worst 4.79 mV, 135.1 um from it
   VDD in sign-off run build/signoff/failover_top/ir: worst spare cell spare_c2_hb_0 at 3.82 mV (0.61%), 51% of the run's worst 7.44 mV at u_pipe6, 1080 spare cells read
   VSS in sign-off run build/signoff/failover_top/ir: worst spare cell spare_c41_buf_0 at 2.33 mV (0.37%), 41% of the run's worst 5.67 mV at clkbuf_9_0__f_clk_core, 1080 spare cells read

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - estimate at placement, worst
     - 5.21 mV, 0.83%
     - 4.79 mV, 0.76%
   * - sign-off, run T4, worst
     - 7.44 mV, 1.18%
     - 5.67 mV, 0.90%
   * - worst spare cluster in the estimate
     - 3.30 mV, 63% of the worst
     - 3.43 mV, 72% of the worst
   * - worst spare cell in T4
     - 3.82 mV, 51% of the worst
     - 2.33 mV, 41% of the worst

The estimate reads 30% low on VDD and 15% low on VSS, mostly at the
partitions' pins (4.47 mV at ``u_pipe1`` against T4's 7.44 mV at
``u_pipe6``), and finds its worst point at another place, the clock gate
of the south block. It ranks grid variants and spare sites, and sign-off's
analysis decides the figure. The grid variants of release 1.0 (*Whole
sign-off of the top*, section Top grid for the IR share) were judged with
OpenROAD's analysis in a script that was not kept, and their figures are
not those of this target, which now stands for that method. The spares sit
clear of the hot spots: in both analyses the worst spare reads at most 72%
of the rail's worst drop. The estimate's worst point is one clock gate of
the south block, and cluster 0, 7.8 um from it, reads 2.78 mV there, 53% of
the worst. The maps with the spare sites
marked are ``doc/images/failover_top_ir_estimate_vdd.png`` and ``_vss.png``.
The script's self-test failed, as it must, on an empty and on a cut
voltage file, on settings without one rail and on a cut spare list.

Flat timing extraction
----------------------

``scripts/flat_timing.py`` now takes sign-off's extraction of a level only
where the sign-off run read the flow's final layout, compared by its
SHA-256, says which it used and why, and with ``--extraction signoff``
fails where the run read another layout. ``make checks
FLAT_EXTRACTION=signoff`` on W5 and T4::

   flat timing of failover_top with 8 copies of failover_pipe
     failover_pipe: sign-off extraction, build/signoff/failover_pipe/layout/final.v
       the sign-off run build/signoff/failover_pipe read this layout: build/pipe/final.def has the SHA-256 1e42af64258cb860 and its report records 1e42af64258cb860 for the build/pipe/final.def that it read
     failover_top: sign-off extraction, build/signoff/failover_top/layout/final.v
       the sign-off run build/signoff/failover_top read this layout: build/top/final.def has the SHA-256 9299dc57239ddefb and its report records 9299dc57239ddefb for the build/top/final.def that it read
   corner    setup WNS    setup TNS   hold WNS     hold TNS  (ps)
   slow           87.5          0.0       28.8          0.0  9 s
   fast          248.2          0.0        5.8          0.0  9 s
   self-test: --extraction signoff fails on a layout one byte off: failover_pipe: sign-off's extraction was asked for, but the sign-off run build/signoff/failover_pipe read another layout

The self-test copies the partition's final DEF with one byte changed, which
is a stale run as the script sees it, and both the demand for sign-off's
extraction (it fails) and the automatic choice (it falls back to the
flow's and says why) behave as they must. The figures above were taken by
the script, not by hand.

Own checks
----------

The project's own checks ran on the layouts of W5 and T4, in the same
build folder.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing over both levels, on the extractions of W5 and T4
     - SS setup +87.5 ps, FF hold +5.8 ps (``u_pipe7/p5_payload[50]`` to
       ``u_north.u_walker.captured_data[7][50]``), 456 spare flip-flops
       taken out by the spare lists
   * - clock report
     - top registers 412 ps mean insertion at SS with 54 ps skew; the
       partitions' edge registers up to 27.7 ps before the top's across
       their edges (``u_pipe4`` at FF), against 30 ps
   * - scan flush
     - PASS, all 38 chains (32 of 980 or 981, 5 of 1,663 or 1,664, 1 of
       97), the top's 108 spare scan flip-flops taken out by its list; the
       partition's 4 chains PASS, its 30 taken out by its list
   * - floorplan and scan check
     - PASS at both levels, spares taken out by the list
   * - spare report
     - PASS at both levels (section Spare cells)
   * - SLVT share
     - 0.0% partition, 4.1% top, limit 28%
   * - four-state reset check
     - PASS
   * - equivalence of the partition's placed netlist with its spares
     - equivalent, exit 0
   * - block IR drop at 1.2 times the virus power (``make block-ir``)
     - VDD 1.94% at ``u_pipe6/e2_mask[86]``, VSS 1.63% at
       ``u_pipe7/FILLER_153_367``, limit 3%; SRAM currents are estimates
   * - placement IR estimate of the top (``make ir-estimate-top``)
     - 0.83% VDD, 0.76% VSS (section IR estimate at placement and the
       spares)

Every check above also failed its self-test on a damaged input in the same
run. The scan flush, the floorplan and scan check, the clock report and
flat timing also fail when a spare flip-flop is left off the spare list, and
the first three on an ordinary register left off its chain or without its
clock. The crossing's jitter bench ran in the landing checks of commit c0a5c18,
which carries the record, from a clean clone with an empty home folder: 50
of 50 seeds passed in both simulators, and the whole landing check passed.

Hand-off
--------

``make handoff`` wrote 85 files, 768 MB, under ``build/handoff/`` from the
layouts and the reports of W5 and T4, and its check found that both runs
read exactly the layouts and constraints handed off. Each level's folder
now also holds its spare map (``L.spares.csv``: every spare and tie cell
with its cell, type, cluster and place) and the spare report of its routed
layout (``L.spare_report.txt``). *Failover engine hand-off*, section Spare
cells, says how a spare gate, a spare hold-delay cell and a spare
flip-flop are used in a metal-only fix, and how a spare flip-flop joins a
leaf of the clock tree and a scan chain.

Open points
-----------

- The top's spare share is 2.94%, above the 2.5% that was expected, as the
  20 um rule needs in its narrow spine, north block and strips.
- Hold at the fast corner is thinner at the top than in release 1.0
  (+6.1 ps against +12.9 ps), since the repair at routing no longer pads
  endpoints that already meet its margin.
- The partitions' edge registers keep 2.3 ps of the 30 ps that the port
  budgets allow.
- The placement IR estimate reads 30% low on VDD against sign-off, and the
  figures of the 1.0 grid table, made with another analysis, are not
  reproduced by it.
- No spare has been used. The metal-only ECO that uses them is the next
  release, and the tie nets and spare outputs that it reconnects are
  untested by any ECO run here.
- The release 1.0 weak points that the README lists still stand, except
  the flat timing extraction by file date (F1), which is closed.
