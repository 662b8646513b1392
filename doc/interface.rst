=========================
Failover engine interface
=========================

The failover engine is seen as one block, ``failover_top``, with eight lookup
ports, one event port, an APB slave and the test ports. A bus that carries
*W* bits for each pipe is packed, with pipe *p* in bits
``[W*p+W-1:W*p]``. The design behind these ports is described in *Failover
engine specification*, and port budgets, pins and views in *Failover engine
integration notes*. The block is built with ``PATHS`` = 1536, and the values
below that depend on it are given for that size.


Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``lookup_valid``
     - in
     - 8
     - ``clk_core``
     - a lookup is offered to pipe *p*
   * - ``lookup_index``
     - in
     - 80
     - ``clk_core``
     - table index, 10 bits for each pipe
   * - ``lookup_tag``
     - in
     - 128
     - ``clk_core``
     - tag returned with the result, 16 bits for each pipe
   * - ``lookup_ready``
     - out
     - 8
     - ``clk_core``
     - pipe *p* accepts a lookup at the next edge
   * - ``result_valid``
     - out
     - 8
     - ``clk_core``
     - a result of pipe *p* is present
   * - ``result_adjacency``
     - out
     - 128
     - ``clk_core``
     - chosen adjacency, 16 bits for each pipe
   * - ``result_tag``
     - out
     - 128
     - ``clk_core``
     - the lookup's tag, 16 bits for each pipe
   * - ``result_no_live``
     - out
     - 8
     - ``clk_core``
     - the entry gives no live path
   * - ``event_valid``
     - in
     - 1
     - ``clk_core``
     - a beat is offered
   * - ``event_last``
     - in
     - 1
     - ``clk_core``
     - the beat is the last of its event
   * - ``event_mask``
     - in
     - 256
     - ``clk_core``
     - the beat's clear mask, 1 for a path that went down
   * - ``event_ready``
     - out
     - 1
     - ``clk_core``
     - the event port accepts a beat at the next edge
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - the access ends
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - the access was refused
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and the clock gates' test enable, 0 in use
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in use
   * - ``scan_in``
     - in
     - 38
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 38
     -
     - scan chain outputs, 0 in the RTL

Edges named below are rising edges of ``clk_core`` unless ``apb_clk`` is
named. A port's outputs are defined once the core is out of reset. Where a
valid bit is 0, the data outputs that go with it carry no meaning.


Lookups
=======

A lookup is accepted at an edge where ``lookup_valid`` and ``lookup_ready`` of
its pipe are both high. ``lookup_ready`` does not depend on ``lookup_valid``,
so a lookup can be offered and withdrawn in any cycle. Each pipe accepts at
most one lookup at each edge.

``lookup_ready`` is low in one cycle of every eight, the maintenance slot,
which falls in the same cycle for all eight pipes. After reset it is high for
seven cycles and low in the eighth, and the pattern then repeats. The cycles
of a frame are numbered by the slot count, 0 to 7, with count 7 the
maintenance slot. ``lookup_ready`` is also low from the moment ``rst_core_n``
is asserted until the core has left reset, and after a pulse that left the
core running (see Resets).

A lookup accepted at edge *n* gives exactly one result. ``result_valid`` of
its pipe is high in the cycle after edge *n* + 7, and the result is taken at
edge *n* + 8. Results come in the order of acceptance and cannot be held
back. The lookup latency, counted from the accepting edge to the edge that
launches the result, is 7 cycles.

The entry's fields and its code are given in *Failover engine specification*,
sections Lookup pipeline and SEC-DED code. A path is live when its ID is
below ``PATHS`` and its liveness bit is 1.

.. list-table::
   :header-rows: 1

   * - entry, in order of precedence
     - ``result_no_live``
     - ``result_adjacency``
   * - invalid (bit 0 is 0), or uncorrectable
     - 1
     - 0
   * - primary path live
     - 0
     - primary adjacency
   * - backup valid and backup path live
     - 0
     - backup adjacency
   * - otherwise
     - 1
     - 0

``result_tag`` is the lookup's tag. A single-bit error is corrected before
the choice. Each result counts in ``ECC_CORRECTED`` or ``ECC_UNCORRECTABLE``
of its pipe when its entry had such an error, and an uncorrectable one also
sets ``STATUS.uncorrectable_seen``.

