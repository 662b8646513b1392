=============================
Failover engine design review
=============================

The plan was reviewed before any design work by reviewers who had not written
it. They worked concrete cases through it and recomputed its budgets, and
reported only faults they could show with a failing case. The detailed
design that followed (the reset scheme, the crossing, the walker's choice of
a good copy, the maintenance buffer and the power analysis) was reviewed in
the same way, and the maintenance ordering was then model-checked. Every
fault below has its fix in the design, and no requirement was eased. The
design and the fixes are described in *Failover engine specification* and
*Failover engine interface*, and the models in *Failover engine protocol
models*.

Each case is covered by a testbench run (``+test=NAME``, run by
``make bench``), a check script, the models (``make model``) or a layout or
sign-off run. The testbench has the runs ``virus_workload``, ``model_table``,
``model_events``, ``core_reset``, ``apb_reset``, ``walker``,
``liveness_reads``, from release 1.3 ``uncorrectable_status``, and from
release 1.4 ``ready_gate`` and ``one_edge_reset``, and every run checks each
result of every pipe. A case that nothing covers yet says
so.

A case that a testbench run can show also has a deliberate bug, the patch
``tests/faults/NAME.patch`` named in the column *fault*, which brings the
fault back into the RTL. The sign-off configuration of the level whose RTL
the patch changes lists it with the run that must fail, and the sign-off
check ``faults`` plants each patch in a copy of the project. Where no
simulation of the RTL can show a case, the column names the model or the run
that does.


Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 17 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - fault
   * - R1
     - The clock gates of ``live`` and ``shadow`` opened only on a commit or
       on their beat, so during reset the liveness flip-flops in the pipes and
       the master never took their reset value. They would be unknown in
       simulation and random, and different in each pipe, in silicon. A
       framing abort after beat 0 reloaded only the aborting beat's segment,
       so the aborted clear of segment 0 reached ``live`` at the next commit.
     - serious
     - The ``live`` gates also open on reset. Each ``shadow`` gate opens on
       its beat, a commit, an abort or reset, and an abort reloads every
       segment.
     - ``scripts/reset_x_check`` (four-state simulation, no unknown control
       output after reset), ``+test=model_events`` (framing errors after a
       partial clear and with a missing last beat), ``+test=core_reset``
       (``MASTER_LIVE`` and results after reset), ``make model``
       (``ABORT_ONE_SEGMENT``)
     - ``r1_pipe_liveness_reset`` and ``r1_pipe_abort_segments`` (partition),
       ``r1_master_liveness_reset`` and ``r1_master_abort_segments`` (top)
   * - R2
     - A promotion decided at epoch *e* waited in the pipe buffer while a
       restore committed (epoch *e* + 1). Lookups that matched the buffer at
       P3 returned the promoted backup although the restored primary was
       live, and flipped back when the stale write was dropped at its slot.
     - serious
     - A pipe drops a promotion whose epoch differs on arrival, or that
       arrives at a commit edge, and drops a buffered one at the edge a
       commit reaches it. The P3 match was changed later (D6, M1).
     - ``+test=walker`` (restores landing at every edge of the frame beside
       the entry being promoted), ``make model`` (``NO_EPOCH_CHECK``,
       ``NO_ARRIVAL_COMMIT_CHECK``)
     - ``r2_no_epoch_drop`` (partition)
   * - R3
     - The SRAM macro has all its signal pins on one edge and blocks M1 to
       M4. Four macros in a row in one orientation put one macro's pins on
       the partition boundary and the other three against a neighbour's
       blocked back.
     - serious
     - The macros stand in one row along a long edge in face-to-face pairs
       (MY and R0) with a pin channel in each pair, back to back between
       pairs.
     - ``scripts/check_floorplan.py pipe`` (``make check-floorplan-pipe``,
       in CI), the routed run of the partition at commit cc2effc
     - None, the floorplan check and the routed run
   * - R4
     - A reset of one domain cleared its own toggles of the crossing while
       the other side kept its own. The core then replayed the last request
       (a second fill, for instance), or the next access completed at once
       with stale data.
     - serious
     - Either domain's reset resets both halves of the crossing, synchronized
       into each domain. An access while either side is in reset completes
       with ``apb_pslverr``. The handshake was made four-phase later (D3).
     - ``+test=core_reset``, ``+test=apb_reset`` (each reset alone in mid
       traffic and in mid access, with an access in the first cycle after it
       ends, retried until the crossing answers). ``+test=core_reset`` also
       resets the core alone after an odd number of accesses that ends with
       a table write command, then looks up the entry that a replayed command
       would overwrite.
     - ``r4_crossing_own_reset`` and ``r4_core_half_replay`` (top)
   * - R5
     - The ready outputs came from registers. At the edge where an
       asynchronous reset took hold, eight lookups and one beat were accepted
       and then lost.
     - minor
     - The asynchronously asserted reset gates ``lookup_ready`` and
       ``event_ready`` directly.
     - ``+test=core_reset`` (reset asserted just before an edge in mid
       traffic, no transfer may complete while the core is in reset)
     - ``r5_registered_ready`` (top)
   * - R6
     - The outline as planned summed to about 298 x 360 um (1.21:1), and
       padding it to 1.3:1 would have made a plain band wider than 12 um.
     - minor
     - A north block about 25 um tall holds the walker, the master liveness,
       the registers and the core half of the crossing. The top is
       297.4 x 393.4 um (1.323:1, north block raised to about 30 um, run T2) with channels of 11.98 um.
     - Placement run P3 (commit cc2effc). ``scripts/check_floorplan.py top``
       checks the aspect ratio and channel widths, but has no make target and
       was not run on P3.
     - None, the placement run and the floorplan check
   * - R7
     - The throughput target equals the design's ceiling of 7.0 lookups a
       cycle, so a window that is not made of whole eight-cycle frames
       measures 6.999 on a correct design.
     - minor
     - Rates are counted over whole frames aligned to the slot, from the
       first accepted lookup.
     - ``+test=virus_workload`` and the top's throughput goal
     - None, the case is in the testbench's own measurement
   * - R8
     - A spare stage added to some channel crossings only (those of the east
       column are longer) moved the slot of those pipes. A commit could then
       fall between the west and east landings of one promotion, and the
       replicas diverged.
     - minor
     - Every path from the top to a pipe has the same register depth for all
       eight pipes.
     - Every run (each pipe's results checked), ``+test=core_reset`` (each
       write seen by the same lookup in every pipe)
     - ``r8_east_spare_stage`` (top)
   * - R9
     - The error-injection register applied to whichever write came next,
       which could be a promotion of another entry, and to all replicas, so
       a single bad replica could not be made.
     - minor
     - Injection applies only to the next APB table write, in the pipes that
       a mask selects.
     - ``+test=model_table`` (single error in every pipe, a check bit, a
       double error in one pipe, one replica that differs, each repaired by
       the walker, and a double error for each syndrome of two bit errors)
     - ``r9_inject_every_write`` (top)
   * - R10
     - The top's port registers could leave reset before the pipes, whose
       reset passed more stages, so a lookup accepted in the first cycle
       after reset was lost.
     - minor
     - The top's port registers and the pipes leave reset in the same cycle.
     - ``+test=core_reset`` (lookups offered in every cycle through each
       release)
     - ``r10_pipe_reset_later`` (top), two stages, because with one the first
       lookup accepted still reaches P1 after the pipe has left reset

