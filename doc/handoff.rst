========================
Failover engine hand-off
========================

The failover engine is handed to chip integration as the hardened top
``failover_top``, which holds eight placed copies of the hardened partition
``failover_pipe`` (``u_pipe0`` to ``u_pipe7``). Both levels are built in
ASAP7 and judged at the slow corner (SS, 0.63 V, 100 C). Ports, protocols
and registers are given in *Failover engine interface*, and the chip-level
requirements on clocks, resets and pins in *Failover engine integration
notes*.

Release 1.4 is handed off. It has release 1.3's function, with lookup and
event ports that take a transfer only where their ready output shows it,
and comes in two speed grades (section Speed grades). Each level is laid
out once against the 833 ps constraints, and its one GDS is signed off at
941 ps and at 833 ps. The partition is the layout of run P1, unchanged from
release 1.3, and the top that of run K4, and the figures below are those of
these two layouts. ``make handoff`` writes every view under
``build/handoff/``, one folder for each level, from the routed layouts and
from the whole sign-off runs of each level in both grades. The release runs
are these. ``make signoff`` built both layouts from the sources in a clean
clone of commit e54112c, which carries the record, and ran the partitions'
release runs there (run B4 of *Release 1.4*). The tops' release runs, the
own checks and the hand-off ran in the same clone on commit 37591b4, which
adds the top's rebuilt LEF in ``views/`` and nothing else (run B5):

.. list-table::
   :header-rows: 1

   * - grade
     - level
     - configuration
     - run
   * - 1,200 MHz (833 ps)
     - partition
     - ``failover_pipe_1200``
     - Z12
   * - 941 ps
     - partition
     - ``failover_pipe``
     - Z11
   * - 1,200 MHz (833 ps)
     - top
     - ``failover_top_1200``
     - Z15
   * - 941 ps
     - top
     - ``failover_top``
     - Z14

All four end in SIGNOFF PASS with the release bars: Z12 and Z11 with 29 and
31 checks passed, Z15 and Z14 with 30 and 32. The checks ``frozen``,
``antenna`` and ``levels`` do not apply to either partition configuration,
``rebuilt`` and ``faults`` do not apply to ``failover_pipe_1200`` nor to
``failover_top_1200``, and ``frozen`` and ``antenna`` to neither top. The
project's own checks of each grade (flat timing, the clock offset at the
partitions' edges, the reset assertion of the ready outputs, the block IR,
the scan flush, the spare report and the SLVT share) pass in the same run on
the same layouts, with the figures given in the sections below. The SLVT share is
0.3% in the partition and 5.0% in the top, against at most 28%.

``build/handoff/MANIFEST.txt`` names the commit, the verdict of each run and
the size and SHA-256 of every other file in the hand-off. The hand-off fails
when a sign-off run read another layout or other constraints than the ones
handed off, or timed ``clk_core`` at another period than its grade's.

Release 1.2 changed the top alone, by the metal-only ECO ``status_sticky``
that adds ``STATUS.uncorrectable_seen`` to release 1.1's top. It remains
built and handed off from its commit a3803bf, as section Metal-only ECO
describes, and *Release 1.2* gives its sign-off runs and their figures.
From release 1.3 the bit is in the RTL, so the ECO does not apply to the
layouts of releases 1.3 and 1.4.


Speed grades
============

The block comes in two speed grades from one layout. Each level has one
GDS, one netlist and one set of abstracts, and two sets of functional
constraints, which differ only in the period of ``clk_core``. The flow
closes the 833 ps constraints, and each grade is signed off on the same
layout by its own two configurations, the partition before the top.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core``
     - functional constraints
     - sign-off configurations
     - own checks
   * - the requirements' grade
     - 941 ps (1.0627 GHz)
     - ``failover_pipe.func.sdc``, ``failover_top.func.sdc``
     - ``failover_pipe``, ``failover_top``
     - ``make own-checks-941``
   * - 1,200 MHz
     - 833 ps
     - ``failover_pipe_1200.func.sdc``, ``failover_top_1200.func.sdc``
     - ``failover_pipe_1200``, ``failover_top_1200``
     - ``make own-checks-1200``

The shift constraints serve both grades. The top's port budgets and the
partition's share of 348 ps of each port path are absolute and the same in
both grades, so only the part of the cycle left inside the block changes
(*Failover engine specification*, section Timing budgets). Each top
configuration takes its ``levels`` item and the partitions' power from its
own grade's partition run, and the own checks of a grade read that grade's
two runs.

The 1,200 MHz grade is defined by the 833 ps constraints. A part that
meets them is sold in the 1,200 MHz grade, and any other part
in the requirements' grade at 941 ps. A chip that uses the block in the
1,200 MHz grade times it with the 833 ps constraints.

The hand-off holds the layout views of each level once, and the
constraints and reports of each grade beside them. ``sdc/`` of each level
holds both grades' functional constraints, the shift constraints, and the
constraints as each sign-off run resolved them, named after its
configuration. ``reports/941/`` and ``reports/1200/`` of each level hold
the reports of that grade's sign-off run, and ``block_ir/941/`` and
``block_ir/1200/`` the block's IR drop of each grade.


Views
=====

Each level's folder holds the files below, named after the level (``L``
stands for ``failover_pipe`` or ``failover_top``). Layout views are copies of
the final stage of the level's flow under ``build/pipe/`` or ``build/top/``.
Reports are copies from the level's sign-off run under
``build/signoff/<level>/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``L.gds``
     - merged GDS with the kit's cells and, at the top, the partition's GDS
       as one cell placed eight times (the SRAM ``fakeram_256x64`` has no
       layout in the kit and stays an empty cell)
     - final stage (``make final-pipe``, ``make final-top``)
   * - ``L.def``
     - routed DEF with fill, taps and decaps
     - final stage
   * - ``L.lef``
     - abstract with the outline, pins and obstructions, written with the
       slow view
     - ``make views-pipe``, ``make views-top``
   * - ``L_slow.lib``, ``L_typical.lib``, ``L_fast.lib``
     - timing model of each corner, each written in a session with that
       corner alone loaded
     - ``make views-pipe``, ``make views-top``
   * - ``L.v``
     - final netlist without fill, decap and tap cells, with the same cells
       and nets as the netlist that sign-off writes from the DEF
     - final stage, filtered by ``make handoff-views``
   * - ``L.physical.v``
     - final netlist with every placed cell
     - final stage
   * - ``L.spef``
     - parasitics of the layout's extraction, for every corner
     - final stage
   * - ``sdc/L.func.sdc``, ``sdc/L_1200.func.sdc``, ``sdc/L.shift.sdc``
     - functional constraints of each grade and the shift constraints of
       both, as committed in ``constraints/``
     - source
   * - ``sdc/C.MODE.PROCESS.sdc``
     - constraints of each mode as the sign-off run of configuration ``C``
       (``L`` or ``L_1200``) read them at SS, TT and FF, with each port
       delay counted from a named register clock pin
     - sign-off run, ``timing/MODE/PROCESS/effective.sdc``
   * - ``L.scan_chains.csv``
     - each chain's scan input and output, clock, length, output polarity
       and the partitions it passes through
     - ``scripts/scan_chains.py`` on the final netlist
   * - ``L.scan_order.csv``
     - every flip-flop of each chain in shift order, position 1 next to the
       scan input, a partition's flip-flops under its instance name
     - ``scripts/scan_chains.py``
   * - ``L.pins.csv``
     - every pin shape with its layer, centre, size and die edge
     - ``scripts/pin_map.py`` on the final DEF
   * - ``failover_top.bumps.csv``
     - every bump with its rail, row, column, centre and the M9 straps under
       its pad
     - ``scripts/pin_map.py``, with the bump rule of
       ``scripts/bump_sources.py``
   * - ``L.spares.csv``
     - every spare cell and tie cell with its cell, type, cluster, centre
       and orientation in the routed layout
     - ``scripts/spare_report.py`` on the final DEF and the level's spare
       list
   * - ``L.spare_report.txt``
     - the spare report of the routed layout that wrote the spare map: the
       count of each type in every cluster, the tie cells, and the register
       farthest from a spare of each type
     - ``scripts/spare_report.py``
   * - ``reports/G/signoff.json``
     - the verdict, figures, checks and input hashes of the sign-off run of
       grade ``G`` (``941`` or ``1200``)
     - sign-off run
   * - ``reports/G/timing/MODE.PROCESS.setup.rpt``, ``.hold.rpt``
     - worst paths of each mode and corner
     - sign-off run
   * - ``reports/G/power_instances.tsv``
     - power of every instance on the virus workload at SS
     - sign-off run
   * - ``reports/G/ir/NET.log``, ``NET.voltage.csv``
     - static IR analysis of the level and the voltage at every cell's
       supply pin
     - sign-off run
   * - ``block_ir/G/report.txt``, ``log.txt``, ``VDD.png``, ``VSS.png`` (in
       ``build/handoff/``)
     - static drop of the whole block from the bumps to every cell at 1.2
       times the virus power of grade ``G``, with a map of each rail
       (``log.txt`` holds the same report as the analysis printed it)
     - ``scripts/block_ir.py`` on the grade's two sign-off runs

