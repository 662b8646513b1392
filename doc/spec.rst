=============================
Failover engine specification
=============================

The failover engine holds eight replicas of the router's next-hop table, one
for each packet pipe, and keeps them equal while paths go down and come back.
Each pipe answers lookups from its own replica and its own copy of the path
liveness vector, so that a lookup stays inside its pipe. The fault monitor
reports link-down events to the top, which broadcasts each event to all pipes
and commits it in the same clock cycle everywhere. After each commit a walker
in the top sweeps the table and promotes a live backup into the primary
position of each entry whose primary path died, in all replicas alike.

The design has two levels. The pipe partition ``failover_pipe`` is hardened
once and placed eight times as ``u_pipe0`` to ``u_pipe7``. The top
``failover_top`` holds the shared logic and the eight partitions. The sign-off
configurations use these names, so they do not change. The design is built in
ASAP7 for the slow corner (SS, 0.63 V, 100 C) with a 941 ps clock
(1.0627 GHz).

The ports, the registers and the outcome wherever requests meet are given in
*Failover engine interface*. What chip integration must provide and receive is
given in *Failover engine integration notes*. The ordering rules that model
checking fixed are derived in *Failover engine protocol models*.


Sizing
======

``PATHS`` is the number of paths. The requirements allow a multiple of 256
from 768 to 1536, planned at 1024, to be chosen once the first synthesis gives
the area. It is a ``localparam`` of the package ``failover_pkg``, so the
partition is instantiated without a parameter override, and every size that
depends on it is derived from it in the package. ``PATHS`` is 1536.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - at 1,536 paths
   * - beats per event (``BEATS``)
     - ``PATHS``/256
     - 6
   * - liveness flip-flops in each pipe (``live`` and ``shadow``)
     - 2 x ``PATHS``
     - 3,072
   * - master liveness words (``MASTER_LIVE``)
     - ``PATHS``/32
     - 48
   * - cycles between back-to-back commits
     - ``BEATS``
     - 6

A path ID is 11 bits wide, and an ID at or above ``PATHS`` reads as dead. The
table always has 1,024 entries.

The value was chosen from the first synthesis, recorded in *First synthesis
and the choice of PATHS*. The partition was synthesized at the slow corner
with every register kept.

.. list-table::
   :header-rows: 1

   * - level
     - requirement's estimate
     - cells at synthesis
     - run
   * - partition, ``PATHS`` = 1024
     - 22,000
     - 9,785
     - S1, commit 831874f
   * - partition, ``PATHS`` = 1536
     - 22,000
     - 13,869
     - S2, commit 831874f
   * - top's own logic
     - 16,000
     - 32,312
     - S3, commit b59bd1c
   * - block, 8 partitions and the top
     - 192,000
     - 143,264
     -

Even at the end of its range the partition stays far below its planned
22,000 cells, so ``PATHS`` was set to 1536, the value nearest the plan. The
block is therefore about 143,000 cells at synthesis, not 192,000, and this
document gives the measured sizes in place of the estimates. The liveness
state and its two read trees are most of the partition. The top's own logic is
twice its estimate, because the master liveness copy has the same 3,072
flip-flops, each with its own update logic (about 18,900 cells together).
Logic is not added or removed to reach a size. With module groups kept in the
netlists (commit ede4af0) the partition has 14,089 cells and the top 31,618.

The sign-off limits lock a planned size of 44,000 cells for the partition and
32,000 for the top's own logic, twice the requirement's estimates. The size
check holds each synthesized netlist to at most 1.5 times that figure.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 941 ps
     - pipes, event path, walker, registers, core half of the APB crossing
   * - ``apb_clk``
     - 10 ns, asynchronous to ``clk_core``
     - APB slave and the APB half of the crossing

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks, in both
modes.

Resets
------

All flip-flops have a synchronous reset or none, apart from those of the reset
synchronizers (``reset_sync``), because no ASAP7 scan flip-flop has an
asynchronous reset. A data register whose valid bit is reset has no reset of
its own.

``rst_core_n`` is used in two ways.

* Two reset synchronizers, one in the west strip beside the lookup ports and
  one in the south strip beside the event port, assert their output
  ``core_gate_n`` asynchronously and release it five ``clk_core`` edges
  after the reset is released. In each strip the ready outputs are the AND
  of the ready register, ``core_gate_n`` and the reset port itself
  (``reset_port_n``, which is ``rst_core_n`` held high by ``scan_mode``).
  A lookup or beat is taken only where the ready register and
  ``core_gate_n`` are both high, so no transfer is taken while the outputs
  are low, also after a pulse that no edge sampled. The ready outputs
  fall as soon as the reset is asserted, through the reset port's gate,
  and no transfer completes at the edge where the reset takes hold
  (see `Timing budgets`_). On release the port's gate opens at once, and
  ``core_gate_n`` and the ready registers hold the outputs low.
* A two-stage synchronizer (``sync_2ff``) samples ``rst_core_n`` for assertion
  and for release. A root register follows it, then one distribution register
  for each partition row and each region of the top, then one reset register
  in each pipe, each strip, each spine bank and each unit of the north block.
  Every core register sees the reset through these five stages, so all core
  registers of the eight pipes and the top enter reset in one cycle and leave
  it in one cycle. The edges at the ports are given in *Failover engine
  interface*, section Resets.

An asynchronously asserted reset must not be sampled by synchronous-reset
registers directly. Rows that sampled it at different edges would enter reset
in different cycles, and a maintenance write that was due in that window would
land in some replicas only.

``apb_rst_n`` is treated the same way in ``apb_clk``, with its two-stage
synchronizer feeding the APB slave directly. Its asynchronously asserted copy
holds ``apb_pready`` low, so that no access completes while the reset is
asserted, and its synchronized copy resets the APB slave and the APB half of
the crossing.

Each reset also resets the crossing half of the other domain, through the
handshake described under `APB crossing`_. A reset of one domain alone
therefore leaves the other consistent, and no port accepts a transfer while
the logic behind it is in reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``scan_mode``
   * - ``func``
     - ``clk_core`` 941 ps, ``apb_clk`` 10 ns
     - 0
     - 0
   * - ``shift``
     - both 10 ns, each from its own port
     - 1
     - 1

