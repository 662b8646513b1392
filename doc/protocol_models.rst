===============================
Failover engine protocol models
===============================

The ordering of commits, promotions, maintenance writes and the lookup address match is checked
in two explicit-state models written in Murphi. The message model (``formal/messages.m``) follows
the walker, the pipes, the master liveness copy and the event stream as messages that land in any
order the design allows. The pipeline model (``formal/pipeline.m``) follows one pipe edge by edge,
with its SRAM entries, the one-entry maintenance buffer, ``live``, ``shadow`` and the epoch
counter. Both were written before the walker and maintenance RTL, and the rules they needed are
listed under `Ordering rules`_. These rules belong to the specification, and each counterexample
below names the testbench run that covers it.

``make model`` builds and runs both models under ``build/model/`` with the Rumur model checker
(Debian package ``rumur``). The generated C is compiled with ``-std=c11 -O2 -mcx16`` and runs on
two threads. Every model must finish within 300 s. The target then rebuilds each model with one
fault switch turned on and requires the checker to find the counterexample that the switch
reintroduces. The target exits non-zero when a model fails, runs past its time, or when a fault
variant passes. It is not part of CI and must be run without ``-j``.

Message model
-------------

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - state
   * - each pipe
     - table of SRAM words (entry and an uncorrectable flag), ``live``, ``shadow``, epoch,
       maintenance operation in flight to the pipe, one-entry buffer, read data and write
       completion returned to the walker
   * - master copy
     - ``live``, ``shadow`` and epoch
   * - event stream
     - beats accepted at the event port and not yet landed, the beat counter of the framing
       check, and the posted restore with its segment and mask
   * - walker
     - phase (idle, reading, read done, decided, writing), entry, good copy, repair flag, the
       decided operation, and the sweep count and position

A fault-monitor beat is accepted with any mask and with ``event_last`` right or wrong. A wrong
``event_last`` sends an abort into the stream. APB posts a restore of one segment at any time
that no restore is pending, and a table write (with or without error injection into one pipe)
whenever the walker is between entries. A beat lands in every pipe and the master copy in one
step, because all event paths have the same register depth. The same holds for a maintenance
operation, which arrives in every buffer in one step and is executed in every pipe in one slot.
A commit sets the sweep count to the number of entries, and the walker then reads, decides and
writes entries until the count is zero.

Sizes
~~~~~

The model has 2 pipes, 2 entries and 2 paths. Each path is in its own segment, so a fault-monitor
event has 2 beats and a restore has one. The epoch has 2 bits and wraps. At most one beat is in
flight between the event port and the update edge, and at most one maintenance operation is in
flight between the walker and the slot. An entry holds one of three values: invalid, primary
path 0 with a valid backup on path 1, and path 1 alone (the promoted form of the second value).
The table starts with any of these values in each entry, equal in both pipes.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - property
   * - ownership
     - No write lands on an entry between the walker's read of that entry and the end of its
       write. The pipes accept operations only from the walker.
   * - order
     - No promotion is written after a commit that landed after its decision.
   * - order
     - A promotion is dropped only when a commit landed after its decision.
   * - order
     - A restore never sets a path that a fault-monitor event cleared after the restore was
       posted, once that event has committed.
   * - data
     - ``live``, ``shadow`` and the epoch are equal in every pipe and the master copy.
   * - data
     - When the engine is quiet, the replicas of every entry are equal, unless an injected write
       landed after the walker last visited the entry.
   * - data
     - ``shadow`` equals ``live`` whenever no event is in progress.
   * - data
     - When the engine is quiet, every entry was decided with liveness from after the last commit.
   * - messages
     - An operation never reaches a full buffer, and read data or a write completion never
       reaches a walker that is not waiting for it.
   * - deadlock
     - From every state the walker and the pipes can return to idle with empty buffers, and the
       event stream can drain (Rumur liveness properties). Stuttering deadlock detection is on.

Quiet means that no beat is in flight, no event is in progress, no restore is pending, the walker
is idle with a sweep count of zero, and no operation, read data or completion is in flight.

Left out
~~~~~~~~

The (64,56) code is left out. An injected replica is modelled as uncorrectable, which makes it
unreadable to the walker, and a corrected replica is not modelled. The fill command is left out
because each fill write takes the same path as an APB table write. APB table reads and scrub mode
are left out because they take the walker's read path. The APB crossing, the resets, the status
registers and the counters are not modelled. Each segment holds one path, so a trim removes the
whole restore mask. The lockstep of the eight pipes is assumed and not checked, so a register
stage added to some pipes only (design review case R8) is left to the testbench assertion that
every pipe lands each operation and each commit in the same cycle.

