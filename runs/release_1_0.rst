Release 1.0
===========

Release 1.0 is commit 1376f15. Its design, constraints and layout scripts
are those of commit 281265b, on which both levels passed their whole
sign-off; the commits between add the testbench comment, the review's
fault patches, the records and the documents. Both levels were built in a
clean clone with an empty build folder by ``make signoff``, which rebuilt
the partition and the top from the committed files. The rebuilt partition's
views equal the committed ones, and the rebuilt top equals, DEF for DEF,
the layout on which the top's last changes were judged.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - options
     - verdict
   * - W3
     - ``failover_pipe``
     - 281265b
     - ``--record``
     - SIGNOFF PASS, 30 passed
   * - T3
     - ``failover_top``
     - 281265b
     - ``--record``
     - SIGNOFF PASS, 31 passed
   * - R1
     - ``failover_pipe``
     - 1376f15
     - ``--release``
     - SIGNOFF PASS, 31 passed
   * - R2
     - ``failover_top``
     - 1376f15
     - ``--release``
     - SIGNOFF PASS, 32 passed

A release run applies the release bars: an item on the pending list fails,
and the figures are compared with the record of W3 and T3. The pending list
is empty. ``make signoff SIGNOFF_FLAGS="--release --record"`` was refused by
the sign-off command, which writes the record only in a run of its own, so
the two whole runs were made with ``--record`` and the release runs after
them.

Release run R1 of the partition::

   signoff 1.6d: failover_pipe (block, asap7)
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  faults       5 of 5 items passed, 436 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS failover_pipe: 31 passed; not applicable: frozen, antenna, levels

Release run R2 of the top::

   signoff 1.6d: failover_top (block, asap7)
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1838 s
   PASS  drc          3 of 3 items passed, 3438 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       12 of 12 items passed, 672 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS failover_top: 32 passed; not applicable: frozen, antenna

The runs W3 and T3 are recorded in *Whole sign-off of the partition* and
*Whole sign-off of the top*.

Own checks
----------

The project's own checks ran on the same layouts, in the same clone.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing over both levels, on the extractions of W3 and T3
     - SS setup +88.3 ps, FF hold +9.3 ps (a scan hop inside each
       partition, ``p5_payload[34]`` to ``p4_payload[4]``); self-test fails
       a damaged copy
   * - clock report
     - top registers 454 ps mean insertion at SS with 41 ps skew; the
       partitions' edge registers up to 28.6 ps before the top's across
       their edges, against 30 ps in the port budgets
   * - scan flush
     - PASS, all 38 chains (32 of 980 or 981, 5 of 1,663 or 1,664, 1 of
       97); the partition's 4 chains PASS
   * - floorplan and scan check
     - PASS at both levels
   * - SLVT share
     - 0.0% partition, 2.6% top, limit 28%
   * - four-state reset check
     - PASS
   * - equivalence of the partition's placed netlist (eqcheck)
     - equivalent, exit 0
   * - block IR drop at 1.2 times the virus power (``make block-ir``)
     - VDD 2.13% at ``u_pipe6/clkbuf_0_clk_core``, VSS 1.41% at
       ``clkbuf_3_0__f_clk_core``, limit 3%; SRAM currents are estimates
   * - crossing jitter bench (``make -f tools/sim.mk crossing-jitter``)
     - 50 of 50 seeds in both simulators

Every check above also passed its self-test on a damaged input in the same
run.

Hand-off
--------

``make handoff`` wrote 81 files, 727 MB, under ``build/handoff/`` of the
clean clone, from the layouts and the reports of W3 and T3.
``build/handoff/MANIFEST.txt`` gives the size and SHA-256 of each, and its
check found that both runs read exactly the layouts and constraints handed
off. It notes that ``tb/failover_tb.sv`` changed after the runs, by a comment
(commit f26e580).

.. list-table::
   :header-rows: 1

   * - view
     - ``failover_pipe`` (bytes)
     - ``failover_top`` (bytes)
   * - GDS
     - 32,026,814
     - 205,817,668
   * - DEF
     - 25,742,498
     - 166,954,350
   * - LEF abstract (committed in ``views/``)
     - 79,651
     - 416,174
   * - netlist, and with physical cells
     - 3,051,311 and 4,102,833
     - 8,065,072 and 49,238,356
   * - SPEF, one for every corner since one set of RC rules serves them
     - 15,259,067
     - 59,220,138
   * - Liberty, slow, typical and fast (the partition's committed)
     - 1,233,261, 1,244,408 and 1,258,217
     - 2,562,770, 2,520,616 and 2,485,066
   * - scan chains and scan order
     - 240 and 218,801
     - 2,123 and 2,443,363
   * - pin map, bump map
     - 33,199
     - 364,893 and 2,039

Each level also has the SDC of each mode and corner and the power, IR and
timing reports of its sign-off run, and ``block_ir/`` holds the block's IR
report and maps.

What is open
------------

Nothing is on the pending list. The weaknesses that stand are listed in
the README and in *Failover engine hand-off*, section Known weaknesses and
open items: the SRAM power estimate, the SRAM's typical timing view, the
mean drop at the partitions' pins in the block IR analysis, the thin hold
margin, the north block's height against the plan, four mutants argued
unobservable, and the DRC sample of 36 windows a draw.