The LEF and Liberty files lose the writer's first comment line. The
partition's LEF and Liberty views are also committed in ``views/``, and the
partition's sign-off compares them with each new build (its ``[[rebuilt]]``
entries). The top's LEF is committed there as well and is compared in the
same way by the top's sign-off. The top's Liberty views are not committed.


Corners, modes and constraints
==============================

.. list-table::
   :header-rows: 1

   * - view
     - process
     - supply
     - temperature
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
   * - ``typical``
     - TT
     - 0.70 V
     - 25 C
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C

The targets stand at the slow corner. Sign-off times setup and hold at all
three corners with 5% derates (10% on the SRAM, whose only timing view is a
typical one), and takes power and IR drop at SS. ASAP7 has one set of
extraction rules, so one SPEF serves every corner. Sign-off extracts the
layout again with via resistances of its own, and times with that
extraction, which stays in ``parasitics/`` of its run folder. On release
1.1's layouts it held 28.3 pF of net capacitance in the partition and
198.4 pF in the top, against 30.8 pF and 210.8 pF in the handed-off SPEF
(runs W5 and T4, the same nets in both). With its own extraction and its
own choice of the mean-arrival reference, the flow reads the port paths of
release 1.3's top up to 21.4 ps better than sign-off does (K3 against E2,
section Known weaknesses and open items).

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held inputs
     - port budgets
   * - ``func``
     - ``clk_core`` 941 ps (833 ps in the 1,200 MHz grade), ``apb_clk``
       10 ns asynchronous, setup uncertainty 28 ps, hold 8 ps
     - ``scan_en`` 0, ``scan_mode`` 0
     - the top's as in *Failover engine integration notes*, section Port
       timing, and 565 ps (457 ps at 833 ps) in and out on every port of
       the partition
   * - ``shift``
     - both clocks 10 ns
     - ``scan_en`` 1, ``scan_mode`` 1 (top)
     - 4.0 ns in and out on every port of both levels

The committed constraints count each port delay from the mean clock arrival
at the level's registers, with a procedure that the sign-off command
provides. The resolved files in ``sdc/`` need no such procedure, because
each port delay there names the register clock pin that sat at the mean
arrival at that corner. The Liberty views were written from the functional
constraints less their ``set_driving_cell`` lines, because the timing model
would otherwise count the driver into every arc. The committed constraints
are in ps and fF, and the resolved files in ns and fF.


What the integrator must hold
=============================

Clocks
------

Both clocks enter the top on its south edge under the spine. The top's tree
balances the partitions' registers to its own. The figures below come from
the flat timing of the own check of the 833 ps grade
(``make clock-report-top-1200``), which reads the layouts of K4 and P1 as
sign-off extracted them in runs Z15 and Z12. The spare flip-flops have no clock and
are left out.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - run
   * - ``clk_core`` insertion, mean at the top's registers
     - 408.3 ps
     - 257.2 ps
     - own check at 833 ps, flat
   * - ``clk_core`` insertion, mean at each partition's registers
     - 401.6 to 405.8 ps
     - 247.0 to 253.4 ps
     - own check at 833 ps, flat

A partition's port budgets leave 30 ps for the offset between its tree and
the top's at its edge. Both grades leave the same 30 ps, because the
partition keeps the same share of each port path in both. The offset is the
mean arrival at a partition's edge registers less that at the top's
registers across the edge. The clock report of each grade
(``make clock-report-top-941`` and ``clock-report-top-1200``) prints the
largest offset and its margin to the 30 ps, in
``build/checks/<grade>/clock_report_top.log``.

.. list-table::
   :header-rows: 1

   * - grade
     - largest offset
     - margin
     - run
   * - 833 ps
     - 9.4 ps (``u_pipe1``, SS)
     - 20.6 ps
     - own check at 833 ps
   * - 941 ps
     - 9.4 ps (``u_pipe1``, SS)
     - 20.6 ps
     - own check at 941 ps

Release 1.1's top took up to 27.7 ps of the 30 ps, a margin of 2.3 ps (T4
with W5). A chip that times the partitions flat must hold the offset within
the 30 ps.

Boundary budgets
----------------

The top's port budgets, loads and drivers are those of *Failover engine
integration notes*, section Port timing, and count from the mean arrival at
the top's registers. Each partition port has 565 ps outside the partition
in ``func`` at 941 ps, 457 ps at 833 ps, and 4.0 ns in ``shift``, with a
minimum of 0, which the partition's views carry.

The table gives the worst slack of each level alone and of both levels
timed flat. The flat timing is the own check of each grade
(``scripts/flat_timing.py``), which reads K4 and P1 as sign-off extracted
them in the release runs of each grade. The top's sign-off times the partitions by their
Liberty views.

.. list-table::
   :header-rows: 1

   * - timing
     - at 833 ps
     - at 941 ps
     - runs
   * - partition, setup at SS
     - +102.9 ps
     - +102.9 ps
     - Z12, Z11
   * - partition, register to register setup at SS
     - +105.3 ps
     - +120.6 ps
     - Z12, Z11
   * - partition, hold at FF
     - +10.1 ps
     - +10.1 ps
     - Z12, Z11
   * - top, setup at SS
     - +24.0 ps
     - +132.0 ps
     - Z15, Z14
   * - top, hold at FF
     - +10.8 ps
     - +10.8 ps
     - Z15, Z14
   * - flat across both levels, setup at SS
     - +24.1 ps
     - +132.1 ps
     - own checks at 833 ps and 941 ps
   * - flat across both levels, hold at FF
     - +10.1 ps
     - +10.1 ps
     - own checks at 833 ps and 941 ps