The plan's review also noted points without a fault shown. Under back-to-back
events every promotion is dropped until the events pause, which is accepted
because each lookup checks both of its paths, and ``+test=walker`` shows it.
A restore waits for the first gap between events and is posted, so the APB
does not stall on it. The partition's 1.0% IR share was suspected and has
since been met with 0.60% on VDD in the partition's sign-off run at commit
cc2effc (typical corner, estimate). The wire load of the spine and the hold
buffers on the SRAM inputs are checked by the first sign-off run of both
levels together, which has not been made yet.


Review of the detailed design
=============================

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 17 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - fault
   * - D1
     - A restore waiting for a gap between events was applied after a newer
       link-down event of its segment, and marked a dead path live.
     - serious
     - Every fault-monitor beat of the segment accepted while the restore is
       pending removes its bits from the restore mask, even a beat whose
       event later fails framing. The sticky status bit ``restore_trimmed``
       shows that bits were removed.
     - ``+test=model_events`` (restore waiting for a gap and trimmed by a
       newer link-down), ``make model`` (``NO_TRIM``). A trim by a beat of an
       aborted event is checked by the message model only.
     - ``d1_no_restore_trim`` (top)
   * - D2
     - Synchronous-reset registers that sampled the asynchronously asserted
       reset could enter reset in different cycles in different partition
       rows, so a buffered maintenance write landed in some replicas only.
     - serious
     - The asynchronously asserted reset gates the ready outputs and nothing
       else. The distributed reset comes from a two-stage synchronizer that
       is synchronous for assertion and release alike.
     - ``+test=core_reset`` (reset asserted during table writes and fills
       under lookups), the crossing check of the sign-off runs
     - None. Without wire delays every row enters reset at the same edge,
       so no simulation of the RTL shows the case.
   * - D3
     - A core reset shorter than the APB half's synchronizer could see was
       missed there, and the APB half replayed an old request after it.
     - serious
     - A four-phase reset handshake holds each half of the crossing until the
       other half has confirmed the reset.
     - ``+test=core_reset`` (a core reset shorter than one ``apb_clk`` cycle
       during a fill and an APB write), ``+test=apb_reset`` (a short APB
       reset during a write), ``make crossing-jitter`` (see below)
     - ``d3_two_phase_reset_request`` (top)
   * - D4
     - The top's IR analysis had no stated load for the eight partitions,
       so it could pass on the top's own current alone.
     - serious
     - The top's analysis loads each partition at the partition's virus
       power, SRAMs included, and the specification's power section and the
       integration notes state it.
     - The top's power and IR checks of runs T2 and T3, which count each
       partition at the 20.2 mW of its own run (161.6 mW of the top's
       166.9 mW in run T3)
     - None, the top's IR run
   * - D5
     - The walker had no rule for choosing the good copy when error-free
       replicas differed, so a repair could spread a wrong value.
     - serious
     - The good copy is the value of most readable replicas, a tie goes to
       the lowest-numbered pipe's value, and nothing is written when no
       replica is readable.
     - ``+test=model_table`` (one replica against seven, four against four,
       no readable replica, three unreadable)
     - ``d5_first_readable_copy`` (top)
   * - D6
     - A lookup took a buffered promotion at P3, and a commit that cancelled
       the promotion reached the pipe before the lookup's liveness read. The
       lookup combined the promoted entry with the new liveness and returned
       the old backup although the restored primary was live.
     - serious
     - A buffered promotion is not matched at P3 before the edge that writes
       it (M1 gives the rule as built). APB, fill and repair writes are
       matched while buffered.
     - ``+test=walker`` (the entry looked up in every cycle while restores
       update the liveness at eight edges in and around a promotion's wait),
       ``make model`` (``FORWARD_PROMOTIONS``)
     - ``d6_forward_buffered_promotion`` (partition)


Model checking
==============

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 17 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - fault
   * - M1
     - Found by the pipeline model with promotions never matched at P3. The
       lookup whose P3 edge is the slot edge read the SRAM before the
       promotion was written and kept the old entry. A restore of the dead
       primary updated ``live`` one edge later, so that lookup returned the
       primary between results that returned the backup.
     - serious
     - The P3 match takes a buffered promotion exactly at the edge at which
       it is written, and at no earlier edge. Writes that are not promotions
       are matched while buffered.
     - ``make model`` (``NO_WRITE_THROUGH``), ``+test=walker`` (restores
       updating the pipes at each of the eight edges of the frame beside the
       entry being promoted)
     - ``m1_no_promotion_write_through`` (partition)

The models found further rules, given in *Failover engine protocol models*.
Two of their cases are checked by the models alone. An APB table write to the
entry that a sweep is reading (``APB_DIRECT``) is run by no testbench run, and
neither is a trim of a waiting restore by a beat of an event that later fails
framing.



Review of the first top sign-off
================================

The first whole sign-off of the top (run T2) and the mutant draws left three
findings. Each is fixed at its cause, and the runs named give the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 17 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - fault
   * - C1
     - The top's static drop was 1.89% on VDD and 1.85% on VSS against its
       1.5% share (run T2). The spine's cells were fed by one M7 pair 18 um
       into the spine and by 16 um of M1 and M2 rail, and the partitions'
       M6 pins, at 1.74%, were fed by M8 and M9 straps that covered a fifth
       of the area for each rail and by one M7 strap of each rail every
       10.8 um.
     - serious
     - M8 and M9 straps 1.92 um wide every 3 um, twice the conducting width,
       a second M7 strap of each rail every 10.8 um over the partitions, and
       a narrow pair 9 um into the spine with stacks to its rails. The
       north block's rows beside the spine's mouth lost their stacks, which
       had taken the horizontal tracks of the walker's wires.
     - run T3 (IR check), ``make block-ir``
     - None, a layout run
   * - C2
     - Two mutants survived every draw: one input of a first-level liveness
       read stuck or inverted (both levels), and one comparator of the
       SEC-DED decoder (partition).
     - minor
     - The run ``liveness_reads`` looks up every path ID as a primary and
       as a backup, each live and dead, in every pipe. ``model_table``
       injects a double error for each of the 126 syndromes that two bit
       errors give, in every pipe.
     - mutant check, 30 of 30 at both levels (*RTL freeze*, section Mutants
       left alive)
     - None, the mutant check
   * - C3
     - The core-reset side of the crossing's reset handshake rested on two
       synchronizers settling on different edges, which no run showed. The
       jitter bench built for it found an APB reset pulse between two
       ``apb_clk`` edges replaying a write.
     - serious
     - The APB slave holds an answer that the reset gate hides until the
       gate opens (commit 04bf14e).
     - ``make crossing-jitter`` and ``make crossing-jitter-verilator``, 50
       of 50 seeds each (section Crossing under synchronizer jitter)
     - ``c3_hidden_answer_dropped`` (top, through ``make crossing-jitter``)


Crossing under synchronizer jitter
==================================

The order argument of the reset handshake (*Failover engine specification*,
section Reset handshake) depends on the edge at which each synchronizer
settles, which an RTL simulation fixes. The bench ``tb/crossing_tb.sv``
checks it by simulation. It instantiates ``failover_top`` with bench models
of ``sync_2ff`` and ``reset_sync`` in place of the design's, compiled with the
define ``SYNC_JITTER``. A change that reaches a synchronizer less than 1.8 ns
at 941 ps before an edge, 1.913 ``clk_core`` periods at any clock (1.59 ns at
833 ps), is taken at that edge or at the next one, drawn afresh for
each change of each synchronizer, and the release of ``reset_sync`` is
treated the same way. The crossing's paths may take up to one ``clk_core``
period, so this window lets changes launched one ``clk_core`` cycle apart
settle in either order and keeps changes launched two cycles apart in order.
Every change toward ``clk_core`` can settle late, and a change toward
``apb_clk`` can when it arrives within the window.

``make crossing-jitter`` runs 50 seeds of 4,000 ``apb_clk`` cycles with the
clocks at random phases at each of the two ``clk_core`` periods, 941 ps and
833 ps, and ``make crossing-jitter-verilator`` runs the same seeds in two
states. With a window of 1.8 ns at 833 ps, more than two periods, 5 of 50
seeds let changes launched two cycles apart swap, which the one-period
bound on the crossing paths rules out, so the window follows the period. An APB master keeps up back-to-back reads and writes of
scratch registers in both register blocks and reads of an unmapped address,
and each access carries its own word in ``apb_pwdata``. Core resets of 50 ps
to 600 ns and APB resets of 0.5 ns to 600 ns are asserted alone, overlapping
and during the handshake of the reset before, at random picosecond phases.
Most core resets are timed so that the hold reaches the APB half just before
the edge at which an access starts. Every run checks the rules below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - rule
   * - no replay
     - Each request reaches the register bus at most once, with its own
       address and direction, before its access is answered and before the
       next access begins.
   * - no stale answer
     - An access answered without an error was carried out and answered by
       the core exactly once, and a read returns the register's value at
       that time. A write, a refused access and an error answer have
       ``apb_prdata`` = 0.
   * - refusal during a core reset
     - From the fifth ``apb_clk`` edge after ``rst_core_n`` falls until the
       core half has left reset, every access is answered with
       ``apb_pslverr`` = 1, and an access that starts in that time is
       answered after one wait cycle without effect.
   * - no lost access
     - Every access is answered within 64 cycles. From 16 cycles after the
       last release on, every register access is answered without an error
       within 8 wait cycles.
   * - APB reset
     - ``apb_pready`` stays 0 while ``apb_rst_n`` is low.

The runs below were made on the frozen RTL and on scratch copies of it. The
broken copy clears the crossing's toggle one cycle after the hold instead of
two, which a run without jitter does not notice.

.. list-table::
   :header-rows: 1

   * - RTL and stimulus
     - seeds
     - failed
     - time
   * - frozen, all resets
     - 50
     - 14 (two states: 22)
     - 16 s (two states: 7 s)
   * - frozen, APB pulses of 21 ns or more
     - 250
     - 0
     - 16 s for 50
   * - frozen, APB pulses of 21 ns or more, window of a whole ``apb_clk``
       cycle
     - 50
     - 16
     - 16 s
   * - broken handshake, APB pulses of 21 ns or more
     - 50
     - 20
     - 17 s
   * - broken handshake, the same without jitter
     - 50
     - 0
     - 15 s

The failures on the frozen RTL are one fault. An APB reset pulse that falls
between two ``apb_clk`` edges closes the ``apb_pready`` gate but never reaches
the APB half's synchronized reset. An answer given during the pulse was
hidden from the master while the slave took the access as finished, and the
slave then started the same access again, so a write was carried out twice.
*Failover engine interface*, section Resets, lets a short pulse leave the
domain running but never reset part of it. Since commit 04bf14e the slave
holds an answer that the gate hides until the gate opens, and both simulators
pass all 50 seeds with every kind of reset at both periods. CI runs both.

Some of the argument still rests on reasoning. The window holds only while
the routed crossing paths meet their one-period maximum delay. With a window
of a whole ``apb_clk`` cycle, the hold and the cleared response toggle settle
in the wrong order and an access is answered by the clear. A synchronizer
that stays metastable past its second stage is not modelled, nor are the held
address and data buses, which are taken as settled when their toggle is
seen. Scan mode is not run, and lookups and events are idle. When the master
sees an APB pulse that the slave's synchronizer misses, the two ends of the
bus disagree about the reset, which only the minimum pulse length of
*Failover engine interface*, section Resets, avoids, so the answer after such
a pulse is not judged.


Review of release 1.0 and of the spare-cell plan
================================================

Release 1.1 adds spare cells to both levels. The plan for it was reviewed
before it was issued, and its faults S1 to S5 were fixed in the plan. Two
findings on release 1.0 itself (F1 and F2) came with it. The runs named are
those of release 1.1 (*Release 1.1*).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 17 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - fault
   * - S1
     - A spare flip-flop with tied clock and scan pins, on no chain, fails
       the floorplan and scan check ("outside exactly one chain"), stops the
       scan flush ("on no chain") and the clock report ("registers get no
       clock"). Inserted before stitching, it would stop the stitcher.
     - serious
     - The spares are placed by the stage ``spares`` after stitching. The
       four checks take out the spare flip-flops by the spare list alone,
       by name, and fail on a missing or empty list.
     - the own checks on the routed layouts of W5 and T4; their self-tests
       still fail on an ordinary register off its chain or without its
       clock, and on a spare flip-flop that the list leaves out
     - None, the own checks
   * - S2
     - The kit has no multiplexer cell, so a cluster that must hold one
       lacks a type everywhere and the spare report can never pass.
     - serious
     - An ``AO22x1`` with an ``INVx1`` on its select stands in for the
       multiplexer.
     - the spare report's type list, both levels
     - None, the spare report
   * - S3
     - Don't-touch on a spare flip-flop stops the clock tree builder.
     - serious
     - Don't-touch is set on the spare gates, their tie cells and tie nets
       only. The spare flip-flops stay free, and the spare report shows
       them unchanged in the routed layout.
     - the clock tree stage of both levels, run with the spares in; the
       spare report on the final DEFs
     - None, a layout run
   * - S4
     - A metal-only fix can add no cell, yet the top's inputs need 60 to
       80 ps and the SRAM inputs about 50 ps of hold delay, and a used spare
       flip-flop joins a scan hop with +9.3 ps of hold at FF. Cells of x1
       and x2 drive leave a cluster no delay cell.
     - serious
     - Two ``HB4xp67`` hold-delay cells in every cluster.
     - the spare report's type list, both levels
     - None, the spare report
   * - S5
     - "Pending stays empty, or each row gives its reason" would let the
       spares' check failures become pending rows, which would also drop
       the partitions' edge clock-offset check, and contradicts a release
       run that allows nothing open.
     - serious
     - The pending list stays empty for release 1.1, as for release 1.0.
     - release runs R3 and R4
     - None, the release runs
   * - F1
     - ``scripts/flat_timing.py`` chose sign-off's extraction over the
       flow's by file date. On a tree whose top was laid out again it fell
       back to the flow's, and the released figures had to be taken by
       hand.
     - minor
     - The sign-off run's extraction is used only where the run read the
       flow's final DEF, compared by SHA-256. The script says which
       extraction it used for each level and why, and
       ``--extraction signoff`` fails on a run that read another layout.
     - ``make checks FLAT_EXTRACTION=signoff`` on W5 and T4; its self-test
       fails on a copy of the layout that differs by one byte
     - None, the own checks
   * - F2
     - The grid variants in the top's sign-off record were judged with a
       placement-stage IR estimate from a script that the repository did
       not keep, so that table cannot be made again.
     - minor
     - The estimate is the make target ``ir-estimate-top``
       (``flow/top/ir_estimate.tcl`` and ``scripts/ir_estimate.py``), run
       on the placement with spares. It also gives the drop at every spare
       cluster.
     - ``make ir-estimate-top`` on the release 1.1 placement, beside T4's
       figures (*Release 1.1*, section IR estimate)
     - None, a layout run


Review of the ECO plan for release 1.2
======================================

Release 1.2 adds ``STATUS.uncorrectable_seen`` to the top by a metal-only
ECO on release 1.1's routed top, made from its spare cells (*Failover engine
hand-off*, section Metal-only ECO). Its plan was reviewed before it was
issued, against the released RTL, flow, own checks and run records and
against the sign-off command's notes on ``[frozen]``, ``equiv``, ECOs and
release runs. Its faults E1 to E5 were fixed in the plan. The runs named are
those of release 1.2 (*Release 1.2*).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 17 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - fault
   * - E1
     - The plan removed the wires of every net that the ECO touched and
       routed them again. That takes away the joined clock leaf's shapes on
       M7, since the top routes its clock on M4 to M7. On a routed database
       the router also moves the wires of neighbouring nets and clock
       trunks, whatever their wire type. A ``[frozen]`` table that held M7
       and V6 would therefore fail.
     - serious
     - Nets that the ECO does not rewire keep their wiring. The rewired nets
       are routed in a scratch session from the DEF in which every other
       net is held as special wires, and only their wiring is spliced back.
       The clock leaf keeps its wiring and gains a branch. ``[frozen]``
       holds M8, M9, V7 and V8, the power grid, with M1 to M6 as the aim,
       and the record gives the layers changed and ``nets_rerouted`` beside
       the number of nets rewired. In the end nets with wires above M6 keep
       them too, so ``[frozen]`` also holds M7 and V6.
     - ``[frozen]`` of T5: M7 to M9 and V6 to V8 unchanged, 45 nets
       rerouted of 45 rewired; the change list gives M1 to M6 and V1 to V5
     - None, a layout run
   * - E2
     - A new sink on a leaf, or a leaf routed again, moves the clock arrival
       at every register on it. Hold at FF stood at +6.1 ps in the top's
       sign-off (T4) and +5.8 ps flat (T4 with W5), and the plan mended hold
       only on the new paths.
     - serious
     - Every register on the joined leaf, and the new register's scan hops,
       are timed at SS and FF. Hold is mended on new and existing paths
       alike, only with spare ``HB4xp67`` cells, and some of them stay free
       for existing endpoints.
     - hold of the joined leaf's registers at FF in the ECO's final stage
       (worst +17.2 ps, 1.3 ps below release 1.1's; no repair needed, all
       108 HB4 cells free), and the top's hold in T5
     - None, a layout run
   * - E3
     - The plan let the item on the reused masks stay pending and still
       asked for SIGNOFF PASS and passing release runs. With an item pending
       sign-off ends in SIGNOFF OPEN, and a release run fails.
     - serious
     - Release 1.2 is declared only when every hard target is met and the
       pending list is empty. Otherwise it is not declared, and the README
       says so.
     - release runs R5 and R6, with the pending list empty
     - None, the release runs
   * - E4
     - The patch, about 25 gates, takes whole types out of three or more
       north-block clusters. The spare report then fails its count per
       cluster and the 20 um rule, and the scan flush and flat timing fail
       on a spare flip-flop that is in use but still in release 1.1's spare
       list.
     - serious
     - The ECO writes a list of unused spares and one of used spares, and
       every own check reads them for the ECO'd top. The spare report gives
       the coverage that remains as figures, and fails only on a used spare
       that the list does not name, a changed unused spare or tie, or a
       floating input.
     - the own checks on the ECO'd top of T5 (spare report, scan flush,
       flat timing, clock report, floorplan and scan check), each also
       failing on release 1.1's spare list
     - None, the own checks
   * - E5
     - ``STATUS[5]`` is read through ``register_word[5]``, whose input cone
       is a 15-way read multiplexer, so copying the changed registers' whole
       cones would build that multiplexer again from spares. The north block
       has no ``STATUS`` write decode to take the clear from.
     - serious
     - The patch is built at the difference points. One gate ORs the new
       read term into the existing D input of ``register_word[5]``, one
       ``STATUS`` decode from the registered bus address serves the read
       and the clear, and the gates are counted by type and cluster before
       any routing.
     - the gate table of the ECO's plan (17 gates and one register, from the
       read multiplexer's ``STATUS`` decode), and ``equiv`` against the
       resynthesized netlist in T5
     - None, the equivalence check

