Whole sign-off of the partition
===============================

The whole sign-off of ``failover_pipe`` ran on commit d72b9bf (run W2) with
the routed partition of run L2, whose RTL had not changed since, and
recorded its figures in ``runs/signoff.csv``. Every check passed.

::

   signoff 1.6d: failover_pipe (block, asap7); logs in /var/cache/bungay/build/signoff/failover_pipe
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 8 s
   PASS  grid         7 of 7 items passed, 11 s
   PASS  macros       7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 45 s
   PASS  parasitics   3 of 3 items passed, 55 s
   PASS  electrical   13 of 13 items passed, 57 s
   PASS  slack        36 of 36 items passed, 58 s
   PASS  corners      11 of 11 items passed, 61 s
   PASS  crossings    2 of 2 items passed, 61 s
   PASS  lvs          7 of 7 items passed, 74 s
   PASS  exceptions   3 of 3 items passed, 187 s
   PASS  constrained  19 of 19 items passed, 187 s
   PASS  clocks       10 of 10 items passed, 187 s
   PASS  sdc          20 of 20 items passed, 188 s
   PASS  routing      6 of 6 items passed, 415 s
   PASS  bench        9 of 9 items passed, 499 s
   PASS  rtl          6 of 6 items passed, 530 s
   PASS  coverage     3 of 3 items passed, 532 s
   PASS  gatesim      12 of 12 items passed, 558 s
   PASS  drc          3 of 3 items passed, 582 s
   PASS  power        3 of 3 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 613 s
   PASS  ir           2 of 2 items passed, 643 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS failover_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first whole run (W1, commit 2bae905) failed only its mutants, 20 of 30
over all modules against the bar of 26, and its record, for which no figures
had been written yet. The bench then gained the cases in commit 8fbe3b7, and
the partition's mutants reached 28 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1

   * - figure
     - W2
   * - setup slack, slow corner
     - 97.97 ps
   * - hold slack, fast corner
     - 9.31 ps
   * - clock insertion at SS, TT, FF
     - 188, 138, 111 ps
   * - clock skew
     - 15.2 ps
   * - power on ``virus_workload`` at SS (estimate, SRAMs at 1.5 mW each)
     - 20.2 mW, 17.97 mW of it in the SRAMs
   * - static IR drop at SS, VDD and VSS
     - 0.59% and 0.42% of 0.63 V (share 1.0%)
   * - synthesized cells
     - 14,085
   * - placed cells without fill and taps
     - 16,595
   * - die, core
     - 124.74 x 78.84 um, 9,399 um2 core
   * - utilization
     - 59.1%
   * - wire length
     - 153,005 um
   * - SLVT share (scripts/vt_share.py)
     - 4 of 16,595 cells
   * - DRC violations
     - 0, with 30,374 markers in rules that stock blocks break too

Run W3
------

Run W3 (commit 281265b) was made in a clean clone with an empty build
folder, from the partition that ``make`` rebuilt there. The layout and the
views equal those of run W2, so every figure above stands. The run adds the
faults check, which plants the five review faults of the partition and
catches each, and the rebuilt check of the committed views::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        10 of 10 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  faults       5 of 5 items passed, 436 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS failover_pipe: 30 passed; not applicable: frozen, antenna, levels, record

Mutants are now 30 of 30 and 19 of 20, since the runs ``liveness_reads`` and
``model_table`` catch the two former survivors (*RTL freeze*, section Mutants
left alive).