The event stream was cut from two beats in flight to one. With two beats the model reached
16.2 million states in 123 s, and the liveness proof did not finish within 300 s. With one beat
in flight a restore joins the stream only after the previous beat has landed, which keeps the
order of the stream but no longer shows the restore passing behind a beat that is still in
flight.

Pipeline model
--------------

Contents
~~~~~~~~

One rule is one clock edge. At each edge the model chooses a lookup (or none), the beat that
enters E2 and the walker's action, and updates every register from the values that it held before
the edge.

.. list-table::
   :header-rows: 1

   * - register
     - contents
   * - frame phase
     - cycle in the frame of 8. P1 holds the slot mark in phase 7, and the slot edge ends phase 7
       (slot count 1 of the design).
   * - lookup
     - stage (P1 to P4), index, the word read or forwarded, and the reference entry
   * - SRAM
     - one value for each entry
   * - E2
     - none, clear a path, clear a path and commit, set a path and commit, or abort
   * - ``live``, ``shadow``, epoch
     - updated at the edge after E2
   * - maintenance operation
     - stage (walker register, M1, M2, buffer), kind (read, write, promotion), index, data, and
       the epoch of a promotion

A lookup enters P1 in any cycle but the slot cycle and reads the SRAM at the next edge. At the P3
edge the address match takes the buffered word for a write that is not a promotion, and for a
promotion only at the slot edge at which the promotion is written. At the P5 edge the model chooses
the pointer from the word and ``live``, and checks the result. P6 and the top's output register
copy the result unchanged and are not modelled. The walker decides a promotion only for an entry
whose primary is dead and whose backup is live, and it may hold the decision in its own register
for any number of cycles before M1. Plain writes (values 1 and 2 only) and reads may be issued at
any time that no other operation is in flight.

Sizes
~~~~~

The model has one pipe, because the pipes and the master copy move in lockstep. It has 2 entries,
2 paths, a 2-bit epoch that wraps, and a frame of 8 cycles. It follows one lookup at a time,
because lookups never interact with each other, and one maintenance operation at a time. The
environment may commit at every edge, except that at most 3 commits may land between a
promotion's decision and its arrival in the buffer (see `Epoch width`_).

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - property
   * - data
     - Every result equals the choice made from the entry the lookup must see and the liveness it
       must see. The entry is the buffered word of a write that is not a promotion and was loaded
       before the P3 edge, or else the SRAM word after the P3 edge. The liveness is ``live`` before
       the P5 edge.
   * - order
     - No result whose P5 edge follows a commit uses a forwarded promotion that the commit dropped.
   * - order
     - No promotion is written after a commit that landed after its decision.
   * - stalls
     - No lookup is in P1 in the slot cycle, so the SRAM is never read and written at one edge.
   * - deadlock
     - From every state the maintenance operation can complete (Rumur liveness property).

The first property also rules out results that flip back. A lookup whose result differs from the
reference has combined an entry and a liveness that never held together, and the lookups on
either side of it show the same result as each other.

Left out
~~~~~~~~

The tag, the valid and ready handshake, the L0 and R0 registers, the error flags and the
(64,56) code are left out. The read data of a maintenance read is not followed. The event port,
E0, E1 and the framing check are left to the message model, so E2 may take any beat at any edge.

Ordering rules
--------------

The models needed the following rules. Each is written as the RTL must implement it.

#. A register that captures at an edge uses the values from before that edge. A lookup sees a
   commit when its P5 edge is later than the update edge. It sees a write that is not a promotion
   when its P3 edge is later than the edge at which the write entered the buffer. It sees a
   promotion when its P3 edge is at or after the edge at which the promotion is written.
#. The P3 address match takes a buffered promotion only at the slot edge at which it is written,
   which is when the buffer holds the promotion, P1 holds the slot mark and no commit updates
   ``live`` at that edge. Before that edge a promotion is never forwarded.
#. A promotion that enters the buffer is dropped when its epoch differs from the pipe's epoch or
   when a commit updates ``live`` at that same edge. A buffered promotion is dropped at the edge
   at which a commit updates ``live``, and it is not written at that edge.
#. The walker gives a promotion the master epoch of the cycle whose master liveness it used. A
   commit at the edge that registers the decision makes the promotion stale, and it is dropped on
   arrival.
#. A commit sets the sweep count to the number of entries. Every decision made with the new
   liveness counts one, and the sweep stops at zero. An entry decided just before a commit is
   therefore decided again.
#. APB table writes and fill writes reach the pipes only through the walker, between its entries.
#. A fault-monitor beat that clears a path of the segment of a pending restore removes that path
   from the restore mask when the beat is accepted at the event port. This also happens for a beat
   of an event that is later aborted, in which case the path stays dead and
   ``STATUS.restore_trimmed`` tells software to post the restore again. A restore whose mask is
   empty still commits, so the epoch advances and promotions in flight are dropped.