The review also raised smaller points, which the plan took in. A pulse wins
over a clear of ``uncorrectable_seen`` in the same cycle, which the APB ports
cannot show, so a unit test of the status registers (``make
eco-status-unit``) holds the rule, and the ECO configuration's deliberate bug
``clear_wins``, which lets the clear win, must fail it. CI runs the ECO
configuration's lock, design, bench, mutants and coverage checks, but not
gatesim, which needs the layout. The base DEF is compared by its whole
SHA-256 digest, not by the 16 digits that the flat timing script prints. The
ECO'd top's LEF is written again. Its supply pins come first, so it is
committed as a view of its own and held by ``[[rebuilt]]``.

From release 1.3 the bit is in the RTL (*Failover engine hand-off*, section
Metal-only ECO). The unit test of the status registers is
``make status-unit``. The top's configuration plants ``e1_clear_wins``,
which the unit test must catch, and ``e2_set_from_pipe0``, a set from pipe
0's pulse alone, which the run ``uncorrectable_status`` must catch.


Review of the speed-grade plan for release 1.3
==============================================

Release 1.3 adds a 1,200 MHz grade, ``clk_core`` at 833 ps, beside the
941 ps grade, with one layout of each level signed off in both grades
(configurations ``failover_pipe_1200`` and ``failover_top_1200``), and takes
release 1.2's ``STATUS.uncorrectable_seen`` into the RTL. Its plan was
reviewed before it was issued, against the released constraints, floorplan
scripts, configurations, testbench and run records, and against the
sign-off command's notes. Its faults G1 to G4 were fixed in the plan, and
the fixes of G1 to G3 are applied in the sources. The last column names
the run or check that shows each case, from the release runs Z7 to Z10
and the own checks of run B1 on commit d2ae0ed (*Release 1.3*, section
Sign-off).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 17 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - fault
   * - G1
     - The top's ``levels`` check and its partition power take the newest
       whole run of any configuration on the same partition GDS whose top is
       ``failover_pipe``. With two partition configurations,
       ``failover_top_1200`` can pass on the 941 ps run and load each
       partition with 20.2 mW (W5) in place of about 22.8 mW, so that the
       top's drop reads about 1.18% where it should read about 1.33% (the
       review's estimates). A newer open run at 833 ps fails the 941 ps
       top's release run, and the recorded power follows the order of the
       runs.
     - serious
     - Each top configuration names its own grade's partition run with the
       macro's ``report`` key. The configurations already do so
       (``build/signoff/failover_pipe/report.json`` in ``failover_top``,
       ``build/signoff/failover_pipe_1200/report.json`` in
       ``failover_top_1200``). Flat timing, block IR and the edge offset of
       each grade read that grade's two runs (``make own-checks-941`` and
       ``own-checks-1200``).
     - the ``levels`` item and the partition power of the release runs of
       both top configurations, ``failover_top_1200`` (Z10) on the 833 ps
       partition run Z8 (22.72 mW a partition) and ``failover_top`` (Z9) on
       the 941 ps run Z7 (20.20 mW), and the block IR of each grade, which
       refuses a run that timed ``clk_core`` at another period (its
       self-test plants one)
     - None, the configurations
   * - G2
     - The partition's floorplan derives its core from the synthesized cell
       area at 56%, and the top's die from the partition's size. The
       die-area goals hold by 0.5 um2 in the partition (9,834.5 of
       9,835 um2, W5) and by 3 um2 in the top (T4). Synthesis at 833 ps
       upsizes cells, so one more site column (0.054 um) fails both goals in
       both grades.
     - serious
     - The die of each level is fixed at release 1.1's size,
       124.74 x 78.84 um for the partition and 297.432 x 393.39 um for the
       top, not derived, and the documents give the starting utilization
       that results (56.5% and 72.1%, *Placed timing at 833 ps*). Applied
       in release 1.3's first part; the floorplan check fails a die one
       site column off.
     - the die-area goals of the release runs of both levels in both
       grades: 9,834.5 um2 for the partition (Z7, Z8) and 117,007 um2 for
       the top (Z9, Z10)
     - None, the die-area goals
   * - G3
     - The 941 ps partition keeps 348 ps of each port path
       (941 - 28 - 565 ps). Budgets derived afresh at 833 ps would give the
       partition more, about 500 ps if the top side took the plan's 305 ps,
       so a partition port path between 348 and 500 ps passes
       ``failover_pipe_1200`` and fails ``failover_pipe`` on the same GDS.
       The plan's top side also left out its longest path, from the walker
       and counter outputs to the north block (about 330 um, about 300 ps).
     - serious
     - One absolute partition share for both grades, derived at 833 ps and
       no larger than 348 ps. The partition keeps 348 ps of each port path
       after the uncertainty in both grades, and the top side takes the
       rest, 565 ps at 941 ps and 457 ps at 833 ps, from which its longest
       paths, the walker and counter outputs included, are budgeted.
       Applied in release 1.3's first part, in the partition's functional
       constraints of both grades.
     - both partition grades passing on one GDS, with the same +102.9 ps
       on the partition's output paths at SS (Z8 at 833 ps, Z7 at 941 ps),
       and the flat timing of each grade across both levels (+30.8 ps at
       833 ps and +138.8 ps at 941 ps, hold +10.1 ps)
     - None, the port budgets
   * - G4
     - The plan allowed an RTL change within the latencies, but the locked
       testbench expects every result exactly seven cycles after acceptance
       and measures the event latency from the liveness read at the fifth
       edge. An added lookup stage fails every lookup and moves the event
       figure, and the testbench cannot be changed during this work.
     - serious
     - An RTL change may only retime logic between existing stages, so the
       lookup keeps its seven cycles and the liveness read its edge. A path
       that needs a new stage is listed as a miss with its best figure once
       three well-founded attempts have missed it. The gate that release
       1.3 adds on the ready outputs is not a retiming. It changes only the
       reset's assertion path, as the release asked (section Reset
       assertion of the ready outputs), and adds no register.
     - the locked testbench's runs of all four configurations on the RTL
       of the closure, in which no logic is retimed (``bench`` of Z7 to
       Z10)
     - None, every testbench run checks the latencies