``scan_mode`` bypasses the reset synchronizers, holds both synchronized resets
inactive and opens every reset gate of the ready outputs, in shift and in
capture. Scan is full.
No chain mixes clock domains, so no lockup latch is needed. After
``scan_mode`` returns to 0, both resets are asserted before the block is
used.


Lookup pipeline
===============

A lookup is accepted at a ``clk_core`` edge where ``lookup_valid`` and
``lookup_ready`` of its pipe are both high. Each table entry is a 64-bit
codeword of 56 payload bits and 8 check bits of the (64,56) code given under
`SEC-DED code`_.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - check bits
   * - 55:40
     - primary adjacency
   * - 39:24
     - backup adjacency
   * - 23:13
     - primary path ID
   * - 12:2
     - backup path ID
   * - 1
     - backup valid
   * - 0
     - entry valid

Each pipe stores its replica in four 256x64 SRAMs. Bank ``index[1:0]``
selects the SRAM and ``index[9:2]`` the row. The stages below are numbered by
the edge at which they capture, with edge 0 the edge that accepts the lookup.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
     - work
   * - 0
     - L0
     - top, west strip
     - port register for index, tag and valid, with the slot mark from the
       slot counter
   * - 1
     - P1
     - pipe, spine edge
     - input register, which drives the SRAM address (in the slot cycle the
       SRAMs are driven from the maintenance buffer instead)
   * - 2
     - P2
     - pipe, SRAM
     - SRAM read, with the SRAM's own output as the stage register
   * - 3
     - P3
     - pipe, pin channels
     - 64-bit word after the bank multiplexer, or the buffered word on an
       address match
   * - 4
     - P4
     - pipe, pin channels
     - corrected entry and error flags
   * - 5
     - P5
     - pipe
     - first level of the primary and backup liveness reads, one bit of each
       group of 32 paths
   * - 6
     - P6
     - pipe, spine edge
     - second level of the liveness reads and the chosen result
   * - 7
     - R0
     - top, east strip
     - output register, which drives the result ports

A result therefore leaves the top in the cycle after edge 7, and the lookup
latency is 7 cycles against a limit of 10. Results have no back-pressure,
because the latency is fixed. P6 chooses the pointer from the corrected entry
and the liveness by the rule in *Failover engine interface*, section Lookups.
A path is live when its ID is below ``PATHS`` and its bit in ``live`` is 1.
Each lookup result with a corrected or an uncorrectable error pulses
``ecc_corrected`` or ``ecc_uncorrectable`` once, and the top counts them for
each pipe.

The status registers in the north block register these pulses on arrival
and count the registered pulses in ``ECC_CORRECTED`` and
``ECC_UNCORRECTABLE``. The registered uncorrectable pulses of all eight pipes
also set the sticky bit ``STATUS.uncorrectable_seen`` at the edge at which
the counters count them, whether or not a counter is saturated. The bit is
in the RTL from release 1.3, and was added to release 1.2 by a metal-only
ECO (*Failover engine hand-off*, section Metal-only ECO). A fault handler
reads ``STATUS`` anyway, and the bit spares it eight counter reads through
the crossing. A ``STATUS`` write with bit 5 at 1 clears it, and a pulse in
the cycle of the clearing write wins, as for the counters and
``restore_trimmed``. Like every register, the bit is cleared by the core
reset and kept through an APB reset. In release 1.1 bit 5 reads 0. The bit
is given in *Failover engine interface*, section Registers, and the
same-cycle rule in its section Counters and clears.

The lookup path could take two more register stages in the channels if
placement ever needed them, in all pipes alike, which would give a latency
of 9. They are not used. Adding them would move all lookup timings in this
document and in the interface by two cycles.

Throughput
----------

Each pipe accepts a lookup in 7 of every 8 cycles, and the eighth is the
maintenance slot. That is 7/8 of 1.0627 GHz, or 0.930 G lookups/s for each
pipe and 7.44 G/s for the eight pipes, or 7.0 lookups a cycle. The event path
takes one beat a cycle, so that one event is committed every ``BEATS``
cycles (six at 1,536 paths, 177 M events/s).

Maintenance slot
----------------

The slot counter in L0 counts from 0 to 7 and is 0 in the first cycle after
reset, which is a ready cycle. Count 7 is the maintenance slot. In that cycle
``lookup_ready`` is low for all eight pipes, and the edge that ends it
captures the slot mark into L0 in place of a lookup. The mark reaches P1 on
``lookup_slot`` one edge later, and at the next edge, called the slot edge,
the SRAMs of each pipe carry out the buffered maintenance operation instead
of a lookup read. The slot edge is the edge that ends count 1 of the next
frame. A write writes the buffered codeword. A read passes through P3 and P4
like a lookup, and its payload and status leave the pipe from the P5
register. The slot edge falls in the same cycle in all pipes, because each
path from the top to a pipe has the same register depth for all eight pipes.


Event path and liveness
=======================

Each pipe holds ``live`` and ``shadow``, ``PATHS`` flip-flops each, both all
ones after reset. Lookups read ``live`` only. The master copy in the north
block has the same form and is updated at the same edge, through registers of
the same depth, from the E1 bank of the northmost row. A 4-bit epoch in each
pipe and in the master counts commits and is 0 after reset.

An event is ``BEATS`` beats of 256 bits, each beat clearing the paths of one
segment of the vector. The port protocol is given in *Failover engine
interface*, section Events. ``event_ready`` is 1 except around a core reset,
so the event path takes one beat a cycle.

The stages are numbered by the edge at which they capture, with edge 0 the
edge that accepts the last beat of the event.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
     - work
   * - 0
     - E0
     - top, south strip
     - port register, beat counter, framing check
   * - 1
     - E1
     - top, spine bank of each row
     - broadcast register for valid, beat number, set, commit, abort and mask
   * - 2
     - E2
     - pipe spine edge, and the north block for the master
     - input register
   * - 3
     - update
     - pipe and master
     - the beat's ``shadow`` segment is cleared (or set), and at a commit
       ``live`` and ``shadow`` both load the merged vector and the epoch
       advances
   * - 4
     - P5
     - pipe
     - the first lookup P5 capture that uses the new liveness

