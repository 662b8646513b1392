==================================
Failover engine integration notes
==================================

The failover engine is delivered as the hardened top ``failover_top``, which
contains eight placed copies of the hardened pipe partition ``failover_pipe``
(``u_pipe0`` to ``u_pipe7``). Chip integration places the top as one block of
297.432 x 393.39 um under its own bump array, the die of the routed top of
run K4. The partition's views are delivered as well, for flat timing and for
the IR analysis. Ports, protocols and registers are given in *Failover
engine interface*, the design in *Failover engine specification*, and every
delivered file in *Failover engine hand-off*.

Release 1.4 comes in two speed grades from one layout of each level, laid
out against the 833 ps constraints and signed off at 941 ps and at 833 ps by
the release runs Z11 and Z12 on commit e54112c and Z14 and Z15 on commit
37591b4 (*Failover engine hand-off*). The partition is the layout of run P1
and the top that of run K4, and the figures below are those of these
layouts. Against release 1.3 the top's 440 lookup and result pins on the
west and east edges lie up to 1.68 um along their edges from their former
places, in the same order and on the same layers, and the partition is
unchanged. Both levels carry spare cells for
fixes made in metal only (section Spare cells). Release 1.2, which added
``STATUS.uncorrectable_seen`` to release 1.1's top by a metal-only ECO,
remains handed off from its commit a3803bf, and from release 1.3 the bit is
in the RTL.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - signal
     - to provide
   * - ``clk_core``
     - 941 ps (1.0627 GHz) in use, or 833 ps in the 1,200 MHz grade,
       10 ns in scan shift, setup uncertainty 28 ps and hold uncertainty
       8 ps
   * - ``apb_clk``
     - 10 ns, asynchronous to ``clk_core``, also 10 ns in scan shift
   * - ``rst_core_n``
     - active low, asserted and released at any time, held for at least two
       ``clk_core`` cycles with the clock running
   * - ``apb_rst_n``
     - active low, asserted and released at any time, held for at least two
       ``apb_clk`` cycles with the clock running
   * - ``scan_mode``
     - 0 in use, 1 in scan shift and capture
   * - ``scan_en``
     - 0 in use, 1 in scan shift

The two resets need no order between them, and either can be asserted alone.
Both clocks must run while their resets are low, because the resets are taken
synchronously inside the block. The core takes five ``clk_core`` edges to
enter or leave reset, as *Failover engine interface* gives under Resets. No
clock is divided or forwarded at the boundary.


Port timing
===========