The review also raised smaller points, which the plan took in. The scan
ports' functional budget and the partition's port entries in the
configurations follow the grade. The 1,200 MHz design descriptions run the
bench and the power workload at 833 ps. The SRAM power is the SRAM model's
own plus the added estimate, and only the estimate is scaled with the clock,
to 1.7 mW a macro at 833 ps. The crossing and reset benches, written for
941 ps, are to take the period as a parameter before the testbench is
locked, so that the crossing is also simulated at the 833 ps clock ratio.
The fold changes the reference model's cases, and the ECO's patch steps
leave CI. Release 1.2 stays buildable from its commit, where its
configurations fail the lock check against the newer locked limits
(*Failover engine hand-off*, section Metal-only ECO). The top's grid may
change on M1 to M7 as well as on M8 and M9, since the M7 straps feed the
partitions' pins.

The review left three points to the designers. The first placed timing
at 833 ps (*Placed timing at 833 ps*) measured the first two.

* The reset path from ``rst_core_n`` to ``lookup_ready[7]``. It is the
  finding of section Reset assertion of the ready outputs.
* The ``event_mask`` input path, with its hold delay kept, has +0.8 ps after
  the tree at 833 ps. On the routed top its hold cells held 33 ps at FF
  against the 10 ps margin; the closure gives hold cells short of setup
  their low-Vt twins, and the event inputs meet with +34.4 ps and above in
  sign-off at 833 ps (*Release 1.3*, runs E1 and E2).