A lookup reads the new liveness at P5 four cycles after the last beat was
accepted, so the event latency is 4 cycles against a limit of 5. Because P5
captures five edges after a lookup is accepted, the lookups that see an event
are those accepted one edge before its last beat and later. All pipes and the
master commit at the same edge.

``live`` is clocked through clock gates enabled by a commit or by reset. Each
``shadow`` segment is clocked through a gate enabled by its beat, a commit, an
abort or reset. Without reset in the enables the flip-flops would not take
their reset value. Without abort, an aborted clear would survive in
``shadow`` and take effect at the next commit.

Framing
-------

The beat counter numbers the beats of an event from 0 and checks
``event_last`` against the count. On a framing error the offending beat is
discarded, the event is aborted and the error is counted in
``FRAMING_ERRORS``. The abort travels through E1 and E2 like a beat, all
``shadow`` segments reload from ``live`` at the update edge, and the beat
counter returns to 0, so the next beat starts a new event. An aborted event
leaves ``live`` and the epoch unchanged.

Restore
-------

The APB can restore paths with a set event of one beat for one segment, which
it posts with ``RESTORE_COMMAND``. The restore is inserted into E1 in the
first cycle in which no fault-monitor event is in progress (the beat counter
is 0) and E0 holds no beat. It then moves and commits exactly like the last
beat of an event accepted at the edge before insertion. The restore's segment
of ``shadow`` is set where its mask is 1, and ``live`` loads the result. Under
back-to-back events the restore waits for the first gap. ``STATUS`` shows
that it is pending. A restore of a segment at or above ``BEATS`` sets no path
but still commits.


Maintenance and walker
======================

Maintenance in the pipe
-----------------------

The walker sends each operation to all pipes through the M1 bank of each row.
The pipe's M2 input register captures it one edge later, and at the next edge
the operation enters a one-entry buffer. The buffered operation is carried out
at the next slot edge, and the buffer empties at that edge. The walker sends
at most one operation per eight-cycle frame, at the edge that ends slot count
4, so that the operation enters the buffers at the edge that ends count 7 and
is carried out at the slot edge two edges later.

A lookup at P3 takes the buffered codeword in place of the SRAM's word when
the buffer holds a write to the lookup's index, under two rules.

* A write that is not a promotion (an APB table write, a fill write or a
  repair write) is matched for as long as it is buffered. It is therefore
  seen by all lookups that reach P3 after the write entered the buffer, in
  all pipes alike.
* A promotion is matched only at the slot edge that writes it, and only when
  it is not dropped at that edge. It is seen by all lookups that reach P3 at
  or after that edge.

The promotion's rule was found by the pipeline model. Matched earlier, a
buffered promotion could still be dropped by a commit after a lookup had
taken it, and that lookup would pair the promoted entry with the liveness of
the commit. Not matched at its write edge, the lookup that read the SRAM just
before the write would keep the old entry, and a commit right after the write
would pair that entry with the new liveness, so its result would differ from
the results on either side of it.

Each pipe drops a promotion, and pulses ``maint_dropped``, in two cases.

* On arrival in the buffer, if its epoch differs from the pipe's epoch or if a
  commit reaches the pipe at that same edge.
* While buffered, at the edge at which a commit reaches the pipe. A promotion
  is not written at that edge.

All pipes drop alike, because their epochs move together.

Walker
------

The walker in the north block is the only maintenance master. At each issue
edge (the edge that ends slot count 4) it sends at most one operation, taking
work in this order:

1. the write it decided for the entry in hand,
2. a pending APB table write, then a pending APB table read,
3. the next entry of a fill,
4. the next entry of a sweep.

A table command, a fill write or a new read is sent only when no entry is in
hand and no decided write waits, so that the read, the decision and the write
on one entry are not interleaved with another write. A sweep entry or an APB
table read runs as below, counted in edges from the edge *t* at which its read
leaves the walker.

.. list-table::
   :header-rows: 1

   * - edge
     - slot count it ends
     - step
   * - *t*
     - 4
     - read leaves the walker
   * - *t* + 3
     - 7
     - read enters the pipes' buffers
   * - *t* + 5
     - 1
     - slot edge, all replicas read
   * - *t* + 8
     - 4
     - payload and status of every pipe leave the P5 registers
   * - *t* + 9 to *t* + 12
     -
     - replicas captured, compared, voted, good copy registered
   * - *t* + 13
     - 1
     - master liveness and epoch sampled for the decision (a table read
       ends here)
   * - *t* + 16
     - 4
     - decided write leaves the walker, or the next read if there is none
   * - *t* + 19
     - 7
     - write enters the buffers
   * - *t* + 21
     - 1
     - write carried out at the slot edge
   * - *t* + 24
     - 4
     - next read leaves the walker

An entry without a write therefore takes 16 cycles and an entry with a write
24. A sweep entry is handled as follows.

1. All eight replicas are read in one slot, and the walker collects the
   corrected payload and the two-bit status of each (clean, corrected or
   uncorrectable). A replica is readable when it is clean or corrected.
2. The good copy is the payload held by the largest number of readable
   replicas. On a tie it is the value of the lowest-numbered pipe among the
   tied values. When no replica is readable, nothing is written and the entry
   is not counted.
3. If the good copy is valid, its primary path is dead in the master copy, and
   its backup is valid and live, the walker writes a promotion. The promoted
   entry takes the backup adjacency and backup path ID as its primary fields
   and clears backup valid. Its other fields are unchanged. The promotion
   carries the master epoch sampled with the liveness at *t* + 13, enters the
   buffers six edges later and is written eight edges after the sample.
4. Otherwise, if any replica is not clean or differs from the good copy, the
   walker writes the good copy to all pipes as a repair write.