The partition's worst setup is an output path, from ``p5_payload[22]`` to
``maint_rdata[22]``. Its budget is the same absolute share in both grades,
so its slack is the same in both. The top's worst setup at 833 ps is the
reset's path from ``rst_core_n`` to ``lookup_ready[6]`` (section Resets),
and the next are ``event_valid`` into the data gate at +24.9 ps and ``event_mask`` at +34.8 ps (Z15). The top's worst hold is a scan hop in the west strip, from ``u_west.g_pipe[4].index[2]`` to ``u_west.g_pipe[5].tag[3]``, in
both grades.

Supply and bumps
----------------

The block is fed by 48 bumps at 48 um pitch, six columns by eight rows, 24 on
each rail, VDD where the row and the column add up to an even number. Each
16 um pad sits over two M9 straps of its rail. ``failover_top.bumps.csv``
gives every bump's centre, and the first, ``VDD_r0c0``, is at
(28.716, 28.695) um from the die's lower left corner. The chip's bump map
must match these positions, because the IR analysis feeds each bump at its
own points on those straps. The supply is 0.63 V at the slow corner, where
the drop is judged, and 0.70 V nominal.

The requirement allows a static drop of 3% on each rail at 1.2 times the
power-virus power. The sign-off runs analyse each level at the virus power
itself, the partition from its M6 pins and the top from the bumps, with each
partition drawing the power of its own grade's partition run.
``scripts/block_ir.py`` adds each partition's own drop to the top's drop at
that partition's supply pins, and scales the sum by 1.2, since static drop
is linear in the current.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - run
   * - partition's own drop at 833 ps, share 1.0%
     - 0.35%
     - 0.32%
     - Z12
   * - partition's own drop at 941 ps, share 1.0%
     - 0.31%
     - 0.29%
     - Z11
   * - top's own drop at 833 ps, share 1.5%
     - 1.33%
     - 1.18%
     - Z15
   * - top's own drop at 941 ps, share 1.5%
     - 1.18%
     - 1.05%
     - Z14
   * - whole block at 1.2 times the 833 ps virus power, limit 3%
     - 2.02%
     - 1.42%
     - ``make block-ir-1200`` in B5
   * - whole block at 1.2 times the 941 ps virus power, limit 3%
     - 1.80%
     - 1.26%
     - ``make block-ir-941`` in B5

The power on the virus workload at SS is given below. The block's figure
is the sum of eight partitions and the top's own cells.

.. list-table::
   :header-rows: 1

   * - power
     - at 833 ps
     - at 941 ps
     - runs
   * - each partition
     - 22.72 mW
     - 20.20 mW
     - Z12, Z11
   * - the top's own cells
     - 6.36 mW
     - 5.81 mW
     - Z15, Z14
   * - block
     - 188.1 mW
     - 167.4 mW
     - Z15, Z14

Each partition's power counts its four SRAMs at the SRAM model's own power
plus an added estimate for each macro, the requirement's 1.5 mW at 941 ps,
scaled with the clock to 1.7 mW at 833 ps. These currents are estimates, and
so are all the power and drop figures that rest on them. A chip-level IR
analysis must load each ``failover_pipe`` instance with its grade's
partition power, because its abstract carries no current.

Scan
----

Both clocks shift at 10 ns with ``scan_mode`` and ``scan_en`` at 1. Every
flip-flop is on a chain except the twelve asynchronously reset flip-flops of
the reset synchronizers and ready gates in ``u_apb``, ``u_south`` and
``u_west``, which have no scan twin, and the spare flip-flops (section Spare
cells). No chain mixes clocks. The scan flip-flop has an inverting output
only, so data invert at every stage, and the output column of the chain file
gives the polarity at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chain
     - clock
     - length
   * - 4\ *p* + *c*, *p* 0 to 7, *c* 0 to 2
     - chain *c* of ``u_pipe``\ *p*
     - ``clk_core``
     - 980
   * - 4\ *p* + 3
     - chain 3 of ``u_pipe``\ *p*, inverted at ``scan_out``
     - ``clk_core``
     - 981
   * - 32 to 36
     - the top's own chains
     - ``clk_core``
     - 1,663 or 1,664
   * - 37
     - the top's own chain
     - ``apb_clk``
     - 97

These lengths are those of the scan flush of K4's netlist with P1's
partition in place, an own check that passes on every chain. The flush
takes out the spare flip-flops by the spare lists. The longest chain loads
in about 17 us.

Resets
------

``rst_core_n`` and ``apb_rst_n`` need no order between them, and either may
be asserted alone. Each must stay low for at least two cycles of its own
clock with that clock running. The core reset reaches every register of the
top and the pipes five ``clk_core`` edges after it is sampled, in the same
cycle everywhere, and is released the same way. APB accesses are refused
with ``apb_pslverr`` from the core reset until about 10 ``apb_clk`` cycles
after it ends. *Failover engine interface*, section Resets, gives the edge
counts and what each reset leaves behind. In shift mode ``scan_mode`` holds
both resets inactive.

``lookup_ready`` and ``event_ready`` fall on an asserted ``rst_core_n``
through a plain combinational path from the port, the gate of
``reset_port_n`` in each strip. The constraints bound the path to one
``clk_core`` period less the output budget, and sign-off times it in each
grade like any other path (*Failover engine specification*, section Timing
budgets). The own check of each grade (``make reset-assertion-top-941`` and
``reset-assertion-top-1200``) times the same paths on the routed top with
the flow's extraction, and fails when an output misses its bound or has no
timed path. Its self-test fails on damaged copies of the top.

.. list-table::
   :header-rows: 1

   * - output
     - fall, own checks on K4
     - bound at 941 ps
     - bound at 833 ps
   * - ``lookup_ready``, eight bits
     - 304.5 to 336.8 ps
     - 471 ps
     - 363 ps
   * - ``event_ready``
     - 205.6 ps
     - 431 ps
     - 323 ps

All nine outputs meet their bounds in both grades. Sign-off reads the
slowest, ``lookup_ready[6]``, at 339.0 ps against 363 ps at 833 ps, a slack
of +24.0 ps at SS, which is the top's worst setup in that grade (Z15).
The ready outputs of release 1.2's top miss this bound at 941 ps (section
Known weaknesses and open items).


Spare cells
===========

Both levels carry clusters of spare cells, so that a functional fix after
the masks are made can be made in metal only. Every register of a level lies
within 20 um of a spare of every type, measured centre to centre on the
routed layouts of release 1.4 (P1 and K4), which carry every spare unused.
In the ECO'd top of release 1.2 this holds for the unused spares of every
type but ``nand2`` (section Metal-only ECO, Spares left after the ECO).
Each cluster holds the cells below,
all LVT at the smallest drive of the kit, and its own tie cells.

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - per cluster
     - use
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - logic
   * - ``inv``, ``buf``
     - ``INVx1``, ``BUFx2``
     - 2, 1
     - logic, repeaters
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - logic
   * - ``ao22``
     - ``AO22x1``
     - 1
     - a 2-input multiplexer with one ``inv`` on its select, since the kit has
       no multiplexer cell
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - comparators, parity
   * - ``hb``
     - ``HB4xp67``
     - 2
     - hold delay, since a metal-only fix can add no delay cell
   * - ``flop``
     - ``SDFHx1`` (both levels), ``DFFASRHQNx1`` (top)
     - 2 of each
     - registers, of the types that the design's registers use after scan
       insertion
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - 2, 1 (top)
     - one tie-low cell for the gates, one for the flip-flops, and a tie-high
       cell for the set and reset pins of ``DFFASRHQNx1``