Each pipe runs from its own replica, but the replicas and the liveness change
in the same cycle in all pipes. Equal lookups accepted at the same edge in
different pipes therefore give equal results.


Events
======

A beat is accepted at an edge where ``event_valid`` and ``event_ready`` are
both high. ``event_ready`` is 1 except around a core reset, so the port
takes one beat at every edge in use. It is low from the moment
``rst_core_n`` is asserted until the core has left reset, and after a pulse
that left the core running (see Resets).

An event is exactly ``PATHS``/256 beats (six), and ``event_last`` is 1 with
the last beat only. The beats of an event need not be in consecutive cycles.
Beat *k* of an event carries paths 256\ *k* to 256\ *k* + 255, with path
256\ *k* + *i* in ``event_mask[i]``. A 1 marks the path as down, and a 0
leaves it as it is.

The event takes effect in the same cycle in all pipes. If its last beat is
accepted at edge *e*, lookups accepted at edge *e* - 1 and later use the new
liveness, and lookups accepted at edge *e* - 2 and earlier use the old one.
The event latency, counted from edge *e* to the liveness read of the first
lookup that uses it (five edges after that lookup was accepted), is therefore
4 cycles. The liveness is updated, and ``MASTER_LIVE`` and the epoch in
``STATUS`` change, at edge *e* + 3, which is called the event's update edge.

A beat with ``event_last`` before the last beat's place, or a last beat
without ``event_last``, is a framing error. The event is then discarded with
the offending beat, ``FRAMING_ERRORS`` counts one, and the next beat starts a
new event. A discarded event changes no liveness.


APB
===

The slave follows the APB protocol with wait states and error response. An
access has a setup cycle (``apb_psel`` 1, ``apb_penable`` 0) followed by an
access phase (``apb_penable`` 1) that lasts until ``apb_pready`` is 1.
``apb_prdata`` and ``apb_pslverr`` are valid in the cycle where
``apb_pready`` is 1, and ``apb_prdata`` is 0 for a write or a refused access.
All accesses are 32 bits wide.

Every register is in ``clk_core``, so every access crosses. ``apb_pready`` is
registered, so every access has at least one wait cycle. In normal operation
``apb_pready`` rises at most 8 ``apb_clk`` cycles after the access phase
begins. The number of wait cycles depends on the phase of the two clocks, and
the testbench accepts any number up to that bound.

An access completes with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no
effect in these cases:

* an address that is not mapped, including any address with
  ``apb_paddr[1:0]`` other than 0 and ``MASTER_LIVE`` words at or above
  ``PATHS``/32 (48),
* a command written while the previous command of the same kind is pending,
* a ``TABLE_COMMAND`` write with both bits 1 and 0 set,
* any access while either half of the crossing is held by a reset (see
  Resets). Such an access ends after one wait cycle.


Registers
=========