5. An entry with a readable replica and a replica that was not clean or
   differed from the good copy counts once in ``MISMATCHES``, whether it was repaired or promoted, and whether or not a
   commit later drops its write. Each promotion sent counts in
   ``PROMOTIONS``.

Each commit of the master copy sets the sweep count to 1,024 while
``CONTROL.sweep_enable`` is 1. Every decision on a sweep entry counts one,
and the sweep runs from its current position until the count is 0. The
position advances with each decision, including a decision that does not
count, so the 1,024 decisions after the last commit cover every entry once.
A core reset sets the position to entry 0. A decision whose liveness was sampled at the
commit's own update edge used the old liveness, so the commit wins and that
decision does not count. With ``CONTROL.scrub`` at 1 the sweep runs without
end and starts at once, without a commit. Clearing ``sweep_enable`` clears the count at once and stops further
sweep reads, and scrub acts only while ``sweep_enable`` is 1. An entry in hand
still gets its decision and its write. ``STATUS.sweep_active`` is 1 while the
count is not 0, a sweep entry is in hand or its decided write waits.

An APB table read reads all eight replicas in one slot and applies the same
vote. It writes nothing, counts nothing and samples no liveness. It loads
``TABLE_RSTATUS`` with the eight statuses and ``TABLE_RDATA`` with the good
copy, which keeps its old value when no replica is readable. An APB table
write writes the encoded payload to all pipes. A fill writes the programmed
entry to a range of indices, one issue edge each, and writes nothing when its
first index is above its last. It initializes the table after power-up and is
the write load of the power-virus run.

A command takes its operands when the core accepts it: the index, data,
injection pattern and injection mask for a table command, and the first
index, last index and data for a fill. The operand registers can therefore be
written for the next command at once.

The top encodes each write once. The M1 bank of each row inverts the bits of
the injection pattern in the codeword of each of its two pipes that the
injection mask selects, so that the testbench can create single errors,
double errors and a replica that differs. The mask applies to the APB table
write that took it, and ``INJECT_MASK`` clears when that write is accepted.
Repair writes, promotions and fill writes never take the inversion.


SEC-DED code
============

The code is a (64,56) Hsiao code. The codeword is
``{check[7:0], payload[55:0]}``. Data bit *i* (0 to 55) has the column
*H*\ [*i*], which is the *i*-th smallest 8-bit value with exactly three ones
(0x07, 0x0B, 0x0D, 0x0E, 0x13 and so on, up to 0xE0). There are 56 such
values. Check bit *j* is the XOR of ``payload[i]`` over all *i* whose column
has bit *j* set. The syndrome *s* is the stored check bits XOR the check bits
computed from the stored payload.

.. list-table::
   :header-rows: 1

   * - syndrome
     - outcome
     - status
   * - 0
     - payload used as stored
     - clean
   * - equal to *H*\ [*i*]
     - payload bit *i* inverted
     - corrected
   * - weight 1
     - a check bit was hit, payload used as stored
     - corrected
   * - any other value
     - not correctable
     - uncorrectable

.. list-table::
   :header-rows: 1

   * - payload
     - codeword
   * - 0x00000000000000
     - 0x0000000000000000
   * - 0xFFFFFFFFFFFFFF
     - 0xFFFFFFFFFFFFFFFF
   * - 0x1234567800A01B
     - 0xE01234567800A01B
   * - 0x5678567800C019
     - 0x5D5678567800C019

The third row is a valid entry with primary adjacency 0x1234 on path 5 and
backup adjacency 0x5678 on path 6. The fourth row is the same entry after
promotion.


APB crossing
============

The APB slave and the APB half of the crossing live in ``apb_clk`` in the
south strip, beside the APB ports. All registers are in ``clk_core`` behind
the crossing, in the north block and, for the restore, in the south strip. A
request crosses to ``clk_core`` through a toggle handshake with two-stage
synchronizers while its address, data and direction are held, and the
response crosses back the same way. The held buses are bounded in the
constraints by a maximum delay of one ``clk_core`` period instead of being
cut. The core half takes one request at a time, puts it on the register bus to
both register blocks, and returns the answer of the block that decodes it.
``apb_pready`` is registered, so every access has at least one wait state.
Commands are posted, so an APB access ends when the core has taken the
command, not when the walker has carried it out.

Reset handshake
---------------

A reset of one domain must reset both halves of the crossing, or the other
half would keep its toggles and replay the last request. A short core reset
could also end before the APB half had seen it. Each reset therefore sets a
hold flag in its own domain, and the flag is cleared only by a four-phase
request and acknowledge with the other half (``reset_handshake``).

1. The reset sets the hold flag, which holds its own half of the crossing,
   and raises a request to the other half while the reset is still low, once
   any acknowledge from an earlier reset has fallen.
2. The other half sees the request, resets its own crossing state, stays held
   while the request is up, and acknowledges.
3. One cycle after the hold flag is set, the held half clears its own
   toggle. It drops its request only once the acknowledge has come back, its
   reset has ended, and the toggle was cleared at least one cycle earlier.
4. The other half sees the request fall, is released and drops its
   acknowledge.
5. The held half sees the acknowledge fall and clears its hold flag. Accesses
   stay refused while its toggle is still held clear.

The order matters because the hold and the toggle reach the other domain
through separate synchronizers, which can settle one edge apart. A change
made one cycle after another is never seen before it, so the other half
never takes a cleared toggle for a new request or for the answer to a
waiting access.

While either half is held, an APB access ends after one wait cycle with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0 and has no effect. A request that
had reached the core before the reset is carried out once or not at all, and
its response is dropped.


Floorplan
=========

Partition
---------

The floorplan script derives the partition outline from the synthesized
netlist: the standard-cell area with every flip-flop counted as its scan
twin, plus the four SRAMs, at 56% starting utilization and a 1.6:1 aspect
ratio, wider than tall. The figures below are from the routed run of the
partition at commit cc2effc.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, flip-flops counted as scan flip-flops
     - 2,450 um2
   * - SRAMs, 4 x 16.72 x 42.0 um
     - 2,809 um2
   * - core at 56% and 1.6:1
     - 122.58 x 76.68 um (9,399 um2)
   * - die, with a 1.08 um margin
     - 124.74 x 78.84 um (1.58:1)
   * - cells placed
     - 16,595
   * - utilization after routing
     - 59.1%

