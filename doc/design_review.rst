=============================
Failover engine design review
=============================

The plan was reviewed before any design work by reviewers who had not written
it. They worked concrete cases through it and recomputed its budgets, and
reported only faults they could show with a failing case. The detailed
design that followed (the reset scheme, the crossing, the walker's choice of
a good copy, the maintenance buffer and the power analysis) was reviewed in
the same way. Every fault below has its fix in the design, and no requirement
was eased. The design and the fixes are described in
*Failover engine specification* and *Failover engine interface*.

Tests are named by their testbench run (``+test=NAME``) or by the check or
run that covers them.


Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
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
     - Four-state reset simulation (no unknown control output or result after
       reset), ``+test=event_abort``, ``+test=core_reset`` (liveness equal in
       all pipes after reset)
   * - R2
     - A promotion decided at epoch *e* waited in the pipe buffer while a
       restore committed (epoch *e* + 1). Lookups that matched the buffer at
       P3 returned the promoted backup although the restored primary was
       live, and flipped back when the stale write was dropped at its slot.
     - serious
     - A pipe drops a promotion whose epoch differs on arrival, and drops a
       buffered one at the edge a commit reaches it. Promotions are no longer
       forwarded at all (D6).
     - ``+test=promotion_commit``
   * - R3
     - The SRAM macro has all its signal pins on one edge and blocks M1 to
       M4. Four macros in a row in one orientation put one macro's pins on
       the partition boundary and the other three against a neighbour's
       blocked back.
     - serious
     - The macros stand in one row along a long edge in face-to-face pairs
       (R0 and MY) with a pin channel in each pair, back to back between
       pairs.
     - Floorplan check script (orientation, pin channels, keep-outs), clean
       global route of the partition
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
       transfer, with an access in the first cycle after it ends)
   * - R5
     - The ready outputs came from registers. At the edge where an
       asynchronous reset took hold, eight lookups and one beat were accepted
       and then lost.
     - minor
     - The asynchronously asserted reset gates ``lookup_ready`` and
       ``event_ready`` directly.
     - ``+test=core_reset`` (no transfer completes while the core is in
       reset)
   * - R6
     - The outline as planned summed to about 298 x 360 um (1.21:1), and
       padding it to 1.3:1 would have made a plain band wider than 12 um.
     - minor
     - A north block about 25 um tall holds the walker, the master liveness,
       the registers and the core half of the crossing, for 298 x 385 um.
     - Floorplan check script on the placed top (aspect ratio, channel
       widths)
   * - R7
     - The throughput target equals the design's ceiling of 7.0 lookups a
       cycle, so a window that is not made of whole eight-cycle frames
       measures 6.999 on a correct design.
     - minor
     - Rates are counted over whole frames aligned to the slot, from the
       first accepted lookup.
     - ``+test=virus_workload`` and the top's throughput goal
   * - R8
     - A spare stage added to some channel crossings only (those of the east
       column are longer) moved the slot of those pipes. A commit could then
       fall between the west and east landings of one promotion, and the
       replicas diverged.
     - minor
     - Every path from the top to a pipe has the same register depth for all
       eight pipes.
     - The testbench compares the eight pipes' results for equal lookups in
       every run, and ``MISMATCHES`` stays 0 in runs without injection
   * - R9
     - The error-injection register applied to whichever write came next,
       which could be a promotion of another entry, and to all replicas, so
       a single bad replica could not be made.
     - minor
     - Injection applies only to the next APB table write, in the pipes that
       a mask selects.
     - ``+test=ecc_repair`` (single error, double error, one differing
       replica, each repaired by the walker)
   * - R10
     - The top's port registers could leave reset before the pipes, whose
       reset passed more stages, so a lookup accepted in the first cycle
       after reset was lost.
     - minor
     - The top's port registers and the pipes leave reset in the same cycle.
     - ``+test=core_reset`` (a lookup in the first ready cycle after reset)

The plan's review also noted points without a fault shown. Under back-to-back
events every promotion is dropped until the events pause, which is accepted
because each lookup checks both of its paths. A restore waits for the first
gap between events and is posted, so the APB does not stall on it. The
partition's 1.0% IR share, the wire load of the spine and the hold buffers on
the SRAM inputs were suspected but not shown, and are checked at the first
full run.


Review of the detailed design
=============================

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A restore waiting for a gap between events was applied after a newer
       link-down event of its segment, and marked a dead path live.
     - serious
     - Every fault-monitor beat of the segment accepted while the restore is
       pending removes its bits from the restore mask. The sticky status bit
       ``restore_trimmed`` shows that bits were removed.
     - ``+test=restore_trim``
   * - D2
     - Synchronous-reset registers that sampled the asynchronously asserted
       reset could enter reset in different cycles in different partition
       rows, so a buffered maintenance write landed in some replicas only.
     - serious
     - The asynchronously asserted reset gates the ready outputs and nothing
       else. The distributed reset comes from a two-stage synchronizer that
       is synchronous for assertion and release alike.
     - ``+test=core_reset`` (reset asserted while a write is buffered,
       replicas compared afterwards), the crossing check of the sign-off runs
   * - D3
     - A core reset shorter than the APB half's synchronizer could see was
       missed there, and the APB half replayed an old request after it.
     - serious
     - A four-phase reset handshake holds each half of the crossing until the
       other half has confirmed the reset.
     - ``+test=core_reset`` (a four-cycle core reset during an APB command)
   * - D4
     - The top's IR analysis had no stated load for the eight partitions,
       so it could pass on the top's own current alone.
     - serious
     - The top's analysis loads each partition at the partition's virus
       power, SRAMs included, and the specification's power section and the
       integration notes state it.
     - Sign-off run of the top (power and IR), with the partition's run
       passing on the same layout
   * - D5
     - The walker had no rule for choosing the good copy when error-free
       replicas differed, so a repair could spread a wrong value.
     - serious
     - The good copy is the value of most readable replicas, a tie goes to
       the lowest-numbered pipe's value, and nothing is written when no
       replica is readable.
     - ``+test=ecc_repair`` (majority, tie and no readable replica)
   * - D6
     - A lookup took a buffered promotion at P3, and a commit that cancelled
       the promotion reached the pipe before the lookup's liveness read. The
       lookup combined the promoted entry with the new liveness and returned
       the old backup although the restored primary was live.
     - serious
     - Promotions are never forwarded to lookups. APB, fill and repair writes
       still are.
     - ``+test=promotion_commit``
