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