The outline is close to the planned 125 x 78 um although the cell count is
well below the plan's 22,000, because the cell area (2,450 um2 against the
planned 2,640 um2) fell much less than the count. The partition has 3,921
flip-flops, which are large cells, against the 2,900 that the plan assumed.

Two SRAMs stacked are 84 um tall and do not fit the 76.68 um core height, so
the four SRAMs stand in one row along the south edge, at the end away from the
spine. Their signal pins are all on one edge (M4), and they block M1 to M4.
They are therefore placed in face-to-face pairs (one MY, one R0) with a pin
channel of 7.02 um between the two of each pair, and back to back between
pairs. The row is 4 x 16.72 um plus the two pin channels, 80.9 um of the
122.58 um core width. It stands at the first height above the core edge at
which the SRAM pins fall on M4 tracks, because the router finds no access to
them otherwise. The bank multiplexers sit in the pin channels with P3 and P4
at their open ends. The liveness flip-flops and their read trees lie between
them and the spine edge, where the beat bus enters.

All partition pins are on the spine edge, which is 78.84 um long. The edge
holds 478 signal pins besides the clock, on M4 and M6, about a sixth of the
2,870 tracks of those layers along the edge. From the south end, the lookup
and result pins take the first 30% of the edge, next to the channel that
carries them, the event pins with the clock, reset and scan enable the middle
36%, and the maintenance, error and scan chain pins the rest.

Top
---

The partitions stand in two columns of four along a central vertical spine.
The west column is placed R0 and the east column mirrored (MY), so that the
spine edge of each partition faces the spine. The floorplan script builds the
outline up from the partition's size, with strips and channels of at most 12
um, a 24 um spine and a north block of about 30 um, each snapped to the
placement grid, so that they keep their widths when the partition changes. The
figures below are from the routed top of the whole sign-off run T2 (commit
fc6f275).

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - total
   * - width
     - west strip 11.99 + partition 124.74 + spine 23.98 + partition 124.74 +
       east strip 11.99
     - 297.4 um
   * - height
     - south strip 11.90 + 4 partitions of 78.84 + 3 channels of 11.98 +
       north block 30.2
     - 393.4 um

The top is 297.4 x 393.4 um, or 1.323:1. Without the north block the outline
would be 297.4 x 363.2 um (1.22:1), and padding it to 1.3:1 would make a plain
band wider than 12 um. The north block takes that height and holds the shared
logic of the north end. The plan's 25 um block (run P3, 388.5 um) left the
wires from the walker and the master copy to the spine overflowing the
block's horizontal tracks at global route, so the block was raised to about
30 um. This departs from the plan's figure and awaits the plan's review.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - west strip
     - 11.99 um wide
     - L0 registers, slot counter and a ready gate synchronizer, lookup ports
       in the order of the partition rows
   * - east strip
     - 11.99 um wide
     - R0 registers, result ports in the order of the partition rows
   * - south strip
     - 11.90 um tall
     - E0 registers, a ready gate synchronizer, the restore registers, the
       APB slave and the APB half of the crossing, event, APB, clock, reset
       and scan ports under the spine
   * - spine
     - 23.98 um wide
     - E1 and M1 banks at each row, reset distribution, beat bus and
       maintenance buses
   * - north block
     - 297.4 x 30.2 um
     - walker, master liveness, registers and the core half of the APB
       crossing
   * - channels between rows
     - 11.98 um tall
     - lookup buses west of the spine and result buses east of it, with
       repeaters

The spine width is set by the beat bus. Its 263 wires (256 mask bits, three
bits of beat number, valid, set, commit and abort) run up the spine on M5,
whose 48 nm pitch gives about 500 tracks in 24 um, so the bus takes about half
of them and no clock or supply strap may use them. The read-back buses up to
the walker (62 bits from each pipe, 496 in all) and the maintenance buses down
to the M1 banks add 650 wires or more. They use M3 and M7 in the spine, and M7
over the spine edge of the partitions where the spine is full.

A 12 um channel carries the lookups of at most two rows west of the spine
(112 wires) and their results east of it (136 wires). That is at most about a
third of the 437 M4 and M6 tracks in the channel.

The north block holds most of the top's own logic. The master liveness copy
with its update logic is about 18,900 of the top's 32,312 cells at synthesis,
and the top's own cells take 4,810 um2 (run S3) against the north block's
about 9,000 um2. The rest of the block serves the dense wiring from the master copy
and the walker to the spine.

Layers
------

Partitions route on M1 to M6 and have their supply pins on M6. The top routes
signals on M1 to M7 and over a partition only on M7. M8 and M9 carry supply
only. The beat bus and the commit strobe run up the spine on M5 and turn into
the partitions on M4 and M6.

Spare cells
-----------

Both levels carry clusters of spare cells for fixes made in metal only.
Every register of a level lies within 20 um of a spare of each type, centre
to centre. A cluster holds two NAND2, two NOR2, two inverters, a buffer, an
AOI22, an OAI22, an AO22 (with an inverter on its select it serves as a
multiplexer, which the kit lacks), an XOR2, two HB4 hold-delay cells and two
flip-flops of each type that the level's registers use after scan insertion
(``SDFHx1``, and at the top ``DFFASRHQNx1`` too). All are LVT at the
kit's smallest drive. Every input is tied to a tie cell of the cluster and
every output is open. The gates and tie cells are don't-touch, and the spare
flip-flops are on no chain and outside the clock tree. No cluster stands in
the spine's channel corners. *Failover engine hand-off*, section Spare
cells, gives the count and how a spare is used.