Budgets are the delays outside the block, counted from the mean clock
arrival at the block's registers. Minimum delays are 0. In the constraints
every input is driven by ``BUFx2_ASAP7_75t_L`` and every output is loaded with
5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
   * - ``lookup_valid``, ``lookup_index``, ``lookup_tag``
     - func
     - 420 ps
     -
   * - ``lookup_ready``
     - func
     -
     - 470 ps
   * - ``result_valid``, ``result_adjacency``, ``result_tag``,
       ``result_no_live``
     - func
     -
     - 470 ps
   * - ``event_valid``, ``event_last``, ``event_mask``
     - func
     - 510 ps
     -
   * - ``event_ready``
     - func
     -
     - 510 ps
   * - ``apb_p*``
     - func
     - 4.0 ns
     - 4.0 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` bits 0 to
       36
     - func
     - 94 ps (83 ps at 833 ps)
     - 94 ps (83 ps at 833 ps)
   * - ``scan_in`` and ``scan_out`` bit 37
     - func
     - 1.0 ns
     - 1.0 ns
   * - all ports
     - shift
     - 4.0 ns
     - 4.0 ns

The budgets hold in both speed grades, with ``clk_core`` at 941 ps and at
833 ps, and only the scan ports' functional budgets follow the period. The
lookup budgets assume the parser beside the west edge, and the event
budgets the fault monitor across the die. Scan data do not move in ``func``
mode, and their budgets are those of ``shift``. In ``func`` the scan ports
keep a tenth of their clock's period outside the block, so that every path
through them stays timed within one cycle while their wires cross the die from
the south edge. Bit 37 of the scan buses belongs to the chain clocked by
``apb_clk``. ``rst_core_n`` and ``apb_rst_n`` are asynchronous, and each is
bounded to one period of its own clock from its port to the reset
synchronizers and ready gates, with no hold check. ``lookup_ready`` and
``event_ready`` also fall combinationally when ``rst_core_n`` is asserted,
within that period less their output budget.

Results cannot be held back. The receiver takes one result for each pipe in
any cycle. ``event_ready`` is high except around a core reset, so the fault
monitor gets no back-pressure in use.


Pins and layers
===============

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``lookup_valid``, ``lookup_index``, ``lookup_tag``, ``lookup_ready``,
       grouped by pipe in the order of the partition rows
   * - east
     - ``result_valid``, ``result_adjacency``, ``result_tag``,
       ``result_no_live``, grouped by pipe in the order of the partition rows
   * - south, under the spine
     - ``event_*``, ``apb_*``, ``clk_core``, ``apb_clk``, ``rst_core_n``,
       ``apb_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   * - north
     - none

Each partition has all its pins on its spine edge, which faces the central
spine of the top. The exact pin positions are those of the LEF views.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply
   * - partition
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - top
     - M1 to M7, and only M7 over a partition
     - M7 straps down to the partitions' pins, M8 and M9

M8 and M9 carry supply only, and the bumps sit on M9. No chip wiring crosses
the block.


Supply
======

The block is fed by a bump array at 48 um pitch over its whole area, with VDD
and VSS alternating, laid out in *Failover engine specification*, section
Power. The chip's bump map must match these positions, because the IR
analysis feeds each bump as its own source points on the M9 straps under it.
``make bump-sources-top`` writes those points from the top's floorplan, and
``failover_top.bumps.csv`` in the hand-off gives every bump's rail and centre.

The static drop on each rail is at most 3% at 1.2 times the power-virus
power, measured from the bumps and shared between the partition and the top
as the specification derives. Drop in the package and the bumps is outside
this budget.

The top's IR analysis draws each of the eight partitions at the partition's
own virus power, with 1.5 mW (1.7 mW at 833 ps) added to the SRAM model's
own power for each of its four SRAMs. An abstract of a hardened partition
carries no current of its own. A chip-level IR analysis must therefore load
each ``failover_pipe`` instance with the power of the partition's virus run
as well, or it measures the top's logic alone.


Power
=====

The power-virus workload looks up in every open slot of every pipe with
toggling indices, writes in every maintenance slot, and commits events back
to back. In use the power is lower. The current peaks over the liveness
flip-flops and the SRAMs of each partition.

.. list-table::
   :header-rows: 1

   * - figure
     - at 833 ps
     - at 941 ps
     - runs
   * - power of each ``failover_pipe`` on the virus workload at SS
     - 22.72 mW
     - 20.20 mW
     - Z12, Z11
   * - power of the top's own cells
     - 6.36 mW
     - 5.81 mW
     - Z15, Z14
   * - power of the block, eight partitions and the top
     - 188.1 mW
     - 167.4 mW
     - Z15, Z14
   * - partition's own static drop on VDD, against its 1.0% share
     - 0.35%
     - 0.31%
     - Z12, Z11
   * - partition's own static drop on VSS, against its 1.0% share
     - 0.32%
     - 0.29%
     - Z12, Z11

The figures come from sign-off at the slow corner (SS, 0.63 V, 100 C). All
of them are estimates, because the SRAM power rests on the SRAM model and
an added estimate for each macro.


Views
=====

Each level is built under ``build/`` from a clean checkout by make, with the
rules and targets given in *Tools*, sections Build layout and Make targets.
Every target runs the stages before it where needed. The top's stages read
the partition's LEF and Liberty views, so the partition is built first.

.. list-table::
   :header-rows: 1

   * - view
     - ``failover_pipe``
     - ``failover_top``
     - make target
   * - GDS
     - ``build/pipe/final.gds``
     - ``build/top/final.gds``, with the partition's GDS as one cell placed
       eight times
     - ``final-pipe``, ``final-top``
   * - LEF
     - ``build/pipe/views/failover_pipe.lef``
     - ``build/top/views/failover_top.lef``
     - ``views-pipe``, ``views-top``
   * - Liberty
     - ``build/pipe/views/failover_pipe_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
     - ``build/top/views/failover_top_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
     - ``views-pipe``, ``views-top``
   * - netlist
     - ``build/pipe/final.v``
     - ``build/top/final.v``, with the partitions as instances of
       ``failover_pipe``
     - ``final-pipe``, ``final-top``
   * - SPEF
     - ``build/pipe/final.spef``
     - ``build/top/final.spef``
     - ``final-pipe``, ``final-top``
   * - SDC
     - ``constraints/failover_pipe.func.sdc`` (941 ps),
       ``failover_pipe_1200.func.sdc`` (833 ps), ``.shift.sdc``
     - ``constraints/failover_top.func.sdc`` (941 ps),
       ``failover_top_1200.func.sdc`` (833 ps), ``.shift.sdc``
     - none, committed

``make handoff-views`` gathers these views of both levels under
``build/handoff/failover_pipe/`` and ``build/handoff/failover_top/``, named
after the level, together with a netlist without fill, decap and tap cells,
the scan chain files, the pin map, the spare map with its report and the
top's bump map. ``make handoff`` adds the reports of the sign-off runs of both levels
in both grades, the constraints of each mode and corner as each run
resolved them, the whole block's IR analysis in each grade and a manifest of every file with its hash. The LEF
views and the partition's Liberty views are also committed in ``views/``,
and each level's sign-off compares them with a fresh build.

The slow, typical and fast views are those of the SS, TT and FF corners.
ASAP7 has one set of extraction rules, so one SPEF serves every corner. Each
Liberty view is written in a session with its corner alone loaded, from the
functional constraints without their driving cells, so that the fast view
keeps the fast clock-to-output. The top's views are written with the
partition's views loaded. The partition's views carry its own port budgets,
which are derived in *Failover engine specification*, section Timing
budgets.


Scan
====

The top has 38 scan inputs and 38 scan outputs. Each chain stays in one clock
domain, so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - chain
     - length
   * - 4\ *p* + *c*, *p* = 0 to 7, *c* = 0 to 2
     - chain *c* of ``u_pipe``\ *p*
     - 980 flip-flops
   * - 4\ *p* + 3, *p* = 0 to 7
     - chain 3 of ``u_pipe``\ *p*
     - 981 flip-flops
   * - 32 to 36
     - top chains in ``clk_core``
     - 1,663 or 1,664 flip-flops
   * - 37
     - top chain in ``apb_clk``
     - 97 flip-flops

The lengths are those of the scan flush of the routed top of run K4 with the
partition of run P1, and every chain passes the flush. Both clocks shift at
10 ns (100 MHz) with ``scan_mode`` and ``scan_en`` at 1. The longest chain
then loads in about 17 us. Chains are stitched in the layout and exist only
in the routed netlist. The scan flip-flop has an inverting output only, so
the shifted data inverts at each flip-flop, and the pattern generator must
read the stitched netlist. Clock gates pass the clock in shift through their
test enable (``scan_en``), and ``scan_mode`` holds the internal resets
inactive. The flip-flops of the asynchronous reset synchronizers and the
spare flip-flops are on no chain.

In release 1.2 a spare flip-flop of the top holds
``STATUS.uncorrectable_seen`` and stands on one of the top's chains in
``clk_core`` (bits 32 to 36). That chain is one flip-flop longer than in
release 1.1, and its data arrive at ``scan_out`` with the opposite polarity.
The chain files of release 1.2's hand-off give its length and polarity.
From release 1.3 the bit is an ordinary register of the RTL, stitched like
every other, and the chain lengths are those of the table above.


Spare cells
===========

Both levels carry clusters of spare cells, so that a fix found after the
masks are made can be made in metal only. Each partition holds 180 spare
cells in 12 clusters (P1), and the top holds 986 in 58 clusters (K4), each
cluster with its own tie cells. Every register lies within 20 um of a spare
of each type, at most 17.4 um in the partition and 18.81 um in the top.
Every spare input is tied within its cluster and every output is open, and
the clock pins of the spare flip-flops are tied, so the spares are outside
both clock trees. The spare map of each level in the hand-off gives the
cell, cluster and place of every spare, and *Failover engine hand-off*,
section Spare cells, gives the types and how a spare is used.

Release 1.2 used some of the top's spares for the metal-only ECO that adds
``STATUS.uncorrectable_seen``. The used gates take their inputs from the
design in place of their ties, and one spare ``SDFHx1`` in the north block
joins a leaf of the ``clk_core`` tree and a scan chain. The top's outline,
pins and cells do not change. The coverage that the unused spares leave is
given in *Release 1.2*, and the procedure in *Failover engine hand-off*,
section Metal-only ECO. These used spares belong to release 1.2's top
alone. From release 1.3 the bit is in the RTL, and release 1.4's layouts
carry every spare of both levels unused.


Known limitations
=================

* The receiver of results cannot stall them.
* Each pipe takes no lookup in one cycle of eight, so the block's ceiling is
  7.0 lookups a cycle.
* A core reset makes every path live and ends all commands. The table is
  kept, and the fault monitor has to send again the state of every path that
  is down. Lookups accepted in the two cycles before the reset is asserted
  give no result.
* The table holds no defined contents after power-up until it is filled.
  Lookups before the fill can give any adjacency or an error, and are
  counted as ECC errors.
* While events come back to back, promotions are dropped until the events
  pause. A restore waits for a cycle without a beat between two events, so a
  fault monitor that never pauses holds restores back.
* Each APB access crosses to ``clk_core`` and takes at least one and up to 8
  ``apb_clk`` wait cycles. No access completes while ``apb_rst_n`` is low,
  and accesses are refused with ``apb_pslverr`` during a core reset and for
  about 10 ``apb_clk`` cycles after either reset ends.
* Counters saturate at 0xFFFF.
* ``PATHS`` is fixed at 1536 for the hardened build. A path ID at or above it
  reads as dead.
* Power and IR drop figures are estimates, because they rest on the SRAM
  model and the 1.5 mW estimate for each SRAM. The SRAM has a typical timing
  view only, so paths through it are timed with a 10% derate.
* Hold at the fast corner has +10.1 ps flat across both levels in both
  grades (own checks). The clock offset at the partitions' edges takes up
  to 9.4 ps of the 30 ps that their port budgets leave, in both grades
  (own checks of each grade, *Failover engine hand-off*,
  section Clocks).
* The open points of the implementation are listed in *Failover engine
  hand-off*, section Known weaknesses and open items.