Addresses are byte addresses of 32-bit words. Bits that the table does not
name read 0 and ignore writes. A write to a read-only register has no effect
and no error. A write-only register reads 0. A counter (access RC) counts up
to 0xFFFF and stays there, and any write clears it. All registers are reset
by the core reset and keep their values through an APB reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x464F0600
     - [31:16] 0x464F, [15:0] ``PATHS``
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - [0] sweep_enable, [1] scrub
   * - 0x008
     - ``STATUS``
     - RO, bits 4 and 5 W1C
     - 0x00000000
     - [0] table_busy, [1] fill_busy, [2] restore_pending, [3] sweep_active,
       [4] restore_trimmed, [5] uncorrectable_seen, [11:8] master epoch
   * - 0x010
     - ``TABLE_INDEX``
     - RW
     - 0
     - [9:0] entry index
   * - 0x014
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - payload [31:0]
   * - 0x018
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - [23:0] payload [55:32]
   * - 0x01C
     - ``TABLE_COMMAND``
     - WO
     -
     - [0] write, [1] read
   * - 0x020
     - ``TABLE_RDATA_LO``
     - RO
     - 0
     - good copy [31:0] of the last table read
   * - 0x024
     - ``TABLE_RDATA_HI``
     - RO
     - 0
     - [23:0] good copy [55:32]
   * - 0x028
     - ``TABLE_RSTATUS``
     - RO
     - 0
     - [2p+1:2p] status of pipe *p* in the last table read
   * - 0x030
     - ``FILL_FIRST``
     - RW
     - 0
     - [9:0] first index of a fill
   * - 0x034
     - ``FILL_LAST``
     - RW
     - 0
     - [9:0] last index of a fill
   * - 0x038
     - ``FILL_COMMAND``
     - WO
     -
     - [0] start
   * - 0x040
     - ``INJECT_MASK``
     - RW
     - 0
     - [7:0] pipes whose next APB table write is inverted
   * - 0x044
     - ``INJECT_PATTERN_LO``
     - RW
     - 0
     - codeword bits [31:0] to invert
   * - 0x048
     - ``INJECT_PATTERN_HI``
     - RW
     - 0
     - codeword bits [63:32] to invert
   * - 0x050
     - ``RESTORE_SEGMENT``
     - RW
     - 0
     - [2:0] segment to restore
   * - 0x054
     - ``RESTORE_COMMAND``
     - WO
     -
     - [0] post
   * - 0x060 + 4\ *w*, *w* = 0 to 7
     - ``RESTORE_MASK``\ *w*
     - RW
     - 0
     - mask bits [32\ *w* + 31:32\ *w*], 1 for a path to restore
   * - 0x100 + 8\ *p*
     - ``ECC_CORRECTED[p]``
     - RC
     - 0
     - [15:0] corrected lookup results of pipe *p*
   * - 0x104 + 8\ *p*
     - ``ECC_UNCORRECTABLE[p]``
     - RC
     - 0
     - [15:0] uncorrectable lookup results of pipe *p*
   * - 0x140
     - ``MISMATCHES``
     - RC
     - 0
     - [15:0] sweep entries with a readable replica and a replica that was
       not clean or differed from the good copy, promoted ones included
   * - 0x144
     - ``FRAMING_ERRORS``
     - RC
     - 0
     - [15:0] discarded events
   * - 0x148
     - ``PROMOTIONS_DROPPED``
     - RC
     - 0
     - [15:0] promotions dropped by a commit
   * - 0x14C
     - ``PROMOTIONS``
     - RC
     - 0
     - [15:0] promotions sent by the walker
   * - 0x400 + 4\ *w*, *w* < ``PATHS``/32
     - ``MASTER_LIVE[w]``
     - RO
     - 0xFFFFFFFF
     - master liveness bits [32\ *w* + 31:32\ *w*], 1 for a live path

``CONTROL.sweep_enable`` lets each commit start a sweep of the table, and
clearing it ends the sweep in progress. Each commit sets the sweep count to
1,024, and each decision on a sweep entry counts it down by one. ``CONTROL.scrub`` makes the sweep run
without end while ``sweep_enable`` is 1, and starts it at once, without a
commit. ``STATUS.sweep_active`` is 1 while the sweep count is not 0, a sweep
entry is in hand or its decided write waits to be sent. Under scrub it reads
0 between an entry's decision without a write and the next entry's read. ``STATUS.restore_trimmed`` is set when a pending
restore loses a mask bit to a newer link-down beat, and is cleared by writing
1 to bit 4 of ``STATUS``. ``STATUS.uncorrectable_seen`` is set by an
uncorrectable result of any pipe, at the edge at which the result counts in
that pipe's ``ECC_UNCORRECTABLE``, or would count if the counter did not
stand at 0xFFFF. A corrected result does not set it. It is cleared by
writing 1 to bit 5 of ``STATUS``. The two sticky bits are cleared
separately, so a write of 1 to bit 4 leaves bit 5, and a write of 1 to bit 5
leaves bit 4. Each status in ``TABLE_RSTATUS`` is 0 for clean, 1
for corrected and 2 for uncorrectable. An entry with a readable replica and a
replica that was not clean or differed from the good copy counts in
``MISMATCHES``, whether the walker then repaired or promoted it. ``PROMOTIONS_DROPPED`` counts each
dropped promotion once, although all eight pipes drop it.

``STATUS.uncorrectable_seen`` exists from release 1.2, in which a metal-only
ECO of the top built it from spare cells. From release 1.3 it comes from the
RTL, with the same function. In release 1.1 bit 5 of ``STATUS`` reads 0 and
ignores writes. ``ID`` does not change between these releases. The bit
serves a fault handler, which reads ``STATUS`` anyway. It shows whether any
pipe has answered a lookup from an uncorrectable entry since the bit was
last cleared or the core was reset. Without it the handler has to read the
eight ``ECC_UNCORRECTABLE`` counters, each an access through the crossing.