``STATUS.uncorrectable_seen`` is in the RTL from release 1.3. Release 1.2
added it to the routed top of release 1.1 by a metal-only ECO, in which
every cell kept its place and orientation, the new logic and register were
made from spare cells of the north block, and only wiring changed. The
partition did not change. That ECO used spare cells of release 1.2's top
alone, and the next layout carries every spare unused. *Failover engine
hand-off*, section Metal-only ECO, gives the procedure with that ECO as its
example.


Timing budgets
==============

Budgets count from the mean clock arrival at the registers. The top's port
budgets come from the requirements and are listed in *Failover engine
integration notes*, section Port timing. Each top port has its register in
the strip next to it, so the top keeps most of the cycle on each of them. The
budgets are absolute and the same in both speed grades, so the part of the
cycle left inside the block shrinks by 108 ps at 833 ps. The tightest is
``event_ready``, whose 510 ps output budget leaves 403 ps at 941 ps and
295 ps at 833 ps for the register, its reset gate and the output buffer.

The ready gates need care. ``lookup_ready`` is gated by ``core_gate_n``, whose
release is a clocked path. From a single synchronizer under the spine it would
reach the farthest west-edge port through about 480 um of wire, an estimated
540 ps against the 443 ps left by the 470 ps budget. A separate gate
synchronizer is therefore placed in the west strip for ``lookup_ready``, next
to the one in the south strip for ``event_ready``. Both are released by the
same reset, and the ready registers stay low until the distributed reset ends,
so the two gates need not release in the same cycle.

The ready outputs' fall on an asserted reset is a plain combinational path,
from the ``rst_core_n`` port through the gate of ``reset_port_n`` in each
strip to the output. The constraints bound every path from ``rst_core_n`` to
one period (``set_max_delay -ignore_clock_latency``), the paths into the
synchronizers included, so that every stage sees the assertion in the same
cycle. At an output the output budget comes off that bound, which leaves the
times below.

.. list-table::
   :header-rows: 1

   * - output
     - output budget
     - fall at 941 ps
     - fall at 833 ps
   * - ``lookup_ready``, all eight bits
     - 470 ps
     - 471 ps
     - 363 ps
   * - ``event_ready``
     - 510 ps
     - 431 ps
     - 323 ps

A receiver that keeps to its budget thus sees the outputs low from the first
edge at which the core is sure to have sampled the reset. The layout flow
times the path like any other under the 833 ps constraints, which it closes
for both grades, and sign-off times it under each grade's constraints.
The reset also reaches the outputs through the clear pin of each gate
synchronizer's last stage, but that path is slower, and an AND output falls
with its first falling input, so it does not set the fall. The timers leave
a flip-flop's clear arc out in any case. The project's reset assertion check
times ``rst_core_n`` to the nine ready outputs on the routed top in each
grade with the clear arcs left out, as sign-off does. It fails when an
output misses its bound or has no timed path, and it lists the slower
clear-pin paths for information. Releases 1.1 and 1.2 had no gate on the
reset port, and their fall through the clear pins alone was timed by
neither the flow nor sign-off (*Failover engine design review*, section
Reset assertion of the ready outputs).

Partition ports
---------------

``failover_pipe`` has the ports below. Edges are those of the stage tables
under `Lookup pipeline`_, `Event path and liveness`_ and `Maintenance and
walker`_. A pulse is high for one cycle, after the edge named.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
   * - ``clk_core``
     - in
     - 1
     - the partition's clock
   * - ``rst_core_n``
     - in
     - 1
     - sampled by the pipe's reset register, the last of the five reset
       stages (*Failover engine interface*, section Resets)
   * - ``scan_en``
     - in
     - 1
     - test enable of the scan flip-flops and clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the partition's four chains
   * - ``lookup_valid``, ``lookup_index``, ``lookup_tag``
     - in
     - 1, 10, 16
     - sampled by P1 at edge 1 of the lookup
   * - ``lookup_slot``
     - in
     - 1
     - sampled by P1, one edge after L0 took the slot mark; the next edge
       is the slot edge
   * - ``result_valid``, ``result_adjacency``, ``result_tag``,
       ``result_no_live``
     - out
     - 1, 16, 16, 1
     - driven by P6 after edge 6 of the lookup, taken by R0 at edge 7
   * - ``ecc_corrected``, ``ecc_uncorrectable``
     - out
     - 1 each
     - pulse driven by P6 after edge 6, with the result of the lookup whose
       entry had the error
   * - ``event_valid``, ``event_beat``, ``event_set``, ``event_commit``,
       ``event_mask``
     - in
     - 1, 3, 1, 1, 256
     - sampled by E2 at edge 2 of the beat
   * - ``event_abort``
     - in
     - 1
     - sampled by E2 at edge 2 of the offending beat, with ``event_valid``
       low, because a beat that fails the framing check is discarded
   * - ``maint_valid``, ``maint_write``, ``maint_promote``, ``maint_epoch``,
       ``maint_index``, ``maint_data``
     - in
     - 1, 1, 1, 4, 10, 64
     - sampled by M2 at the edge that ends slot count 6, one edge after M1
   * - ``maint_rvalid``, ``maint_rdata``, ``maint_rstatus``
     - out
     - 1, 56, 2
     - driven by P5 after the third edge after the slot edge of the read
   * - ``maint_dropped``
     - out
     - 1
     - pulse after the edge of the drop, either the edge at which the
       promotion would enter the buffer or the update edge (edge 3) of the
       commit that drops it

Each pipe input is captured by a register at the spine edge, and each pipe
output comes straight from a register there. The partition's budget on a port
is the top's part of the path. For an input it is the clock-to-output of the
top's register plus the wire to the partition's pin. For an output it is the
wire from the pin to the top's register plus that register's setup time. The
estimates below were computed with the static timer on the slow corner's LVT
cells, with 5% derates, an SDFHx1 register at each end, BUFx4 repeaters every
80 um and M5 wire of 19.3 ohm/um and 0.172 fF/um. The register's
clock-to-output is 62 ps.

