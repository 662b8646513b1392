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
as the only regions over the share. The fix is more M7 straps over the spine
with via stacks down to its rails, placed between the beat bus's tracks; it
has not been run.