Commands
--------

.. list-table::
   :header-rows: 1

   * - write
     - starts
     - pending while
     - ends when
   * - ``TABLE_COMMAND`` bit 0
     - table write of ``TABLE_DATA`` at ``TABLE_INDEX`` to all pipes
     - table_busy is 1
     - the write leaves the walker for the pipes
   * - ``TABLE_COMMAND`` bit 1
     - table read of ``TABLE_INDEX`` from all pipes
     - table_busy is 1
     - ``TABLE_RDATA`` and ``TABLE_RSTATUS`` hold the result
   * - ``FILL_COMMAND`` bit 0
     - fill of ``FILL_FIRST`` to ``FILL_LAST`` with ``TABLE_DATA``
     - fill_busy is 1
     - the write of ``FILL_LAST`` leaves the walker
   * - ``RESTORE_COMMAND`` bit 0
     - restore of the paths in ``RESTORE_MASK`` in segment
       ``RESTORE_SEGMENT``
     - restore_pending is 1
     - the restore has entered the event path

A command is posted. Its APB write ends once the core has taken it, and its
progress shows in ``STATUS``. A write of 0 to a command register does
nothing and is never refused. When table_busy or fill_busy falls, the write has left the walker,
and every lookup accepted after that uses the new entry (see Where requests
meet).

A table write stores the payload with its check bits. A table read reads all
eight replicas and returns the good copy, the payload that most readable
(clean or corrected) replicas hold, with a tie going to the value of the
lowest-numbered pipe among the tied values. With no readable replica
``TABLE_RDATA`` keeps its previous value, and ``TABLE_RSTATUS`` shows why. A
table read writes nothing, counts nothing and starts no repair.

After power-up the SRAMs hold no defined contents, so the table is filled
before use. A fill writes one index in each frame in which the walker has no
earlier work, in rising order. With ``FILL_FIRST`` above ``FILL_LAST`` it
writes nothing and fill_busy stays 0. A fill of the whole table takes 1,024
frames, or 8,192 cycles.

A restore sets the paths of its mask in one segment and commits, as described
under Events. A segment at or above ``PATHS``/256 (6 and 7) holds no path, so
such a restore changes no liveness but still commits and advances the epoch.

Error injection
---------------

The next table write, and only a write started by ``TABLE_COMMAND``, stores
its codeword with the bits of ``INJECT_PATTERN`` inverted in the pipes that
``INJECT_MASK`` selects. The write takes the mask and the pattern when the
core accepts it, and ``INJECT_MASK`` reads 0 from then on. Writes of the
walker (repairs, promotions and fills) are not inverted.

.. list-table::
   :header-rows: 1

   * - to create
     - ``INJECT_PATTERN_HI``
     - ``INJECT_PATTERN_LO``
   * - a corrected error (payload bit 0)
     - 0x00000000
     - 0x00000001
   * - an uncorrectable error (payload bits 0 and 1)
     - 0x00000000
     - 0x00000003
   * - a replica that differs and decodes clean (payload bit 0 with check bits
       0 to 2)
     - 0x07000000
     - 0x00000001


Resets
======

Each reset is asserted asynchronously and may be released at any time. It
must stay low for at least two cycles of its own clock, with that clock
running, to take effect. A shorter pulse either resets its domain as
described below or leaves it running, and never part of it. No port of that
domain takes a transfer while the pulse lasts in either case. After a core
pulse that leaves the core running, ``lookup_ready`` and ``event_ready`` stay
low until after the fifth ``clk_core`` edge after the release, and no lookup
or beat is accepted while they are low.

Core reset alone
----------------

When ``rst_core_n`` is asserted, ``lookup_ready`` and ``event_ready`` fall at
once, without waiting for an edge. The core samples the reset at each edge
and passes it through five register stages, the same for every register of
the pipes and the top. Counting the first edge that samples ``rst_core_n``
low as edge 1, the reset reaches every register at edge 5, and every
register holds its reset value from edge 6 on. A reset that changes close to
an edge can be sampled one edge later.

* Lookups accepted at the last two edges before edge 1, in the two cycles
  before the reset was asserted, lose their results.