.. list-table::
   :header-rows: 1

   * - partition ports
     - top register
     - wire
     - estimate
     - margin in 565 ps
     - margin in 457 ps
   * - ``lookup_*`` inputs (with ``lookup_slot``)
     - L0, west strip
     - 160 um to the east column's pins
     - 188 ps
     - 377 ps
     - 269 ps
   * - ``event_*``, ``maint_*`` inputs and ``rst_core_n``
     - E1, M1 and reset registers of the row
     - 40 um, two partitions
     - 106 ps
     - 459 ps
     - 351 ps
   * - ``result_*`` outputs
     - R0, east strip
     - 160 um from the west column's pins
     - 155 ps
     - 410 ps
     - 302 ps
   * - ``maint_r*``, ``ecc_*`` and ``maint_dropped`` outputs
     - walker and counters, north block
     - 330 um from the south row
     - 300 ps
     - 265 ps
     - 157 ps

The partition keeps one absolute share of 348 ps of each port path, after
the 28 ps uncertainty, for the path between a pin and its edge register, and
the top gets the rest of the period on every partition port, in and out.
That is 565 ps at 941 ps and 457 ps at 833 ps. The share is the same in both
grades because one layout is signed off in both. A port path inside the
partition between two different shares would pass one grade and fail the
other. The share is set at 833 ps, where the top's side is shortest. The
longest top-side estimate, the walker and counter outputs to the north block,
needs 300 ps, and with the 30 ps allowed between the top's tree and the
partition's it leaves 127 ps of the 457 ps for detours around the SRAMs and
coupling on the long buses. A share above 348 ps would tighten the 941 ps
budgets, which release 1.1 met, so the share stays at the 348 ps that they
already leave. An input needs about 60 ps of it (an input buffer and the
setup time) and an output about 90 ps (the clock-to-output and an output
buffer), so both levels have margin in both grades. The
minimum delays are 0 on all partition ports, so the partition closes hold at
its edge registers against an arrival at the clock edge itself.

In ``shift`` mode all partition ports have the top's scan budget of 4.0 ns in
both grades,
in and out. The top's own wiring and the ``scan_en`` buffer tree add up to
about 0.5 ns (estimate), which the 6 ns left of the 10 ns period covers, and
the flat timing checks the sum. In ``func`` mode the top's scan ports get a
tenth of their clock's period outside (94 ps at 941 ps and 83 ps at 833 ps
for the ``clk_core`` chains, 1.0 ns for the ``apb_clk`` chain), because scan
data do not move in that mode.

The sign-off command times each level against its own budgets and does not
check that the levels' budgets match. The project's flat timing script
therefore times the routed top with the routed partitions in place at the
slow and fast corners, and its slack is the figure that counts across the
boundary.


Clock structure
===============

``clk_core`` enters on the south edge under the spine. A trunk on M7 runs up
the spine, with one tap for each partition row. The tap feeds both partitions
of its row, the row's E1 and M1 banks, and branches along the channels to the
west and east strips. Each partition builds its own tree, and the top
balances its tree to the latency that the partition's timing views give. The
trunk and its taps keep off the M5 tracks of the beat bus and the M4 and M6
tracks where the bus turns into the partitions.

``apb_clk`` enters beside it and reaches only the APB slave and the APB half
of the crossing in the south strip. The held request and response buses run
up the spine to the core half in the north block.

Clock gates are instantiated through the wrapper ``clock_gate`` around
``ICGx1_ASAP7_75t_L``, whose test enable is ``scan_en``.


Power
=====

A bump array at 48 um pitch covers the whole block, with VDD and VSS
alternating. Over the 297.4 x 393.4 um outline that is 6 columns by 8 rows,
24 bumps on each rail. The top grid uses M9 and M8 for supply only, as
straps 1.92 um wide every 3 um with the rails alternating, so that two straps
of each rail lie under every bump. M7 straps stand in pairs every 10.8 um
over the strips, channels, partitions and north block. Over each partition
a further strap stands halfway between each two, except within 5 um of its
edges, and the straps reach the partition's M6 pins. The spine has a pair at
18 um and a narrow pair at 9 um from its west edge, with stacks down to its
rails. The north block's rows beside the spine's mouth have no stacks, since
their horizontal tracks carry the walker's wires. Each bump is given to the
IR analysis as its own source points on the M9 straps under it, not as a whole
strap. Each partition has M1 and M2 rails and M5 and M6 straps, denser over
the SRAMs and the liveness flip-flops, where the virus current peaks. The
grid straps stay off the beat-bus tracks on M4 to M6.

IR-drop budget
--------------

The requirement is at most 3% static drop on each rail at 1.2 times the
power-virus power. Static drop is proportional to the current, so the limit is
3%/1.2 = 2.5% at the virus power, which sign-off measures. A partition's cells
see the top's drop to the partition's M6 pins plus the partition's own drop,
so the 2.5% is shared between the levels. The targets stand at the slow
corner, so the shares are counted of its 0.63 V supply, and the sign-off
configurations take power and IR drop at that corner.

.. list-table::
   :header-rows: 1

   * - level
     - share at virus power
     - at 0.63 V
   * - partition, from its M6 pins to its cells
     - 1.0%
     - 6.3 mV
   * - top, from the bumps to the partitions' pins
     - 1.5%
     - 9.5 mV
   * - total
     - 2.5%
     - 15.8 mV

The top's IR analysis must draw each partition's virus current. The sign-off
command loads a hardened block with the power of that block's own sign-off
run. The partition is tested where it stands, by the top's testbench, and its
power comes from the run ``+test=virus_workload``, with 1.5 mW added to the
SRAM model's own power for each of its four SRAMs. The top's run therefore
sees each of the eight partitions at its virus power, SRAMs included. If the
partition's run ever took its power from another workload, the top's
configuration would have to name the partition's virus figure itself, because
the top's drop would otherwise be measured on a fraction of the current.

The partition's sign-off run at commit cc2effc, made at the typical corner
before the configurations moved to the slow one, measured 20.5 mW on the
virus workload, 18.0 mW of it in the SRAMs, and a static drop of 0.60% on VDD
and 0.43% on VSS against the partition's 1.0% share. These figures are
estimates, because the SRAM power rests on the SRAM model and the 1.5 mW
estimate. The top's power and drop are not measured yet.

