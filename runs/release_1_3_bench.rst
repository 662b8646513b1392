Testbench at both clocks
========================

The 1,200 MHz configurations run every bench run, gate-level simulation and
the power workload at 833 ps, since sign-off appends the design
description's period to each run. The crossing's jitter bench and the
four-state reset check take the period as ``+period_ns`` and run at 941 ps
and at 833 ps in CI. No check of the bench was loosened, and the walker run
gained two.

The walker run at 833 ps
------------------------

Before the fix, ``+test=walker +period_ns=0.833`` failed at cycle 39,546::

   walker: 476.4 cycles an entry while promoting; 0 of 12 restores within two entries of the walker
   under events back to back: 0 promotions sent, 0 dropped
   ERROR cycle 39546: no promotion was decided under events back to back

The run aims twelve restores at the eight edges of the lookup frame, next to
the entry that the walker is promoting, and then sends events back to back
while promotions are decided. Each restore waited for the first ``apb_clk``
edge whose update would land on its frame edge. At 833 ps an APB cycle is
12 or 13 core cycles, and 12 is 4 modulo 8, so only two of the eight frame
edges came round, and the pair moved on by one edge about every 2,500
cycles. A print of the waits in a scratch copy of the bench showed waits of
2,300 to 4,800 cycles, during which the walker promoted past entry 383, the
last that the run fills, so the back-to-back phase found nothing left to
promote. The design behaved as at 941 ps: promotion took 24.6 cycles an
entry, the restores updated at the edges aimed at, and all 253,352 lookups
matched the reference model. At exactly 1,000 ps (10 core cycles an APB
cycle) the old aiming would have waited for ever for the odd edges.

The bench now places the ``apb_clk`` rise that starts each aimed restore,
and the calibration restore, at 0.4 of a core period after a core edge that
it chooses, which an asynchronous clock allows. Every restore then starts at
the same phase against ``clk_core``, takes the same number of cycles and
lands on the edge aimed at, at any ratio of the two clocks. Two checks were
added. The run fails when a placed rise comes after another core edge than
the one chosen, and when the restores within two entries of the walker have
not updated at all eight frame edges. No lookup is taken in the maintenance
slot, so an update seen at frame edge 3 may have come at edge 2; such a
sighting is counted at the edge aimed at and does not change the measured
delay. The old aiming reached only six of the eight edges at 941 ps, never
edge 4.

Runs
----

B1 to B3 are ``make -f tools/sim.mk bench`` in Verilator with
``PERIOD_NS`` 0.833, 0.941 and 1.000, on commit 918cccb. Every run ends in
BENCH PASS, and the figures are the same at all three periods (7.000
lookups a cycle, 1.000 cycles a beat, lookup latency 7, event latency 4).

.. list-table::
   :header-rows: 1

   * - run
     - cycles at 833 ps (B1)
     - 941 ps (B2)
     - 1,000 ps (B3)
   * - ``virus_workload``
     - 7,360
     - 6,889
     - 6,553
   * - ``model_table``
     - 118,000
     - 104,588
     - 98,619
   * - ``model_events``
     - 12,607
     - 11,327
     - 10,703
   * - ``core_reset``
     - 14,196
     - 12,755
     - 12,122
   * - ``apb_reset``
     - 11,550
     - 10,332
     - 9,873
   * - ``walker``
     - 18,469
     - 17,301 (18,961 before the fix)
     - 16,591
   * - ``liveness_reads``
     - 340,128
     - 301,720
     - 284,239
   * - ``uncorrectable_status``
     - 15,379
     - 13,732
     - 12,933
   * - all runs, seconds
     - 11.6
     - 11.7
     - 8.9

The walker run also passed alone at 800, 826, 830, 833.3, 835, 840, 850,
900, 930, 950, 1,050, 1,111 and 1,250 ps, each time with 12 of 12 restores
within two entries of the walker and every frame edge met, and in the
simulator at 833 ps. The planted faults ``r2_no_epoch_drop``,
``d6_forward_buffered_promotion`` and ``m1_no_promotion_write_through``
still fail the walker run at 941 and 833 ps in the simulator; D6 is now
caught at cycle 7,211, in the aimed restores, where the old aiming caught
it at cycle 16,797. At how many of the eight offsets it is caught now was
not measured.

Sign-off's ``--only bench`` of each configuration, one at a time with
``-j 4`` on commit 4a5b956, whose testbench is that of 918cccb:

.. list-table::
   :header-rows: 1

   * - configuration
     - result
     - RTL simulation
   * - ``failover_top_1200``
     - PASS, 12 of 12
     - 10.4 s
   * - ``failover_pipe_1200``
     - PASS, 11 of 11
     - 9.5 s
   * - ``failover_top``
     - PASS, 12 of 12
     - 9.2 s
   * - ``failover_pipe``
     - PASS, 11 of 11
     - 8.5 s

Sign-off reports ``apb_clk`` at 10.0 and 10.01 ns, as the placed rises
stretch a few APB cycles of the walker run, within its 1% tolerance. The
1,200 MHz top's simulation time, 10.4 s, lies just over the design
description's 10 s, and far inside the 40 s that sign-off allows.

The crossing and reset benches
------------------------------

``tb/crossing_tb.sv`` and ``tb/reset_x_tb.sv`` read ``+period_ns``
(default 0.941) and split it into high and low phases as
``tb/failover_tb.sv`` does (0.471 and 0.470 ns at 941 ps, where the crossing
bench had 0.470 and 0.471 and the reset check 0.4705 each). The crossing
bench draws the core clock's phase over one period and aims its core
resets 6.7 to 8.2 core cycles ahead of an APB edge, where it had 2.3 to
3.7 ns. Its synchronizer models take a change that arrives within a window
before an edge at that edge or the next. The window was 1.8 ns, just under
two periods at 941 ps. At 833 ps it is more than two periods, and 5 of 50
seeds then failed because changes launched two cycles apart were taken in
reverse order (seed 96: the core half's hold and the response toggle,
cleared 1.666 ns apart), which the one-period bound on the crossing paths
rules out. The window is therefore 1.8 ns scaled with the period, 1.59 ns
at 833 ps, and stays 1.8 ns at 941 ps. The failures at 833 ps stopped with
a window between 1.67 and 1.75 ns.

The crossing runs are on commit 8393a51, the reset check's on 4a5b956,
whose reset bench is the same:

.. list-table::
   :header-rows: 1

   * - target
     - 941 ps
     - 833 ps
   * - ``crossing-jitter``, simulator
     - 0 of 50 seeds failed
     - 0 of 50 seeds failed
   * - ``crossing-jitter-verilator``
     - 0 of 50 seeds failed
     - 0 of 50 seeds failed
   * - ``reset-x-check``
     - pass
     - pass
   * - ``reset-x-self-test``
     - the missing ``apb_pready`` reset is caught
     - the missing ``apb_pready`` reset is caught

The fault ``c3_hidden_answer_dropped`` still fails ``crossing-jitter``
with "replayed on the register bus" on 15 of 50 seeds at 941 ps and 14 at
833 ps in the simulator, on commit 8393a51. ``scripts/reset_x_check --period-ns`` fails when
the bench reports another period than it was given.

Left out and weak
-----------------

Gate-level simulation, coverage and mutants at 833 ps were not run; they
come with the first whole runs of the 1,200 MHz configurations. The
walker faults were run in the simulator, not in Verilator. The crossing
bench's reset aiming assumes a core period of at most about 1.2 ns.