* Lookups accepted earlier give their correct results, the last of them in
  the cycle after edge 5. No result appears after that until new lookups are
  accepted.

The fall of ``lookup_ready`` and ``event_ready`` is combinational from the
``rst_core_n`` port. It reaches each output within one ``clk_core`` period
of the assertion less that output's budget, and sign-off times it against
that bound in each grade (*Failover engine specification*, section Timing
budgets, gives the figures). A receiver that keeps to the output budgets
therefore sees both outputs low at every edge that comes one period or more
after the assertion. An earlier edge is edge 1 at the latest, and a lookup
or a beat that the receiver takes as accepted there is lost, like the
lookups of the two edges before edge 1.

Release works the same way. Counting the first edge that samples
``rst_core_n`` high as edge 1, the release reaches every register at edge 5.
``lookup_ready`` and ``event_ready`` rise together after edge 5, and a lookup
and a beat can be accepted at edge 6 and later. The cycle that ends at edge 6
has slot count 0, so the first maintenance slot is the eighth cycle.

.. list-table::
   :header-rows: 1

   * - part
     - after a core reset
   * - table contents
     - kept. A maintenance write whose slot edge is edge 6 or earlier is
       stored in all pipes, and a later one is lost in all pipes.
   * - liveness
     - all paths live in every pipe and in ``MASTER_LIVE``, epoch 0
   * - event in progress
     - discarded without counting
   * - registers
     - reset values, counters 0, ``INJECT_MASK`` 0, ``TABLE_RDATA`` 0
   * - table command, fill, restore, sweep
     - ended, and the STATUS bits are 0
   * - APB
     - accesses refused (see below) until the crossing's reset handshake ends

The APB half of the crossing sees the core reset at most 4 ``apb_clk``
cycles after ``rst_core_n`` is asserted. From then until the crossing's reset
handshake ends, every APB access completes with ``apb_pslverr`` = 1 after one
wait cycle. An access that was waiting for its response ends the same way,
and its request was carried out once or not at all. The handshake ends about
10 ``apb_clk`` cycles after ``rst_core_n`` is released, and at most 16.

The fault monitor has to send again the state of any path that is down,
because the reset makes every path live.

APB reset alone
---------------

While ``apb_rst_n`` is low, ``apb_pready`` stays 0 and no access completes.
``apb_prdata`` is 0 from the fourth ``apb_clk`` edge of the reset until the
next access completes. An APB reset leaves the core running. Lookups, events, the table, the liveness,
the registers and every command already taken by the core carry on. A request
that was in the crossing is carried out once or not at all, and its response
is dropped. After the release, accesses complete with ``apb_pslverr`` = 1
after one wait cycle until the crossing's reset handshake ends, about 10
``apb_clk`` cycles after ``apb_rst_n`` is released and at most 16. The first
access after that is answered normally.

Both resets
-----------

With both resets asserted the effects add. The crossing is released when the
later of the two handshakes ends.


Where requests meet
===================

Lookup and table write
----------------------

Every maintenance operation leaves the walker at the edge that ends slot
count 4, enters the pipes' buffers at the edge *M* that ends the maintenance
slot (count 7), and is carried out at *M* + 2, the edge that ends count 1 of
the next frame. For a table write, a fill write or a repair write, lookups of
that index accepted at *M* - 2 and later use the new entry, and lookups
accepted before *M* - 2 use the old one, in all pipes. table_busy (or
fill_busy, for the last write of a fill) falls when the write leaves the
walker at *M* - 3, so a lookup accepted after ``STATUS`` has shown it at 0
uses the new entry. A written entry with injected errors is seen with those
errors by every lookup from *M* - 2 on.

A promotion that is not dropped is used by lookups of its index accepted at
*M* - 1 and later. The first of them takes it at the edge that writes it. The
promoted entry gives the same result as the old one as long as the liveness
it was decided on holds, so a promotion alone changes no result.

Commit and promotion
--------------------

The walker decides a promotion on the master liveness sampled at the edge that
ends slot count 1, and the promotion is written at the edge that ends count 1
of the next frame, eight edges later. It is stored only if no commit of an
event or a restore updates the liveness at any of these nine edges, the first
and the last included. Otherwise it is dropped in all pipes and counted once
in ``PROMOTIONS_DROPPED``. A promotion decided before a commit is therefore
never stored after that commit, and no result whose liveness read follows the
commit is made from it. A promotion stored before a commit stays and is used
by later lookups, even when the commit restored the old primary. If sweeps are
enabled, the sweep that the commit starts decides the entry again.

