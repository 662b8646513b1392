Placed timing at 833 ps
=======================

Release 1.3 signs off one layout of each level at 941 ps and at 833 ps.
This record measures where the design of release 1.2, folded into the
sources, stands at 833 ps before any change for speed. Both levels were
synthesized against the 833 ps constraints and placed on release 1.1's
floorplans, with the dies fixed at release 1.1's size, scan flip-flops and
clock gates in, 5% derates and the specification's uncertainty. Timing is
at the slow corner with the wire estimate of placement, first with ideal
clocks on the placed database and then with the propagated tree on the
database of the clock-tree stage.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - command
     - result
   * - P1
     - partition
     - 32c1516
     - ``make views-pipe THREADS=8``, then ``make placed-timing-pipe``
       with ``TIMED_STAGE=place`` and ``cts``
     - routed by the flow and its views written, +82.0 ps setup and
       +10.7 ps hold in the flow's final report
   * - P2
     - top
     - 32c1516
     - ``make cts-top THREADS=8``, then ``make placed-timing-top`` with
       ``TIMED_STAGE=place`` and ``cts``; ``make final-top THREADS=8``
     - placed and clock tree built; global routing stopped with overflow
       (GRT-0116)
   * - U1
     - ``failover_pipe_1200``
     - 9154d2b
     - ``signoff run --only slack,clocks,electrical,power,ir`` on P1's
       layout
     - 5 passed (SIGNOFF PARTIAL)
   * - P3
     - top
     - 32c1516
     - ``make ir-estimate-top`` on P2's placed database, with the
       partitions' power of U1 and the activity of release 1.2's run R6
     - 185.7 mW, 0.93% VDD and 1.00% VSS (estimate)
   * - A1
     - top
     - f2218c3
     - ``make reset-assertion-top TIMED_STAGE=cts`` on P2
     - ``lookup_ready[7]`` 243.8 ps over its bound
   * - A2
     - top of release 1.1
     - f2218c3
     - ``make reset-assertion-top TIMED_STAGE=final`` on T4's layout with
       the 941 ps constraints
     - ``lookup_ready[7]`` 96.5 ps over its bound
   * - X1
     - top
     - 45752d6 with the walker's padding at three sites, not landed
     - ``make route-top THREADS=6``
     - global routing without overflow; setup -77.3 ps on the global
       routes, so detailed routing did not start
   * - X2
     - top
     - 45752d6 with the walker's padding at four sites, not landed
     - ``make route-top THREADS=6``
     - global routing stopped with overflow, 297 gcell edges short

Every stage ran with 8 threads. P1 and P2 ran twice, first on the flow of
commit 9154d2b and then from an empty build folder on commit 32c1516, whose
flow is the same. Both times gave the same partition DEF and views, the same
placed and clock-tree DEFs of the top, the same class tables and the same
routing stop, so U1, which read the first build, judged the same layout.