Power-virus workload
--------------------

All pipes look up in every open slot with toggling indices, each
maintenance slot carries a fill write, and events commit back to back. The
run ``+test=virus_workload`` drives this load and gives the activity for
power. Virus current peaks where the commit flip-flops and the SRAMs cluster,
so the partition's grid is densest there.


Test
====

Scan
----

Flip-flops are swapped for SDFHx1 after the floorplan and stitched by
location after the first global placement, in bands of equal count from south
to north for each clock. Each partition has four chains of 980 or 981
flip-flops (3,921 in all). The top has five chains in ``clk_core`` of about
1,650 flip-flops each and one in ``apb_clk`` of 95, so the top has 38 scan
inputs and 38 outputs, mapped as *Failover engine integration notes* gives
under Scan. The flip-flops of the asynchronous reset synchronizers are not
on a chain, and no chain ends on the first stage of a synchronizer. In the RTL
``scan_out`` is tied to 0, and the chains exist in the netlist after layout.

Testbench
---------

The top testbench drives all eight pipes, checks every result of every pipe,
and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. Its runs are
``virus_workload``, ``model_table``, ``model_events``, ``core_reset``,
``apb_reset``, ``walker`` and ``liveness_reads``, and *Failover engine design
review* names the cases that each covers. Besides those cases, ``model_table``
writes a double error for each of the 126 syndromes that two bit errors can
give, in every pipe. ``liveness_reads`` gives every path ID a lookup through
the primary read and one through the backup read, each with the path live and
with it dead, in every pipe. It loads 1,536 entries in two rounds of 768 with
three APB writes each, whose transfers follow one another without an idle
cycle, and takes about 300,000 cycles. The sustained run
``+test=virus_workload`` applies the power-virus workload and prints the lines
below, which the top's limits hold to the targets. Rates are counted over
whole eight-cycle frames aligned to the slot, from the first accepted lookup,
because the throughput target equals the design's ceiling.

.. list-table::
   :header-rows: 1

   * - line
     - target
     - design value
   * - ``FIGURE lookups_per_cycle``
     - at least 7.0 over all pipes
     - 7.0
   * - ``FIGURE cycles_per_beat``
     - at most 1.0
     - 1.0
   * - ``FIGURE lookup_latency_cycles``
     - at most 10
     - 7
   * - ``FIGURE event_latency_cycles``
     - at most 5
     - 4

Own checks
----------

The sign-off command does not measure some of the targets, and the project's
own scripts cover them: a scan shift simulation through each chain, a short
four-state simulation in which no control output is unknown after reset, the
flat timing across the hierarchy, the clock arrival at the port registers,
the SLVT share, the IR maps, the spare report (types, ties and every
register's reach to each spare type), the reset's assertion to the ready
outputs (section `Timing budgets`_), and a check of the placed design
against this floorplan (utilization, channel widths, keep-outs, pin sides,
macro orientation, routing layers and chains). SLVT cells are at most 28% of each
level. The checks that time, the IR checks and the four-state simulation run
in each grade on that grade's sign-off runs and constraints. Those that judge
the netlist or the layout alone run once, since both grades share them.


Special cases
=============

Promotion against commit
------------------------

A decision made before a commit must not land after it. The walker decides a
promotion on the liveness it samples at one edge, and the promotion is written
eight edges later. If a commit updates the liveness at any of these nine
edges, the first and the last included, the promotion is dropped by the epoch
rules in all pipes, and the sweep that the commit starts decides the entry
again. A lookup takes the promotion at P3 only at the edge that writes it, so
no lookup sees a promotion that a commit later drops.

The epoch cannot wrap while a promotion waits. The walker sends a decided
write at the next issue edge, before any other work, so a promotion is always
written eight cycles after its liveness sample. In that time at most two
events of six beats and one restore can commit, far fewer than the 16 values
of the 4-bit epoch.

Back-to-back events
-------------------

While events arrive back to back, a commit falls within the wait of every
promotion, so promotions are dropped until the events pause. Lookups stay
right meanwhile, because each lookup checks both of its paths itself. A
restore waits for the first gap between events, and is posted, so the APB is
not stalled by it.

Restore against newer link-down events
--------------------------------------

A restore that waits for a gap could otherwise revive a path that a newer
link-down event had cleared. While a restore is pending, each fault-monitor
beat of the restore's segment therefore removes its mask bits from the
restore when the beat is accepted, whether or not its own event later commits
or fails framing, and sets the sticky status bit ``restore_trimmed``. A post
copies the mask and segment as written, the copy is trimmed, and
``RESTORE_MASK`` reads back the copy. Beats accepted before the restore was
posted are older than the restore and stay overridden by it. The exact edges
are given in *Failover engine interface*, section Where requests meet.

Replicas that differ
--------------------

Error-free replicas can differ after a fault in a write path or after an
injected difference, and the code cannot tell which is right. The vote of the
walker settles it by majority. The tie rule makes the choice depend on the
replicas alone, so that the walker, an APB read and a later sweep all pick the
same value. With no readable replica the walker writes nothing, since no value
can be trusted, and the lookups of that entry keep reporting it as
uncorrectable.

Short resets and resets of one domain
-------------------------------------

A core reset that is shorter than a ``clk_core`` cycle may be missed by the
synchronizer. The whole core then stays out of reset, in all pipes alike,
while the ready outputs are held low by the gate. Because all pipes enter
reset in one cycle, a maintenance write that is buffered when the reset takes
hold is lost in all pipes, and one already written stays in all of them. A
short core reset that the APB half would have missed is held by the
four-phase handshake until the APB half has confirmed it.

A core reset sets all liveness to live and keeps the SRAM contents, and an
APB reset alone leaves the core running. The effect of either on each part of
the block is given in *Failover engine interface*, section Resets.

Aborted event after a partial clear
-----------------------------------

A framing error after the first beat reloads all ``shadow`` segments from
``live``, not only the segment of the aborting beat, so a clear from an
earlier beat of the aborted event does not reach ``live`` at the next commit.