Every spare input is tied, and every spare output is open. The spare gates,
their tie cells and tie nets are don't-touch, so no repair, resizing or
buffer removal changes them. The spare flip-flops are not don't-touch,
because the clock tree builder stops at a don't-touch flip-flop. Their clock,
data, scan-enable and scan-in pins are tied low, so they are on no scan chain
and outside the clock tree, and the spare report shows them unchanged in the
routed layout.

The spares are placed by the layout stage ``spares`` of each level
(``flow/common/spares.tcl``), which runs after placement and scan stitching
and before the clock tree. It chooses the fewest cluster sites from a grid
that bring every register within 16.5 um of a site, which leaves the rest of
the 20 um for the spread of a cluster's cells and for later legalization. No
cluster stands over a partition, an SRAM, a blockage or the first 6 um of the
spine beside each channel. ``build/pipe/spares.txt`` and
``build/top/spares.txt`` list the spares and their tie cells. In the
hand-off, ``L.spares.csv`` gives every spare and tie cell with its instance,
cell, type, cluster, final centre and orientation, from
``scripts/spare_report.py`` on the final DEF, and ``L.spare_report.txt``
holds the report of the check that wrote it.

The routed layouts of release 1.4 hold the spares below, as the spare
report of the own checks gives them. The top's clusters also hold 174 tie
cells.

.. list-table::
   :header-rows: 1

   * - figure
     - ``failover_pipe`` (P1)
     - ``failover_top`` (K4)
   * - clusters
     - 12
     - 58
   * - spare cells
     - 180, 15 a cluster
     - 986, 17 a cluster
   * - share of the level's synthesized cells
     - 1.27% of 14,205
     - 3.14% of 31,380, the partitions not counted
   * - largest distance from a register to the nearest spare of a type,
       limit 20 um
     - 17.4 um
     - 18.81 um

The block holds 8 x 180 + 986 = 2,426 spare cells. The top's share lies
above the 2.5% that was planned, because its registers stand in the spine,
the north block and the strips, where each cluster reaches only a narrow
band, so the 20 um rule sets the count.

A spare gate is used by taking its inputs off the tie net and connecting
them to the nets of the fix. The tie cell stays, since it still ties the
cluster's other spares. A spare output is connected in place of the gate it
replaces.

A spare flip-flop joins the design as follows:

#. Clock. Its ``CLK`` pin is taken off the tie net and joined to the leaf
   net of the ``clk_core`` tree (``apb_clk`` for the APB slave's registers)
   that drives the registers next to the cluster. The new register's
   arrival must be timed against the registers it talks to at SS and FF,
   and a hold miss is mended with the cluster's ``HB4xp67`` cells.
#. Scan. Its ``SE`` pin is joined to the scan-enable net of the neighbouring
   registers. The chain that serves the cluster is opened at a hop between
   two of its registers on the same clock: ``SI`` takes the ``QN`` of the
   register before it, and its ``QN`` feeds the ``SI`` of the register after
   it. The chain grows by one, and since ``SDFHx1`` inverts, the chain's
   polarity at ``scan_out`` flips. The scan order and chain files are then
   written again with ``scripts/scan_chains.py``, and the scan flush is run.
   Hold at FF has little room at either level (+10.1 ps at worst in the
   partition, Z11 and Z12, and +10.8 ps in the top, Z14 and Z15), so a new
   hop that misses hold takes an ``HB4xp67`` of the cluster.
#. The flip-flop leaves the spare list, so that the floorplan and scan
   check, the scan flush, the clock report and flat timing count it as a
   register again.

The spare ``DFFASRHQNx1`` cells of the top have no scan twin. Like the
twelve reset synchronizer flip-flops, a used one stays off the chains, and
its ``SETN`` or ``RESETN`` pin may be taken off the tie-high net.


Metal-only ECO
==============

A functional fix after the masks are made is applied as a metal-only ECO to
the routed database of a released level. Every cell, with its place and
orientation, fill included, stays as released, and only wiring changes, so
that the masks of the base layers can be reused. This section gives the
procedure, with release 1.2's ECO ``status_sticky`` as its worked example.
That ECO adds ``STATUS.uncorrectable_seen`` (*Failover engine interface*,
section Registers) to release 1.1's top from the top's spare cells, and the
partition does not change. The figures of the ECO (the gate table, the nets
rewired and rerouted, the layers changed and the timing of the joined clock
leaf) are in *Release 1.2*.

The ECO's files, scripts, make rules and sign-off configuration stand in
commit a3803bf, on which release 1.2 was signed off, and every path and make
target in this section is given as it is there. The main line no longer
holds them, because from release 1.3 the bit is in the RTL (section The bit
in the RTL below). A later metal-only ECO starts from the commit of the
release that it changes, takes these scripts and make rules from commit
a3803bf, and has a folder of its own under ``eco/``, its own sign-off
configuration, the digest of the DEF that it starts from, and the spare list
of that layout less any spares that an earlier ECO of the same layout used.

Building release 1.2
--------------------

Release 1.2 is built from its own commit (``git checkout a3803bf``) with the
make targets of that commit.

.. list-table::
   :header-rows: 1

   * - command at a3803bf
     - result
   * - ``make final-top``
     - release 1.1's partition and top from the sources to the routed top,
       ``build/top/final.def``, the ECO's base
   * - ``make eco-src synth-eco eco-top``
     - the patched sources, their synthesis, and the ECO's stages on the
       routed top up to ``build/eco/final.odb`` (section Stages)
   * - ``make signoff-pipe signoff-eco``
     - the whole sign-off of the partition and then of the ECO'd top
   * - ``make own-checks-pipe own-checks-eco``
     - the project's own checks of the partition and of the ECO'd top
   * - ``make handoff``
     - the hand-off of release 1.2 (section Hand-off of the ECO'd top)
   * - ``make signoff``
     - all of the above from a clean checkout, run with ``-k``

At commit a3803bf and every earlier commit, each sign-off configuration now
fails its ``lock`` check, which is expected. The locked limit files gained
those of the 1,200 MHz grade (``signoff/failover_pipe_1200.limits.toml`` and
``signoff/failover_top_1200.limits.toml``) after release 1.2, and those
commits do not hold them. A sign-off run there therefore ends in SIGNOFF
FAIL, and the verdicts of release 1.2 remain those of its release runs R5
and R6, which passed ``lock`` before the grade's limits were added.

Sources
-------

At commit a3803bf the RTL, testbench, reference model and layout scripts are
those of release 1.1, so that ``make`` builds release 1.1's databases there.
The ECO keeps its own files in ``eco/status_sticky/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``, ``bench.patch``, ``model.patch``
     - the changes to the RTL, the testbench and the reference model, as
       patches against release 1.1's sources
   * - ``patch.v``
     - the difference logic, written against nets of the released layout
   * - ``bind.tsv``
     - the pins of the released layout that the difference logic and the new
       register connect to
   * - ``barred.txt``
     - spares that the plan must not use, each with its reason
   * - ``edit.tcl``, ``route.tcl``, ``final.tcl``
     - the layout stages on the released database
   * - ``status_unit_tb.sv``
     - unit test of the patched status registers
   * - ``cases_check.py``
     - holds the patched model's bench programs to the committed
       ``tests/cases``, which may differ in ``STATUS`` bit 5 alone
   * - ``faults/``
     - deliberate bugs of the ECO, which sign-off's ``faults`` check plants

At that commit ``make eco-src`` copies ``rtl/``, ``tb/``, ``model/`` and
``designs/`` to ``build/eco/src/``, applies every patch of the folder there
in the order of their names, and writes
``build/eco/src/designs/failover_top.json``, which names the patched files.
The scripts ``scripts/eco_plan.py`` and ``scripts/eco_splice.py`` do not
depend on the ECO. ``eco/eco.mk`` names the ECO's folder, and the make rules
of the stages hold the base's digest, the cell types that the patch may be
mapped onto and the part of the layout whose spare clusters the plan may
use.

Stages
------

The stages write under ``build/eco/``, and each runs again only when one of
its inputs changes. ``make synth-eco`` runs the synthesis, and ``make eco-top``
runs the base check and stages 4 to 9.

.. list-table::
   :header-rows: 1

   * - stage
     - made by
     - writes
   * - 1, base check
     - ``make eco-base``
     -
   * - 2, synthesis of the patched RTL
     - ``make synth-eco``
     - ``synth.v``
   * - 3, difference logic
     - ``patch.v`` and ``bind.tsv``, by hand
     -
   * - 4, mapping onto the spare types
     - synthesis of ``patch.v``
     - ``patch_mapped.v``
   * - 5, placement on spares
     - ``scripts/eco_plan.py``
     - ``plan.tcl``, ``gates.csv``, ``spares_used.txt``, ``spares.txt``
   * - 6, edit
     - ``edit.tcl``
     - ``edit.def``, ``edit.odb``, ``changed_nets.txt``,
       ``gained_pins.txt``
   * - 7, routing
     - ``route.tcl``
     - ``routed_scratch.def``, ``branch.txt``,
       ``reports/route_drc.rpt``
   * - 8, splice
     - ``scripts/eco_splice.py``
     - ``final.def``
   * - 9, final stage
     - ``final.tcl``
     - ``reports/``, ``final.v``, ``final.spef``, ``final.sdc``,
       ``final.gds``, ``final.odb``

#. Base check. The base is the top's routed DEF as ``make`` builds it from
   release 1.1's scripts, ``build/top/final.def``. Its SHA-256 must be that
   of run T4,
   ``9299dc57239ddefb54bdf918022e95f25612f646960c7e62e93a1842624b8fbb``.
   On any other base the check stops with a message giving both digests,
   and the edit stage does not run. The whole digest is compared, because
   the flat timing script prints only its first 16 digits.
#. Synthesis. The patched RTL of the top is synthesized with the project's
   synthesis script and settings, with the top's functional constraints and
   the partition as a black box, as for release 1.1. The netlist is the ECO
   configuration's ``files.synth``, against which sign-off's ``equiv``
   proves the final netlist. Compared with release 1.1's synthesized
   netlist, it shows which registers' next state changed
   (``make eco-register-diff``), and the record of the release names them.
#. Difference logic. The change is built at the points where the two
   netlists differ, not by copying whole cones. ``patch.v`` is a module
   whose inputs are nets of the released layout and whose outputs take over
   pins of it. Each row of ``bind.tsv`` names a port of the patch or a pin
   of the new register and a pin of release 1.1: a pin whose net the port
   reads (``net``), or a pin that moves to the port's net (``pin``). The
   layout's nets carry names that synthesis gave them, so each bound net was
   picked by reading its cone in the released netlist, and its function was
   simulated over every bus address and bus state by a scratch script that
   the project does not keep. Sign-off's ``equiv`` and ``rtl`` checks prove
   the result.
#. Mapping. Synthesis maps ``patch.v`` onto the LVT cells of the spare gate
   types alone (``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``, ``AOI22x1``,
   ``OAI22x1``, ``AO22x1`` and ``XOR2x1``), with every other cell of the
   libraries excluded. A cell that ``patch.v`` instantiates stays as
   written. A mapped patch that still holds an assignment is refused at the
   next stage, because no spare can stand in for a plain wire.
#. Placement on spares. ``scripts/eco_plan.py`` puts each gate of the
   mapped patch on a free spare of its type from release 1.1's spare list,
   and the new register on a spare ``SDFHx1``. Only clusters of the north
   block are offered, those at 360 um or more from the die's south edge
   (``--min-y 360``), and no spare of ``barred.txt`` (``--bar``). That list
   bars ``spare_c33_nand2_0``, at whose pins the router left end-of-line
   spacing faults between the held wires around it. Each gate starts on
   the spare nearest the point that balances the pins it joins, and an
   annealing from a fixed seed then moves and swaps gates toward the least
   total wire, so the plan is the same on every run. Wire on a net of the
   base counts eight times as much as wire on a new net
   (``--base-weight 8``), because the base net already carries paths of its
   own. At most four used spares stand in one cluster
   (``--max-per-cluster 4``), and no two used spares stand side by side in
   a row (origins less than 0.45 um apart, ``--abut-um 0.45``), because the
   router then finds too few tracks to their pins. The plan fails rather
   than break either rule. A used spare beside a tied one costs as much as
   40 um of wire (``--beside-um 40``), since the tie wires crowd its pins.
   These values are the script's defaults. The stage writes the
   connection plan for the edit (``plan.tcl``), the gate table by cluster
   and type, counted before any routing (``gates.csv``), the used spares
   with the function each now has (``spares_used.txt``), and the spares
   left unused in the form of the release's spare list (``spares.txt``).
#. Edit. ``edit.tcl`` reads release 1.1's routed database and connects the
   used spares as the plan says. No cell is added, removed, moved or
   resized. Spare gates, tie cells and tie nets are don't-touch, so each one
   that is rewired loses the attribute for the edit and has it set again
   afterwards. Every input of a used spare comes off its tie net, and the
   stage stops if one is left open or tied. The tie cell stays, since it
   ties the cluster's other spares. A net of release 1.1 that only gains
   pins keeps its wires when they reach above M6, because routing it again
   would change a layer that the ECO keeps, and the clock leaf that the new
   register joins always keeps them. Such a net gains a branch from the pin
   of a flip-flop, buffer or inverter on it that lies nearest its new pins
   (by the distance between the cells' lower left corners), because the
   router finds no access to the pins of denser cells under the held wires.
   A net with no such pin is treated as rewired, and the stage stops if
   that is the clock leaf or if the leaf loses a pin. Every other net whose
   pins changed, new nets included, loses its wires and is routed again
   whole, which leaves the router more room. ``changed_nets.txt`` lists
   each changed net as new, rewired, grown (keeping its wires) or clock,
   and ``gained_pins.txt`` gives each net that keeps its wires with the pin
   its branch starts from and the pins it gains.
#. Routing. On a routed database the router moves the wires of neighbouring
   nets and clock trunks, whatever their wire type. ``route.tcl`` therefore
   routes in a scratch session read from ``edit.def``, in which every net
   that is not to be routed is made special, with its wiring held as
   special wires. The nets that keep their wires, the clock leaf among
   them, are held the same way. Each of them gains a branch, a net of its
   own that takes the pin chosen by the edit stage and the pins that the
   net gains. The rewired nets and the branches are routed on M2 to M6, by
   global routing and then up to three calls of detailed routing, each
   going on from the wires of the last, until no violation is left. The
   scratch DEF serves only the splice. Its router faults where a branch
   meets a pin of the net that it joins are none, since the two are one net
   in the spliced layout.
#. Splice. ``scripts/eco_splice.py`` copies ``edit.def``, gives each routed
   net its wiring from the scratch DEF, and adds each branch's wiring to
   that of the net it joins. It stops when a routed net still has wires in
   ``edit.def``, when a net that a branch joins has none, or when a net is
   missing from either file. Every other line is copied unchanged, so each
   net that the ECO did not rewire keeps its wiring exactly.
#. Final stage. ``final.tcl`` reads the spliced DEF with the slow and fast
   libraries, checks the placement, the routing's DRC and the antennas, and
   times the layout on its extracted wires: setup at SS, hold at FF, and
   slew, capacitance and fanout. The new sink moves the arrival on its leaf,
   so every register on the joined leaf is timed at both corners, and so are
   the paths from the new register, its scan hop among them. The stage then
   writes the netlist, SPEF, SDC, GDS (with the partition's GDS) and
   database that sign-off and the hand-off read.

The final stage has no repair step. In release 1.2 every register on the
joined leaf and every path from the new register met hold at FF as routed,
so no hold repair was needed and no spare ``HB4xp67`` was used; all 108
remain. A later ECO whose change misses hold would mend it with spare
``HB4xp67`` cells, instantiated in its ``patch.v``, which the plan places
on spares of type ``hb`` as it places any gate. *Release 1.2* gives the
hold of the joined leaf's registers at FF.

Make targets
------------

These are the ECO's make targets at commit a3803bf.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco-src``
     - the patched sources under ``build/eco/src/``
   * - ``make synth-eco``
     - stage 2, ``build/eco/synth.v``
   * - ``make eco-base``
     - stage 1, the base's digest against that of run T4
   * - ``make eco-top``
     - stages 4 to 9, up to ``build/eco/final.odb``
   * - ``make eco-register-diff``
     - the registers whose next state changed, from the equivalence of
       release 1.1's synthesized top with the patched one; it fails unless
       they are ``register_word[5]`` and the new register
       (``build/eco/register_diff/summary.txt``)
   * - ``make eco-leaf-base``, ``make eco-leaf-table``
     - the final stage's report of the joined leaf run on release 1.1's
       routed top (``build/eco/base/``), and the table of the leaf's slack
       before and after the ECO (``build/eco/leaf_timing.csv``)
   * - ``make eco-status-unit``
     - the unit test of the patched status registers in the simulator, also
       run by ``make ci`` at that commit
   * - ``make eco-model-check``
     - the patched model's own tests, and its bench programs against
       ``tests/cases``, also run by ``make ci`` at that commit
   * - ``make signoff-eco``
     - the whole sign-off of the ECO'd top, after that of the partition
   * - ``make own-checks-eco``
     - the project's own checks of the ECO'd top, each a target ending in
       ``-eco`` (section Sign-off of the ECO)
   * - ``make handoff-eco``
     - the hand-off of the ECO'd top (section Hand-off of the ECO'd top)
   * - ``make eco-picture``
     - ``doc/images/failover_top_eco_north.png``, the part of the north
       block that the ECO changed, with the used and unused spares and the
       rewired nets' wires by layer

The change of release 1.2
-------------------------

The difference logic of ``status_sticky`` reads these nets of release 1.1's
north block, each through the pin that ``bind.tsv`` names.

.. list-table::
   :header-rows: 1

   * - port of ``patch.v``
     - net of release 1.1
   * - ``selected``, ``selected_n``
     - the ``STATUS`` select of the read multiplexer and its complement,
       decoded from the registered bus address
   * - ``write_access``
     - a valid write on the register bus
   * - ``valid``, ``write_n``
     - the terms of the read enable, a valid access that is not a write
   * - ``wdata_n``
     - bit 5 of the registered write data, inverted
   * - ``pulse_n[7:0]``
     - the registered uncorrectable pulses of the eight pipes
       (``uncorrectable_seen[p]``), which the counters count, inverted
   * - ``in_reset``
     - the status registers' reset register, high in reset
   * - ``word_d``
     - the D input of ``register_word[5]``, bit 5 of the read-data register

The new register is set by a pulse of any pipe, and otherwise keeps its
value unless a valid ``STATUS`` write with bit 5 at 1 clears it, so a pulse
wins over a clear in the same cycle. The reset register clears it. The read
term, a read of ``STATUS`` while the bit is set, is ORed into the existing D
input of ``register_word[5]`` by one ``AO22x1``, whose output takes over the
register's D pin. The D input is the late one,
so the OR is one gate. The read multiplexer stays as it is, so a write still
returns 0. One ``STATUS`` decode, the read multiplexer's select from the
registered bus address, serves both the read term and the clear, because
release 1.1 decodes a ``STATUS`` write only in the restore path in the south
strip.

The register is a spare ``SDFHx1`` of a north-block cluster near the status
registers, as the plan chose it. The ECO configuration names it under
``except`` in its ``[frozen]`` table, since it joins the clock tree.

* Its ``CLK`` joins the ungated leaf of the ``clk_core`` tree that clocks
  ``register_word[5]``.
* Its ``SE`` joins the scan-enable net of ``register_word[5]``.
* It joins the top chain in ``clk_core`` that holds ``register_word[5]``,
  between that register and the pulse register ``uncorrectable_seen[0]``.
  Its ``SI`` takes the ``QN`` of ``register_word[5]``, and its ``QN`` drives
  the ``SI`` of ``uncorrectable_seen[0]`` as well as the patch.

``SDFHx1`` has only ``QN``, so the patch reads the bit inverted, and the
chain gains one flip-flop and one inversion, which flips its polarity at
``scan_out``. Scan stays full. The scan order and chain files are written
again from the final netlist with ``scripts/scan_chains.py``, and the scan
flush runs through the new register.

Sign-off of the ECO
-------------------

The ECO has its own sign-off configuration, ``signoff/failover_top_eco.toml``.
It includes the top's locked limits file, so every target of the top stands
unchanged. It reads the patched design from ``build/eco/src``, proves the
final netlist against ``build/eco/synth.v`` (``equiv``) and the patched RTL
(``rtl``), and judges ``build/eco/final.def`` with its GDS. The patched
testbench runs on the patched RTL (bench, coverage and mutants) and on the
ECO's netlist (gatesim).

Its ``[frozen]`` table starts from release 1.1's ``build/top/final.def``. It
keeps ``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``
and ``clock_tree``, with the new register under ``except`` and its reason,
and the layers M7, M8, M9, V6, V7 and V8, so that the masks of the power
grid and of every wire above M6 are reused and the change stays on M1 to M6
and V1 to V5. The record of the release gives the layers on which shapes
changed, and ``nets_rerouted`` beside the number of nets that the ECO
rewired. The configuration's goals hold ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` to 0. Its ``[[rebuilt]]`` entry holds
``views/failover_top_eco.lef`` to the hand-off's LEF, and its
``[[fault]]`` entries plant the bugs of ``eco/status_sticky/faults/``: a
clear that wins over a pulse in its cycle, which the unit test of the status
registers must catch, and a set from pipe 0's pulse alone, which ``equiv``
must refuse. The partition's own sign-off stands unchanged.

The own checks of the ECO'd top (scan flush, clock report, flat timing,
floorplan and scan check, SLVT share, spare report, block IR and IR
estimate) read the ECO's lists of unused and used spares in place of release
1.1's spare list. On the ECO'd top the spare report gives the coverage that
remains as figures, per cluster, per type and for every register the
distance to the nearest unused spare of each type. It fails on a used spare
that the list does not name, on a changed unused spare or tie, and on a
floating input, but not on a register beyond 20 um.

Hand-off of the ECO'd top
-------------------------

At commit a3803bf, ``make handoff`` hands off the partition and the ECO'd
top, each with its sign-off run, and release 1.1's top, the ECO's base, with
its layout views alone. ``make handoff-eco``, which ``make handoff`` runs
there as well, writes the ECO'd top to ``build/handoff/failover_top_eco/``.
Its files are named after the hand-off (``E`` below stands for
``failover_top_eco``), while the module in them is still ``failover_top``,
with the top's ports and constraints. Layout views are copies of the ECO's
final stage under ``build/eco/`` (section Stages).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``E.gds``
     - merged GDS with the kit's cells and the partition's GDS, as for the
       top
     - ECO final stage (``make eco-top``)
   * - ``E.def``
     - routed DEF, release 1.1's with the ECO's wiring spliced in
     - ECO splice, copied after the final stage
   * - ``E.lef``
     - abstract with the outline, pins and obstructions, written with the
       slow view from the ECO'd database
     - ``make views-eco``
   * - ``E_slow.lib``, ``E_typical.lib``, ``E_fast.lib``
     - timing model of each corner, each written in a session with that
       corner alone loaded
     - ``make views-eco``
   * - ``E.v``
     - final netlist without fill, decap and tap cells
     - ECO final stage, filtered by ``make handoff-eco``
   * - ``E.physical.v``
     - final netlist with every placed cell
     - ECO final stage
   * - ``E.spef``
     - parasitics of the layout's extraction, for every corner
     - ECO final stage
   * - ``sdc/E.MODE.sdc``
     - the top's constraints of each mode as committed in ``constraints/``
     - source
   * - ``E.scan_chains.csv``, ``E.scan_order.csv``
     - the chain files, as for the top, written again because the chain
       that took the spare flip-flop is one longer and flips its polarity
     - ``scripts/scan_chains.py`` on the ECO's final netlist
   * - ``E.spares.csv``
     - every spare and tie cell of release 1.1's top as in
       ``failover_top.spares.csv``, with the column ``use`` (``used`` or
       ``unused``) and, for a used spare, the ``function`` it now has
       (``status_register`` or the gate of the patch, ``patch_...``)
     - ``scripts/spare_report.py --used`` on the ECO's final DEF, its lists
       of unused and used spares, and release 1.1's DEF and spare list
   * - ``E.spare_reach.csv``
     - every register with its distance to the nearest unused spare of each
       type and that spare's name
     - ``scripts/spare_report.py --used``
   * - ``E.spare_report.txt``
     - the spare report that wrote the map: used spares, the unused spares
       of each type in every cluster, and the register farthest from an
       unused spare of each type with the count beyond 20 um
     - ``scripts/spare_report.py --used``
   * - ``E.changes.csv``, ``E.changes.txt``
     - the ECO's change list against release 1.1's routed top: the used
       spares with their function and pins, the nets rewired and rerouted,
       and the shapes added and removed on each layer, with the layers left
       unchanged. It fails if any instance differs in cell, place or
       orientation
     - ``scripts/eco_changes.py`` on both DEFs, the changed nets and the
       used spares

The reports of the ECO's sign-off run, and the constraints as that run
resolved them, are copied into the folder as for the other levels (section
Views), and the block IR analysis reads that run. The folder holds no pin or
bump map, since the pins, the bumps and the power grid are those of release
1.1's top, which the ECO's sign-off holds frozen. The manifest covers all
three folders. On the layouts and runs of R5 and R6 it held 127 files
(*Release 1.2*).

At that commit the ECO'd top's LEF is committed as
``views/failover_top_eco.lef``, and the ECO's sign-off compares it with each
new build. Its pins and obstructions equal those of
``views/failover_top.lef``, but it lists the supply pins first, because the
ECO's final stage reads the layout from its DEF, so the top's committed LEF
would not compare equal. Its Liberty views are not committed.

Spares left after the ECO
-------------------------

For release 1.2's ECO'd top the coverage below takes the place of the 20 um
statement of section Spare cells. The figures come from
``make spare-report-eco`` (``scripts/spare_report.py --used``) at commit
a3803bf on the ECO'd top of T5, and *Release 1.2* records them. They apply
to release 1.2's top alone.

After the ECO, 18 of the top's 1,080 spare and tie cells are used, all in
clusters 33, 34, 37, 38, 40, 41 and 42 of the north block. No tie cell is
used, and 900 spare cells stay unused.

.. list-table::
   :header-rows: 1

   * - type
     - used
     - left
     - clusters with none left
   * - ``nand2``
     - 7
     - 101
     - 34, 38
   * - ``nor2``
     - 8
     - 100
     - 33
   * - ``inv``
     - 1
     - 107
     -
   * - ``ao22``
     - 1
     - 53
     - 40
   * - ``flop``, ``SDFHx1``
     - 1
     - 107
     -

No spare of another type is used, and all 108 ``HB4xp67`` remain. Every
register lies within 20 um of an unused spare of every type but ``nand2``.
For ``nand2`` the farthest register,
``u_north.u_master.held_mask[10]``, lies 26.95 um from the nearest unused
one, and 179 registers lie beyond 20 um, all in the west end of the north
block (``u_north.u_master``, ``u_status`` and ``u_bridge``, less than 33 um
from the die's west edge). A further fix of release 1.2's top there that
needs a ``nand2`` takes longer wires or builds the gate from other types.

The bit in the RTL
------------------

From release 1.3 the bit is in the RTL. ``rtl/status_registers.sv`` holds
the register ``uncorrectable_sticky`` with its set, its clear and its place
in the ``STATUS`` read value exactly as the ECO's ``rtl.patch`` gave them,
and the testbench, the reference model and the cases in ``tests/cases`` hold
the bit as the ECO's other patches gave it. The bench run
``uncorrectable_status`` is one of the testbench's runs. Release 1.4's
layouts (P1 and K4) are built from these sources by the ordinary flow, with
the bit as an ordinary register, so the ECO's stages, configuration and
views do not apply to them, and their spare cells are all unused.

The unit test of the status registers is ``tb/status_unit_tb.sv``, run by
``make status-unit`` and in CI. The ECO's two deliberate bugs are now faults
of the top's configuration ``signoff/failover_top.toml``:
``tests/faults/e1_clear_wins.patch``, a clear that wins over a pulse in its
cycle, which the unit test must catch, and
``tests/faults/e2_set_from_pipe0.patch``, a set from pipe 0's pulse alone,
which the bench run ``uncorrectable_status`` must catch.


Known weaknesses and open items
===============================

* Power and IR drop rest on the SRAM model and the estimate added for each
  SRAM (section Supply and bumps). The activity comes from a simulation
  without cell delays, so glitch power is not counted.
* The SRAM has a typical timing view only, so paths through it are timed
  with a 10% derate and are estimates.
* The top's IR analysis joins each partition's supply pins in one terminal,
  so it gives a mean drop at the pins, and the partition's own analysis
  holds its pins ideal. The block figure adds the two, and the spread of
  drop over one partition's pins is not measured. In release 1.1's top (T4)
  the mean on VDD at the pins of ``u_pipe6`` (7.44 mV) lay above the worst
  cell along its outline (5.40 mV), so the outline does not bound the drop
  at a single pin either.
* The flow reads the top's port paths better than sign-off, by up to
  21.4 ps on release 1.3's top, where it read the reset's path to
  ``lookup_ready[7]`` at +51.4 ps (K3) against sign-off's +30.0 ps (E2).
  The cause is the flow's own extraction and its choice of the
  mean-arrival reference (*Release 1.3*, section Closure at 833 ps). On K4
  the flow's final report reads the reset's path at +26.2 ps and sign-off
  at +24.0 ps (Z15). The flow's final report is therefore no measure of the
  ports' margin, and a change to the top must be judged by sign-off's
  timing.
* The walker's wiring leaves the north block little routing margin. K4's
  global routing, as K1's and K2's, ended with no overflow and one gcell
  edge short of free tracks, while P2, which differs from it only in the ready
  outputs' RTL, four cells and their wires, overflowed around the walker with
  5% of the die over capacity. None of three other placements of the walker's
  vote (V1 to V3) routed better. A later change to the logic or wiring of the
  north block can overflow there.
* Hold at the fast corner has about 10 ps at its worst. It is +10.1 ps flat
  across both levels in both grades (own checks), +10.1 ps in the partition
  alone (Z11, Z12) and +10.8 ps in the top (Z14, Z15).
* The north block is 30.2 um tall against the plan's 25 um, because at 25 um
  the wires from the walker and the master copy to the spine overflowed the
  block's horizontal tracks (run P3). This departure awaits the plan's
  review, as *Failover engine specification*, section Top, records.
* Sign-off's DRC deck checks a sample of each die's windows. In release 1.1
  it ran on 36 of the partition's 104 in W5 and 240 of the top's 1,200 in
  T4. ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins
  only, and does not look inside the partitions at the top.
* Equivalence was proved with ``scan_en`` and ``scan_mode`` at 0, and the
  scan outputs were not compared. The scan flush of every chain covers
  shift. The top's own equivalence run with the partition as a black box
  ended undecided, and sign-off's equivalence checks prove the top.
* Mutants left alive at the freeze, each with its reason, are listed in the
  run record *RTL freeze*. In release 1.4 the partition's runs kill all 30
  of the mutants drawn and 19 of 20 of the control mutants (Z11, Z12), and
  the top's runs 30 of 30 and 17 of 20 (Z14, Z15). The top's survivor in
  spine row 2 is the E1 valid register without reset, which no port can
  show, while the row without reset in either bank is caught by the bench
  run ``one_edge_reset``.
* The partition's spare cells have never been used, so the way of using a
  spare given in section Spare cells has been tried only on the top, by the
  ECO of release 1.2 (section Metal-only ECO).
* In release 1.2's ECO'd top, 179 registers in the west end of the north
  block lie beyond 20 um of an unused ``nand2``, the farthest 26.95 um
  (section Metal-only ECO, Spares left after the ECO). This holds for that
  top alone, since release 1.4's layouts carry every spare unused.
* The ready outputs of release 1.1's top, whose cells release 1.2's ECO'd
  top keeps, fall on an asserted ``rst_core_n`` only through the clear pins
  of the gate synchronizers, which neither the flow nor sign-off times.
  With the clear arcs enabled, the eight ``lookup_ready`` paths take 518.7
  to 567.5 ps against the 471 ps that the one-period bound leaves at
  941 ps (run A2 of *Placed timing at 833 ps*). A lookup that a receiver
  takes as accepted at the edge where the reset takes hold is then lost.
  This stays a weakness of release 1.2. From release 1.3 the ready outputs
  fall through a plain path from the reset port that meets its bound in
  both grades (section Resets).
* Release 1.3 takes lookups and beats that its ready outputs do not show,
  in the five edges after a core reset pulse that no edge samples, and
  answers a held lookup once for each edge at which it was offered (bench
  run ``ready_gate`` on its strips). The strips of releases 1.0 to 1.2 have
  the same acceptance logic, read in their RTL and not simulated. Release
  1.4 takes a transfer only where the ready output is high.
* The block holds 144,895 cells at synthesis (eight partitions of P1 and
  the top of K4) against the plan's 192,000, with ``PATHS`` at the end of
  its range, as the run record *First synthesis and the choice of PATHS*
  explains.


Rebuilding and sign-off
=======================

Every view is built from a clean checkout and the installed tools. The tools
and their versions are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make signoff``
     - both levels from the RTL to GDS, the partition's and the top's
       views, the whole sign-off of each level at 941 ps and then at
       833 ps, the partition before the top, the project's own checks of
       both levels and the hand-off, run with ``-k``
   * - ``make signoff-pipe``, ``make signoff-top``
     - the whole sign-off of the partition and of the top at 941 ps
   * - ``make signoff-pipe-1200``, ``make signoff-top-1200``
     - the whole sign-off of the same layouts at 833 ps, the 1,200 MHz
       grade
   * - ``make own-checks-941``, ``make own-checks-1200``
     - the own checks of the partition and of the top in one grade, on
       that grade's sign-off runs and constraints, with the reset
       assertion on the routed top. The checks of the layout or netlist
       alone run once for both grades.
   * - ``make own-checks``
     - the own checks of both grades
   * - ``make handoff-views``
     - the layout views of both levels under ``build/handoff/``, building
       what they need
   * - ``make handoff``
     - the same, with both grades' constraints, the reports of the sign-off
       runs of both levels in each grade, the block IR analysis of each
       grade and the manifest, which need a whole sign-off run of each
       level in each grade on the layouts handed off
   * - ``make block-ir-941``, ``make block-ir-1200``,
       ``make block-ir-self-test-941``, ``make block-ir-self-test-1200``
     - the block's IR drop of one grade in
       ``build/checks/<grade>/block_ir/``, and the check seen to fail on a
       missing, an unparsed and a sunken report and on a run timed at
       another period (``block-ir`` and ``block-ir-self-test`` run both
       grades)
   * - ``make update-views-pipe``, ``make update-views-top``
     - the committed abstracts in ``views/``, from the hand-off

Each stage and view runs again only when the content of one of its inputs
changes. A dry run (``make -n``) cannot tell whether a signature changes, so
it lists every stage from synthesis on even where none would run. A level's
sign-off reads the layouts under ``build/`` and the committed views, so after
a rebuild the views in ``views/`` are copied with ``make update-views-pipe``
(or ``-top``) and committed, or the rebuilt check fails.