Size and utilization
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 941 ps (release 1.1)
     - 833 ps
     - run
   * - partition cells at synthesis, the SRAMs aside
     - 14,085
     - 14,205 (3,921 registers, 4,922 um2)
     - W5, P1
   * - top cells at synthesis, the partitions aside
     - 31,258
     - 31,435 (8,428 registers, 48,407 um2)
     - T4, P2
   * - block cells at synthesis, eight partitions and the top
     - 143,938
     - 145,075
     - W5 and T4, P1 and P2
   * - partition starting utilization, cells with scan and SRAMs over the
       core
     - 56.4%
     - 56.5% of the fixed 122.58 x 76.68 um core
     - W5, P1
   * - partition utilization after placement and after routing
     - 59.2% routed
     - 57.8% placed, 59.1% routed
     - W5, P1
   * - top starting utilization, partitions included
     - 72.1%
     - 72.1% of the fixed 297.432 x 393.39 um die
     - T4, P2
   * - SLVT share after placement
     - 2.8% partition, 2.3% top
     - 2.8% partition, 3.1% top (3.6% after the tree)
     - W5 and T4 (their flow's stage reports), P1, P2
   * - power at virus activity
     - 167.1 mW (8 x 20.2 mW and the top's 5.6 mW)
     - 185.7 mW (8 x 22.72 mW routed, the top's 3.99 mW placed, before
       its tree)
     - T5, U1 and P3

Synthesis at 833 ps grew the partition by 120 cells and the top by 177. The
starting utilizations are those of release 1.1 within 0.1 point, so the
fixed dies take the 833 ps netlists with room to spare. The top's power is
the layout tool's estimate on the placed database and leaves out the
clock tree, which release 1.2's sign-off counts, so the block's figure at
833 ps will lie about 2 mW higher once the top is routed.

Failing endpoints by class
--------------------------

Each class gives the endpoints within 400 ps of failing, those that fail,
and the worst slack with its path. Classes are assigned by
``scripts/endpoint_classes.py`` from the startpoint and the endpoint.

Partition, P1:

.. list-table::
   :header-rows: 1

   * - class
     - placed, ideal clocks
     - after the tree
     - worst path after the tree
   * - port to register (``maint_data`` into ``m2_data`` among them)
     - 377 within 400 ps, 0 failing, +234.9 ps (``maint_data`` +261.7)
     - 377, 0 failing, +157.1 ps (``maint_data`` +158.9)
     - ``scan_in[0]`` to ``result_tag[0]/SI``
   * - register to port
     - 100, 0 failing, +136.0 ps
     - 100, 0 failing, +84.0 ps
     - ``p5_payload[11]`` to ``maint_rdata[11]``
   * - SRAM write
     - 40, 0 failing, +123.1 ps
     - 42, 0 failing, +166.9 ps
     - ``p1_slot`` to the SRAMs' ``ce_in``
   * - table and ECC decode
     - 58, 1 failing, -2.3 ps
     - 58, 0 failing, +114.1 ps
     - ``u_table.word[6]`` to ``p4_uncorrectable``
   * - maintenance buffer
     - 123, 0 failing, +93.7 ps
     - 1, 0 failing, +221.2 ps
     - ``u_maint_buffer.epoch[3]`` to ``held_data[50]``
   * - the rest of the pipe
     - 3,221, 0 failing, +94.7 ps
     - 3,339, 0 failing, +98.9 ps
     - ``p5_payload[7]`` to ``result_adjacency[10]``

SRAM reads have more than 400 ps to spare at both stages. The one failing
endpoint at placement is the ECC decode of a table word into the
uncorrectable flag of stage 4 (16 cells, 626 ps of logic after a 151 ps
clock-to-output of a register with a fanout of four). The tree stage's
repair takes it to +114.1 ps. U1, sign-off's own timing of the routed
partition at 833 ps, reads +102.9 ps of setup at SS and +10.1 ps of hold at
FF, with 22.72 mW and 0.35% of IR drop, so the partition already meets the
1,200 MHz grade with release 1.1's floorplan and flow.

Top, P2:

.. list-table::
   :header-rows: 1

   * - class
     - placed, ideal clocks
     - after the tree
     - worst path after the tree
   * - event inputs into the south strip
     - 259, 0 failing, +174.6 ps
     - 259, 0 failing, +0.8 ps
     - ``event_mask[102]`` to ``u_south.held_mask[102]``
   * - lookup inputs
     - 224, 0 failing, +179.6 ps
     - 224, 0 failing, +107.0 ps
     - ``lookup_tag[43]`` to the west strip's tag register
   * - reset to the synchronizers and ready gates
     - above 400 ps (``rst_core_n`` to ``u_west.u_gate`` +493.1 ps)
     - above 400 ps
     -
   * - ready gates to ``lookup_ready``
     - 8, 0 failing, +78.3 ps
     - 8, 0 failing, +61.8 ps
     - ``u_west.u_gate.stages[4]`` to ``lookup_ready[7]``
   * - results and ready to the outputs
     - 273, 0 failing, +118.2 ps
     - 273, 0 failing, +98.0 ps
     - ``u_east.g_pipe[5].tag[14]`` to ``result_tag[94]``
   * - into a partition
     - 243, 0 failing, +179.4 ps
     - 811, 0 failing, +171.1 ps
     - the west strip's tag registers to ``u_pipe1/lookup_tag``
   * - out of a partition
     - 486, 0 failing, +168.1 ps
     - 488, 0 failing, +115.6 ps
     - ``u_pipe1/maint_rvalid`` to the walker's capture gate
   * - walker to the spine
     - 548, 0 failing, +144.6 ps
     - 556, 0 failing, +79.6 ps
     - ``maint_codeword[18]`` to ``u_spine_row2.maint_data[82]``
   * - walker
     - 305, 0 failing, +55.7 ps
     - 312, 0 failing, +30.1 ps
     - ``table_write_pending`` to ``maint_codeword[56]``
   * - spine broadcast and commit
     - 926, 0 failing, +148.9 ps
     - 1,269, 0 failing, +81.0 ps
     - ``u_south.held_valid`` to ``u_spine_row3.event_mask[219]``
   * - master liveness
     - 3,107, 0 failing, +158.1 ps
     - 3,134, 0 failing, +55.0 ps
     - ``u_north.master_reset_n`` to a shadow segment's clock gate
   * - status registers and APB
     - 885, 0 failing, +85.0 ps
     - 874, 0 failing, +69.0 ps
     - ``u_status.bus_address[3]`` to ``live_word_value[15]``
   * - the rest of the top
     - 358, 0 failing, +186.2 ps
     - 507, 0 failing, +138.7 ps
     - ``u_south.beat_count[2]`` to ``u_status.framing_seen``

No endpoint of the top fails at 833 ps, with ideal clocks (+55.7 ps) or
after the tree (+0.8 ps, the flow's own report +0.3 ps). The partitions
enter as the timing views of P1's routed layout.

Causes and fixes
----------------

The top does not route. Global routing overflows in the north block where
the spine opens into it, around the walker (x 165 to 177 um, y 360 to
388 um), with 5% of the die over capacity, up to 134% near
(175.6, 361.4) um, and 41 gcell edges short of free tracks. The same
floorplan routed at 941 ps with the same cell count within 500 cells.
The nets in the overflowed gcells are the walker's and the tree's leaf
nets of its clock gates. The fix for the closure is in the placement of the
north block, not in the floorplan: more padding or a lower density on the
walker's cells near the spine's mouth, whose horizontal tracks the walker's
wires were the last to fill at 941 ps as well.

One experiment, X1, tried that fix: commit 45752d6 with the walker's
padding in ``flow/top/place.tcl`` raised from two sites to three on each
side, built from the placement on (``make route-top THREADS=6`` in a scratch
checkout, not landed). Global routing then ended without overflow (the
worst gcell at 131%, no gcell edge short of free tracks), but the route
stage stopped before detailed routing, as it must when the global routes
leave setup more than 20 ps short: setup read -77.3 ps at SS on the global
routes, hold +13.9 ps. The worst path runs inside the walker, from
``backup_group[15]`` to ``write_waiting``, where two repeaters and the last
gate drive 33 and 41 fF with edges of 227 to 305 ps, wires that detour
round the crowded rows, and the capture register's gated clock arrives
58 ps before the launch. After the tree in P2 the same path had +56.4 ps.
A second experiment, X2, with four sites of padding, overflowed worse than
P2 (6% of the die over capacity, 297 gcell edges short), as the padded
walker then crowds the rest of the north block. The closure has to win the
walker's wires back, in placement (its cells closer to the rows it reads)
and by a later clock on its capture gates, not only by making room.

``event_mask`` into ``u_south.held_mask`` (+0.8 ps after the tree) has the
least margin. Its 510 ps input budget leaves 295 ps at 833 ps. The path
takes an input buffer (42 ps), a hold delay of HB4 and BUFx2 (169 ps) and
the setup time (17 ps), and the register sits on the gated branch of the
south strip, which the tree clocks 64 ps before the mean arrival that the
budget counts from. The hold delay was added against the minimum input
delay of 0 at the fast corner. The fix is a smaller hold delay, judged at
FF after the tree, and balancing the south strip's gated branch to the
mean arrival. The other event inputs, ``event_valid`` into the data gate's
enable (+33.6 ps) and ``event_last`` (+43.2 ps), have the same shape.

The walker's ``table_write_pending`` to ``maint_codeword`` (+30.1 ps) is
715 ps of logic, the codeword's ECC encode behind the write select, captured
on the walker's issue gate 65 ps before the mean arrival. The master
liveness's reset into the shadow segments' clock-gate enables (+55.0 ps)
meets the gate's 49.5 ps setup time. Both are candidates for a one-cycle
retiming within the walker or a later clock on their gated branch; an
added stage is out, as the lookup and event latencies are fixed.

``lookup_ready`` from the west strip's ready gates (+61.8 ps) and the
status registers' read decode (+69.0 ps) need no change unless routing
costs them more than 60 ps.

The reset's assertion path
--------------------------

``lookup_ready`` and ``event_ready`` fall combinationally when
``rst_core_n`` is asserted, through the clear pin of the last stage of each
strip's gate synchronizer. The constraints bound ``rst_core_n`` to one
period, which at an output leaves the period less the output budget:
363 ps for ``lookup_ready`` and 323 ps for ``event_ready`` at 833 ps. The
recovery checks into the synchronizers are timed and pass (+493.1 ps into
``u_west.u_gate`` at placement), but a flip-flop's clear-to-output arc is
timed neither by the flow's timer nor by the sign-off command's, which
enables recovery and removal checks only. ``make reset-assertion-top``
times it with those arcs enabled (``scripts/reset_assertion.tcl``). In run
A1, on P2's database after the tree (``TIMED_STAGE=cts``), the path from
``rst_core_n`` to ``lookup_ready[7]`` takes 606.8 ps, 243.8 ps over its
bound, and ``event_ready`` meets its bound by 111.1 ps. In run A2, on
release 1.1's routed top at 941 ps (T4's layout, rebuilt with its DEF's
digest, with the flow's SPEF, ``TIMED_STAGE=final`` and the 941 ps
constraints), the eight ``lookup_ready`` paths take 518.7 to 567.5 ps
against 471 ps, from 47.7 to 96.5 ps over. On P2 the reset takes 348 ps from the port to the
synchronizer's clear pin, through six repeaters, 94 ps through the clear
arc and 164 ps from there to the port. Neither the project's checks nor
sign-off's judge this path. The closure must either time it, in the flat timing of the project's
own checks with clear arcs enabled, and meet it with a gate synchronizer
nearer the north rows, or state in the specification that the outputs'
fall on an asserted reset is bounded by the reset synchronizer's period
alone. This is a weakness of the timing constraints, not a failure of the
limits, and it is open.

Left out
--------

Hold was not judged at these stages, and the top was not routed, so no
figure here comes from sign-off's extraction except U1's. The partition
views that P2 reads come from P1's routed layout. The power of the top's
own cells is a placement estimate without the clock tree. The 941 ps
figures are those of runs W5 and T4; the block's cell count at 941 ps is
the sum of theirs, where the release 1.1 record gives 143,858, 80 fewer.
