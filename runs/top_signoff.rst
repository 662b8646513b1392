Whole sign-off of the top
=========================

Run T1 (commit 82357f2) was stopped after its first half: it found the
scan enable and scan mode nets over the slew limit at the slow corner (30
pins, up to 352 ps against 318), because the route stage repaired them under
case analysis, and it refused the scan ports' functional budget of zero
against the mean clock arrival. The route stage now frees both nets for the
slew repair, and the scan ports keep a tenth of the period in functional
mode (commits f476c04 and fc6f275). An earlier start had found 32 constant
scan outputs, since the partitions' chains did not reach the top's ports;
the placement now joins them (commit 82357f2).

Run T2 (commit fc6f275) passes every check but the IR drop::

   signoff 1.6d: failover_top (block, asap7); logs in /var/cache/bungay/build/signoff/failover_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  design       14 of 14 items passed, 90 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  crossings    6 of 6 items passed, 138 s
   PASS  rtl          6 of 6 items passed, 399 s
   PASS  bench        10 of 10 items passed, 400 s
   PASS  coverage     3 of 3 items passed, 433 s
   PASS  gatesim      12 of 12 items passed, 443 s
   PASS  placement    4 of 4 items passed, 533 s
   PASS  lvs          7 of 7 items passed, 676 s
   PASS  grid         7 of 7 items passed, 762 s
   PASS  mutants      2 of 2 items passed, 809 s
   PASS  macros       7 of 7 items passed, 814 s
   PASS  electrical   13 of 13 items passed, 993 s
   PASS  parasitics   3 of 3 items passed, 995 s
   PASS  slack        42 of 42 items passed, 996 s
   PASS  corners      11 of 11 items passed, 997 s
   PASS  power        4 of 4 items passed, 1066 s
   FAIL  ir           0 of 2 items passed, 1446 s
           fail drop/VDD: 1.8898 % (at most 1.5), 11.9 mV at u_spine_row2.event_mask[237]$_DFF_P_ (138.051, 240.57)
           fail drop/VSS: 1.8463 % (at most 1.5), 11.6 mV at u_spine_row2.event_mask[237]$_DFF_P_ (138.051, 240.3)
   PASS  clocks       16 of 16 items passed, 1494 s
   PASS  exceptions   3 of 3 items passed, 1494 s
   PASS  constrained  19 of 19 items passed, 1494 s
   PASS  sdc          21 of 21 items passed, 1496 s
   PASS  routing      6 of 6 items passed, 1837 s
   PASS  drc          3 of 3 items passed, 2270 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL failover_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T2
   * - setup slack, slow corner; hold slack, fast corner
     - 113.4 ps; 12.8 ps
   * - flat timing over both levels (scripts/flat_timing.py), SS setup and FF hold
     - 83.0 ps; 4.6 ps
   * - clock insertion and skew at SS
     - 437 ps, 43 ps; partitions' registers 10 to 25 ps earlier than the top's across their edges
   * - power on ``virus_workload`` at SS (estimate)
     - 167.2 mW, 161.6 mW of it in the eight partitions at 20.2 mW each
   * - static IR drop at SS, VDD and VSS
     - 1.89% and 1.85% of 0.63 V against the 1.5% share
   * - cells of the top, synthesized and placed
     - 31,232 and 45,538; 143,832 over both levels
   * - die and utilization
     - 297.4 x 393.4 um, 73.2% with the partitions
   * - signal wire and vias
     - 1.04 m, 700,092 vias, 0 DRC violations

The drop peaks at the row-2 E1 bank in the spine (138.0, 240.6). The spine
carries the beat bus on M5 and the turns into the partitions on M4 and M6,
so the grid has no M5 or M6 strap there; its cells are fed from one M7 pair
and the M1 and M2 rails. The IR maps (``doc/images/failover_top_ir_vdd.png``
and ``failover_top_ir_vss.png``) show the spine and the north block's edge
as the only regions over the share.

Top grid for the IR share
-------------------------

Run T2 missed the top's 1.5% share by two causes that its IR map and
report separate. The spine's cells sat up to 17 um of M1 and M2 rail from
their only M7 pair, 18 um into the spine, and gave the worst point (1.89%).
The partitions' M6 pins came next at 1.74%, and the drop there was mostly
the spread from each bump through M8 and M9, whose straps covered a fifth of
the area for each rail, and the step from M8 down to the partitions' pins
through one M7 strap of each rail every 10.8 um.