#. The good copy is taken from the readable replicas. When no replica is readable the walker
   writes nothing.
#. A write that is not a promotion and enters the buffer one edge before a commit can be seen by a
   lookup together with the new liveness but without the write. The write is then ordered after
   the commit, which is allowed, because such a write does not depend on liveness.

Epoch width
~~~~~~~~~~~

A stale promotion is accepted when the epoch wraps back to the value it carries. The models let
the walker hold a decision for any time, so the bound is the walker's to keep. In the design the
walker sends a decided write at the next issue edge, before any other work, so a promotion is
always written or dropped eight cycles after its liveness sample and the walker never has to
discard one. A fault-monitor event has six beats at 1,536 paths, and a restore needs its own APB
command, so at most three commits fit in that time against 16 values of the 4-bit epoch. The
models use a 2-bit epoch and allow 3 commits in flight, which exercises the wrap without reaching
it.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 3,421,160
     - 11,905,440
     - 52 s
     - no error
   * - pipeline
     - 2,489,344
     - 34,001,920
     - 185 s
     - no error

Times are for two threads on the team's build machine and include the liveness proofs, which take
most of the pipeline model's time. The whole target, with the ten fault variants, took 7 min 13 s.

Fault variants
--------------

Each switch is a constant at the top of its model. ``make model`` turns each one on in a copy of
the model and requires an error. Every variant fails within 30 s, with a trace of 4 to 24 steps.
The trace found can differ from run to run, because the two threads share the search.

.. list-table::
   :header-rows: 1

   * - switch
     - behaviour reintroduced
     - counterexample
     - testbench run
   * - ``NO_TRIM`` (messages)
     - a waiting restore is not trimmed by newer link-down beats
     - a restore of path 1 is posted during an event whose last beat clears path 1, and the
       restore then sets path 1 again
     - ``+test=model_events``, whose restore waits through events and is trimmed by a newer
       link-down
   * - ``NO_EPOCH_CHECK`` (messages)
     - pipes never drop promotions
     - a commit lands between a decision and the slot, and the promotion is written
     - ``+test=walker``, whose restores land at every edge of the frame beside the entry being
       promoted
   * - ``EPOCH_AT_ISSUE`` (messages)
     - the walker takes the epoch when it sends the promotion, not when it decides it
     - a commit lands between the decision and the send, and the promotion carries the new
       epoch and is written
     - ``+test=walker``, as above, where some restores commit between a decision and its write
   * - ``APB_DIRECT`` (messages)
     - APB table writes go to the pipes without the walker
     - an APB write lands between the walker's read and write of the same entry
     - none yet
   * - ``ABORT_ONE_SEGMENT`` (messages)
     - an abort reloads only the segment of the aborting beat (design review case R1)
     - beat 0 clears path 0, beat 1 lacks ``event_last``, and ``shadow`` keeps the clear
     - ``+test=model_events``, whose framing errors follow a partial clear
   * - ``NO_WAIT_BOUND`` (messages)
     - commits may land without limit while a promotion is in flight
     - four commits wrap the 2-bit epoch and a stale promotion is written
     - none, because the walker's fixed wait and the event framing bound the commits
   * - ``FORWARD_PROMOTIONS`` (pipeline)
     - the P3 address match forwards buffered promotions
     - a lookup takes the buffered promotion at P3, a commit drops it before P5, and the result
       reflects it
     - ``+test=walker``, as for ``NO_EPOCH_CHECK``
   * - ``NO_WRITE_THROUGH`` (pipeline)
     - promotions are never forwarded, even at the edge at which they are written
     - the lookup whose P3 edge is the slot edge takes the old word, a restore of the primary
       updates ``live`` one edge later, and the result is the primary between two results that
       give the backup
     - ``+test=walker``, as for ``NO_EPOCH_CHECK``, with lookups of the entry in every open
       cycle
   * - ``NO_ARRIVAL_COMMIT_CHECK`` (pipeline)
     - a promotion entering the buffer at a commit edge is kept
     - the promotion is compared with the epoch from before the commit and is written after it
     - ``+test=walker``, as for ``NO_EPOCH_CHECK``
   * - ``NO_COMMIT_BOUND`` (pipeline)
     - commits may land without limit while a promotion is in flight
     - four commits while the walker holds a promotion wrap the epoch
     - none, because the walker's fixed wait and the event framing bound the commits

The counterexample of ``FORWARD_PROMOTIONS`` that the checker reports first uses a commit that
leaves the entry's paths unchanged, so its result does not differ at the port. The same trace with
a restore of the primary gives the observable case in the table.