* The time that CI takes with four configurations, against its aim of
  20 minutes (CI took 24 minutes with three on commit 82aff00, *Release
  1.2*): 20 minutes on commit 3e7cb32 (*Release 1.3*, run D1) and
  11 minutes on df95f77 on another machine (run D2).


Reset assertion of the ready outputs
====================================

The first placed timing at 833 ps measured the reset path that the
speed-grade review had left to the designers, and found that it missed its
bound in release 1.1's layout too. The runs named are those of *Placed
timing at 833 ps*.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 17 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - fault
   * - A1, A2
     - ``lookup_ready`` and ``event_ready`` fell on an asserted
       ``rst_core_n`` only through the clear pin of each strip's gate
       synchronizer. The timers of the flow and of sign-off leave a
       flip-flop's clear arc out, so the one-period bound was judged by
       nothing. Timed with the arcs enabled, ``rst_core_n`` to
       ``lookup_ready[7]`` took 606.8 ps against 363 ps at 833 ps on the
       placed top after the tree (A1), and the eight ``lookup_ready`` paths
       of release 1.1's routed top, which release 1.2 keeps, took 518.7 to
       567.5 ps against 471 ps at 941 ps (A2). A receiver could then take a
       lookup as accepted at an edge where the core had already sampled the
       reset, and the lookup was lost.
     - minor
     - The reset port gates both ready outputs directly (``reset_port_n``,
       held high by ``scan_mode``), so that the fall is a plain
       combinational path, which the constraints bound to one period less
       the output budget and sign-off times in each grade. The clear-pin
       path stays but does not set the fall (*Failover engine
       specification*, section Timing budgets).
     - ``make reset-assertion-top-941`` and ``reset-assertion-top-1200`` on
       the routed top K2, which fail on a missing or late plain path (both
       fail on release 1.1's routed top, which has none) and whose
       self-test disables the driver of ``event_ready`` and cuts the bound
       of the latest output; and sign-off's timing of both top
       configurations, where ``rst_core_n`` to ``lookup_ready[7]`` takes
       333.0 ps, +30.0 ps at 833 ps (Z10) and +138.0 ps at 941 ps (Z9)
     - None, a timing case. ``r5_registered_ready`` (top) removes both gates
       for the functional case R5.