The grid variants were judged at placement with OpenROAD's static analysis
of the placed top, the instance powers of run T2 and the bump points, in a
scratch script that the repository does not keep. Routing was judged at
global and detailed route.

.. list-table::
   :header-rows: 1

   * - variant
     - worst drop at placement, VDD and VSS
     - route
   * - grid of run T2
     - 1.76%, 1.59% (partition pins)
     - closed (run T2)
   * - M8 and M9 1.92 um every 3 um, three narrow pairs in the spine
     - 1.28%, 1.22%
     - setup -81 ps at global route, from detours round the spine's stacks
   * - the same, one narrow pair at 9 um
     - 1.28%, 1.22%
     - closed
   * - with a second M7 strap of each rail over every partition
     - 1.18%, 0.74%
     - 267 shorts left at the corner of channel 1 and the spine
   * - the same, the spine's channel corners held to 50% in placement
     - 1.18%, 0.74%
     - closed in the first detailed route call (commit 281265b)

Three changes of the routing followed the grid. The narrow pair stops at
the channels and the pin rows, where the spine's wires turn. The north
block's rows beside the spine's mouth lost their rail stacks, whose pads had
cost the walker's wires one track on nine gcells. The spine's channel
corners are held to half density in global placement, which took the
corner of channel 1 from 360 cells to 220. Hold is now also repaired on the
final global routes, because a scan hop in the north block lost 34 ps of
hold when the first hold buffers moved the clock routes.

Run T3
------

Run T3 (commit 281265b) was made in a clean clone with an empty build
folder, which ``make signoff`` filled from the committed files. Its two
sign-off calls were then made by hand with ``--record``, the partition's
(run W3, SIGNOFF PASS) first. The rebuilt top equals the layout that the
changes were judged on, DEF for DEF::

   signoff 1.6d: failover_top (block, asap7)
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        11 of 11 items passed, 199 s
   PASS  crossings    6 of 6 items passed, 338 s
   PASS  power        4 of 4 items passed, 893 s
   PASS  slack        42 of 42 items passed, 1120 s
   PASS  ir           2 of 2 items passed, 1442 s
   PASS  clocks       16 of 16 items passed, 1625 s
   PASS  routing      6 of 6 items passed, 2369 s
   PASS  mutants      2 of 2 items passed, 2430 s
   PASS  drc          3 of 3 items passed, 3235 s
   PASS  faults       11 of 11 items passed, 712 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS failover_top: 31 passed; not applicable: frozen, antenna, record

.. list-table::
   :header-rows: 1

   * - figure
     - T2
     - T3
   * - setup slack, slow corner; hold slack, fast corner
     - 113.4 ps; 12.8 ps
     - 73.8 ps; 12.9 ps
   * - flat timing over both levels (``scripts/flat_timing.py``), SS setup
       and FF hold
     - 83.0 ps; 4.6 ps
     - 88.3 ps; 9.3 ps on the extraction of run T3, a scan hop inside each partition from
       ``p5_payload[34]`` to ``p4_payload[4]``
   * - clock insertion and skew of the top's registers at SS
     - 437 ps, 43 ps
     - 454 ps, 41 ps
   * - power on ``virus_workload`` at SS (estimate)
     - 167.2 mW
     - 166.9 mW, 161.6 mW of it in the eight partitions
   * - static IR drop at SS, VDD and VSS
     - 1.89% and 1.85%
     - 1.18% at ``u_pipe6``'s pins and 1.18% at
       ``clkbuf_3_0__f_clk_core`` (137.9, 55.6)
   * - block at 1.2 times the virus power (``make block-ir``), VDD and VSS
     - 2.83% and 2.41%
     - 2.13% and 1.41%, against 3%
   * - cells of the top, synthesized and placed
     - 31,232 and 45,538
     - 31,132 and 45,090; 143,732 over both levels
   * - signal wire and vias
     - 1.04 m, 700,092 vias
     - 1.02 m, 694,013 vias, 0 DRC violations

The worst setup path of run T3 runs from the input ``event_mask[52]``, within
its port budget, to ``u_south.held_mask[52]``, 73.8 ps inside the period. The scan flush passes through
all 38 chains of the routed netlist.