Lookup and event
----------------

The boundary is exact and the same in all pipes, as given under Events. A
lookup accepted at edge *a* uses every event whose last beat was accepted at
edge *a* + 1 or earlier, and every restore applied at edge *a* + 1 or
earlier.

Restore and events
------------------

A pending restore is applied at the first edge *t* at which no beat is
accepted and no event is in progress. It then acts like the last beat of an
event accepted at edge *t*, so lookups accepted at *t* - 1 and later use it.
Under back-to-back events it waits for the first edge without a beat between
two events.

Each beat of the restore's segment (beat *k* of an event is segment *k*) that
is accepted while the restore is pending removes its 1 bits from the restore
mask, whether or not its own event commits later or fails framing.
``STATUS.restore_trimmed`` is set when a bit is removed, and ``RESTORE_MASK``
reads back the trimmed mask. A beat accepted after edge *t* comes after the
restore and clears its paths again. A beat accepted before the restore was
posted is older, and the restore overrides it.

APB table command and walker
----------------------------

APB table commands are queued to the walker. The walker finishes the entry in
hand, including any write it decided, and then carries out the APB command
before any further fill or sweep entry. An APB write to an entry that a sweep
has just decided to promote is therefore stored after the promotion (or after
its drop) and stands.

Fill and sweep
--------------

At each entry boundary a fill entry goes before a sweep entry, so a sweep
waits while a fill runs and resumes when it ends. Commits during the fill
still start or extend the sweep, which decides every entry after the last
commit once it resumes. APB table commands run between fill entries. Where
two writes meet on one index, the one that the walker carries out later
stands.

Two commands of a kind
----------------------

A command written while the previous one of the same kind is pending is
refused with ``apb_pslverr`` = 1 and ignored. A table write and a table read
are one kind. Commands of different kinds can be pending together.

Operand registers
-----------------

A command copies its operands at the edge at which the core accepts it. Writes
to the operand registers are never refused and never change a command that is
pending, and the next command uses the values written last.

.. list-table::
   :header-rows: 1

   * - command
     - operands copied when it is accepted
   * - table write
     - ``TABLE_INDEX``, ``TABLE_DATA_LO``, ``TABLE_DATA_HI``,
       ``INJECT_MASK``, ``INJECT_PATTERN_LO``, ``INJECT_PATTERN_HI``
   * - table read
     - ``TABLE_INDEX``
   * - fill
     - ``FILL_FIRST``, ``FILL_LAST``, ``TABLE_DATA_LO``, ``TABLE_DATA_HI``
   * - restore
     - ``RESTORE_SEGMENT``, ``RESTORE_MASK0`` to ``RESTORE_MASK7``

``INJECT_MASK`` clears at the edge that accepts a table write. A posted
restore is a copy of the mask as written, and the copy is trimmed by newer
beats and read back in ``RESTORE_MASK``. A mask word written while no restore
is pending reads back at once. A word written while a restore is pending is
kept for the next post and reads back from that post on. Until then
``RESTORE_MASK`` reads the posted copy, also after the restore has been
applied. ``RESTORE_SEGMENT`` reads back the value written.

Counters and clears
-------------------

An event counted in the same ``clk_core`` cycle as a clearing write is kept,
and the counter reads 1. A trim of the restore mask in the same cycle as a
write that clears ``restore_trimmed`` leaves the bit at 1, and an
uncorrectable result in the same cycle as a write that clears
``uncorrectable_seen`` leaves that bit at 1. Seen from the APB the order of a
clear and such an event is free.

Reading the master liveness
---------------------------

Each ``MASTER_LIVE`` word is read in one ``clk_core`` cycle, so a word never
mixes two commits. Words read one after another can come from different
commits. The epoch in ``STATUS``, read before and after, shows whether a
commit came between.

Access during a reset
---------------------

While either half of the crossing is held by a reset, every access completes
after one wait cycle with ``apb_pslverr`` = 1 and has no effect, and while
``apb_rst_n`` is low no access completes, as given under Resets.
