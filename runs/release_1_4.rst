Release 1.4
===========

Release 1.4 repairs the lookup and event ports, which took transfers that
their ready outputs did not show after a core reset pulse that no edge
sampled. The top is laid out again from the repaired sources with release
1.3's floorplan and flow, and the partition, whose sources did not change,
is release 1.3's layout. Both levels are signed off in both grades.

The ports after an unsampled reset pulse
----------------------------------------

A ``rst_core_n`` pulse shorter than a cycle that no ``clk_core`` edge
samples leaves the core running, as *Failover engine interface*, section
Resets, allows. It clears the two five-stage gate synchronizers, which
hold ``lookup_ready`` and ``event_ready`` low for the five edges after the
release. Release 1.3's west strip took a lookup on ``lookup_valid`` and its
ready register alone, and the south strip took a beat on ``event_valid``
and its reset register, so neither saw the gate. A sender that kept its
offer up while ready was low had the lookup answered once for each edge
at which it was offered, and a held beat was taken up to six times, which
raised ``FRAMING_ERRORS`` and could leave a dead path live in
``MASTER_LIVE`` and in every pipe.

The strips now take ``core_gate_n`` into acceptance as the ready outputs
do (commit c94dd2d): the west strip's ``accept`` and the south strip's
``accept`` and the input of ``held_valid``. In ``func`` mode the gate is
low whenever the reset port is, so a transfer is taken exactly where
valid and the ready output are both high. The deliberate bug R5 was
rebased onto the new lines, and the new fault ``u1_ungated_accept`` takes
the gate out of acceptance again.

Two bench runs came with the repair, written from the interface by an
engineer other than the RTL's author.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - on release 1.3's strips or on a mutant
     - on release 1.4
   * - ``ready_gate``
     - lookups in all pipes every cycle, held when refused, through a
       100 ps pulse that no edge samples at each of the eight frame
       positions, with a held last beat and a held first beat of a
       link-down of path 40
     - release 1.3's strips: BENCH FAIL with 3,437 mismatches at 941 ps
       and 3,357 at 833 ps, first ``pipe 0: result with no lookup accepted
       seven cycles before``, then ``MASTER_LIVE[1] reads ffffffff,
       expected fffffeff`` and ``FRAMING_ERRORS reads 26, expected 0``
     - pass, 0.06 s
   * - ``one_edge_reset``
     - pulses that exactly one edge samples, so that every row and region
       gets one cycle of internal reset, on a fill's writes at each phase
       of the frame (16 rounds), on a link-down's beats (9) and on
       restores (5), comparing all eight pipes and the rule for a write
       that meets a core reset
     - spine row 2 without reset in both banks: fails on every seed at
       both periods, first ``pipe 4 lookup of entry 37 accepted at 3921:
       got 1001, expected 0a0a``; row 2's M1 bank alone and E1 bank alone
       without reset also fail
     - pass, 0.9 s

Sign-off's control mutant ``u_spine_row2.reset_n`` stuck at 1 takes the
reset off row 2's E1 valid register only, not off the row, and it still
survives. At the internal reset edge E0 can hold no beat from the port,
because the ready gate closes on the reset's assertion, and a restore
inserted there reaches pipes 4 and 5 as a set beat without a commit, on a
shadow that the reset has just set to all ones. A copy of the RTL with that
register alone unreset passed every run. The survivors table of *RTL
freeze* gave another reason, that the two-stage synchronizer never gives a
one-cycle reset. That was false: ``sync_2ff`` has no clear, so a pulse
that one edge samples gives one cycle of reset, which ``one_edge_reset``
now exercises. The top's mutant figures stay 30 of 30 and 17 of 20.

Layout
------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
   * - K4
     - ``make final-top views-top THREADS=8``, the top from the repaired
       sources on release 1.3's floorplan and flow
     - c94dd2d
     - 31,388 cells at synthesis in the flow's count (31,380 in
       sign-off's); global routing with 1 gcell edge short of free tracks
       and no overflow, setup +2.2 ps and hold +14.2 ps on the global
       routes; detailed routing clean in its first call; +26.2 ps setup
       and +12.8 ps hold in the flow's final report; 5 minutes with the
       partition
   * - E5
     - ``failover_top_1200 --only slack,clocks,electrical`` on K4
     - c94dd2d
     - slack, clocks and electrical pass; setup +24.0 ps at SS
       (``rst_core_n`` to ``lookup_ready[6]``)

The partition's stages in K4's build read +82.0 ps of setup and +10.7 ps
of hold in the flow's final report, as P1 did. The top's worst path is
again the reset's plain path to the ready outputs, with 6.0 ps less slack
than K2's in sign-off at 833 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - K2 (release 1.3)
     - K4 (release 1.4)
   * - cells at synthesis, top
     - 31,433
     - 31,380
   * - standard-cell area, top
     - 6,700.7 um2
     - 6,779.8 um2
   * - wire length, top
     - 1,025,760 um
     - 1,001,647 um
   * - setup at SS, 833 ps (sign-off)
     - +30.0 ps, ``lookup_ready[7]``
     - +24.0 ps, ``lookup_ready[6]``
   * - setup at SS, 941 ps (sign-off)
     - +138.0 ps
     - +132.0 ps
   * - hold at FF (sign-off)
     - +11.0 ps
     - +10.8 ps
   * - block power, 941 / 833 ps
     - 167.1 / 187.8 mW
     - 167.4 / 188.1 mW

The reset's path is the input buffer, the ``scan_mode`` OR of
``reset_port_n``, two inverters that fan it out to the eight ready gates,
the gate and the output buffer, 339.0 ps against 363 ps at 833 ps. Which
of the netlist's changes moved it was not analysed. It keeps the bound
with the least margin of the release.

Sign-off
--------

The record
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
   * - N9
     - ``failover_pipe`` whole run with ``--record``
     - c94dd2d
     - SIGNOFF PASS, 29 passed; the record's rows unchanged
   * - N10
     - ``failover_pipe_1200`` whole run with ``--record``
     - c94dd2d
     - SIGNOFF PASS, 27 passed; the record's rows unchanged
   * - N7
     - ``failover_top_1200 --only size,placement,routing,power,levels,slack,constrained,exceptions,bench --record``
     - c94dd2d
     - 9 of 9 pass; power counted with N10's partitions
   * - N8
     - the same for ``failover_top``
     - c94dd2d
     - 9 of 9 pass; power counted with N9's partitions
   * - E6
     - ``failover_top --only faults``
     - 5559d32 with the fault ``u1``
     - 15 of 15 faults caught; ``u1_ungated_accept`` by ``ready_gate``,
       R5 by ``core_reset`` and the new runs
   * - E7
     - ``failover_top --only bench,mutants,coverage`` with the new runs
     - 5559d32's sources
     - 14 of 14 bench items; mutants 30 of 30, control 17 of 20 with one
       proved equivalent; coverage 722 of 722 lines, 267 of 268 branches

Commit e54112c carries the record.

The release from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a machine whose build folders started empty, ``make signoff`` ran from a
clean clone of commit e54112c with its own empty build folder (run B4)::

   make -k signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=12

It synthesized and laid out both levels from the sources, with the same
DEF and GDS of each level, byte for byte, as K4's build in the project's
checkout. The partitions' release runs passed. The top's release run Z13
passed 31 checks and failed ``rebuilt``: the committed top LEF was
release 1.3's, and K4's pins on the west and east edges lie elsewhere
(below). ``make -k`` skipped the 1,200 MHz top and was stopped during the
own checks.

Commit 37591b4 adds the rebuilt top LEF to ``views/`` and changes nothing
else. In the same clone and build folder the tops' release runs, the own
checks of both grades and the hand-off ran on it (run B5)::

   signoff run signoff/failover_top.toml -j 12 --release
   signoff run signoff/failover_top_1200.toml -j 12 --release
   make -k own-checks handoff THREADS=8 SIGNOFF_JOBS=12

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
   * - Z11
     - ``failover_pipe`` with ``--release`` in B4
     - e54112c
     - SIGNOFF PASS, 31 passed; ``frozen``, ``antenna`` and ``levels``
       not applicable
   * - Z12
     - ``failover_pipe_1200`` with ``--release`` in B4
     - e54112c
     - SIGNOFF PASS, 29 passed; ``frozen``, ``antenna``, ``rebuilt``,
       ``levels`` and ``faults`` not applicable
   * - Z13
     - ``failover_top`` with ``--release`` in B4
     - e54112c
     - SIGNOFF FAIL, 31 passed, ``rebuilt`` failed:
       ``views/failover_top.lef: differs from
       build/handoff/failover_top/failover_top.lef``
   * - Z14
     - ``failover_top`` with ``--release`` in B5, on Z11's partition run
     - 37591b4
     - SIGNOFF PASS, 32 passed; ``frozen`` and ``antenna`` not applicable
   * - Z15
     - ``failover_top_1200`` with ``--release`` in B5, on Z12's partition
       run
     - 37591b4
     - SIGNOFF PASS, 30 passed; ``frozen``, ``antenna``, ``rebuilt`` and
       ``faults`` not applicable
   * - B5
     - Z14, Z15, the own checks of both grades and the hand-off
     - 37591b4
     - every step passed, 102 minutes, beside the CI run D3
   * - D3
     - ``.ci/run`` in a clean clone with ``HOME`` set to an empty folder,
       at ``nice`` 10 beside B5
     - 37591b4
     - exit 0 in 32 minutes

The partitions' configurations, RTL, constraints, views and record are the
same at e54112c and 37591b4, so Z11 and Z12 stand for the partitions at
37591b4; they were not run again there. Z14 and Z15 read the partitions'
verdicts and power from Z11 and Z12 (``levels``), and every figure of the
four runs equalled the record within the release bars (``record``). A
first try of D3 cleared the whole environment with
``env -i`` and failed in the layout half for want of ``FLOW_HOME``; its
function checks had passed. That was the operator's fault, not the
project's.

The top's LEF
~~~~~~~~~~~~~

The flow places the top's pins on each edge in their order within the
region that the floorplan gives them. With K4's netlist it placed the 440
pins of the lookup ports on the west edge and of the result ports on the
east edge up to 1.68 um along their edges from release 1.3's places, in the
same order, on the same layers. Every other pin, the outline and the
obstructions are unchanged. The integration notes say so.

Figures of the release runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS, hold at FF, both in ``func``; the top's power counts the eight
partitions at their own run's power. The partitions' figures equal release
1.3's.

.. list-table::
   :header-rows: 1

   * - figure
     - Z11, 941 ps
     - Z12, 833 ps
     - Z14, 941 ps
     - Z15, 833 ps
   * - setup
     - +102.9 ps
     - +102.9 ps
     - +132.0 ps
     - +24.0 ps (``lookup_ready[6]``)
   * - hold
     - +10.1 ps
     - +10.1 ps
     - +10.8 ps
     - +10.8 ps
   * - power
     - 20.20 mW
     - 22.72 mW
     - 167.4 mW
     - 188.1 mW
   * - static IR drop, VDD / VSS
     - 0.31% / 0.29%
     - 0.35% / 0.32%
     - 1.18% / 1.05%
     - 1.33% / 1.18%
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 100% / 99.6%
     - 100% / 99.6%
   * - cells at synthesis
     - 14,205
     - 14,205
     - 31,380 (block 144,895)
     - 31,380

At 833 ps the top's next paths after the reset's are ``event_valid`` into
the data gate at +24.9 ps and ``event_mask`` into E0 at +34.8 ps (Z15).
The worst hold is a scan hop in the west strip, from
``u_west.g_pipe[4].index[2]`` to ``u_west.g_pipe[5].tag[3]``. The top's IR
drop at 833 ps fell from 1.46% to 1.33% on VDD.

Own checks
~~~~~~~~~~

B5 ran the own checks of both grades on Z11, Z12, Z14 and Z15; every check
passed, and each self-test's damaged input failed as it should. The checks
that judge the netlist or the layout alone ran once for both grades.

.. list-table::
   :header-rows: 1

   * - check
     - 941 ps
     - 833 ps
   * - flat timing of the partition, setup at SS / hold at FF
     - +81.3 / +10.1 ps
     - +81.3 / +10.1 ps
   * - flat timing across both levels, setup at SS / hold at FF
     - +132.1 / +10.1 ps
     - +24.1 / +10.1 ps
   * - worst path across a partition's edge, setup at SS / hold at FF
     - +155.9 / +41.6 ps
     - +47.9 / +41.6 ps (``u_pipe0`` into the walker's capture)
   * - largest clock offset at the partitions' edges, margin to 30 ps
     - 9.4 ps (``u_pipe1``, SS), 20.6 ps
     - 9.4 ps (``u_pipe1``, SS), 20.6 ps
   * - reset assertion at SS, plain path: ``lookup_ready`` / ``event_ready``
     - 304.5 to 336.8 of 471 ps / 205.6 of 431 ps
     - 304.5 to 336.8 of 363 ps / 205.6 of 323 ps
   * - static IR drop of the whole block at 1.2 times the virus power,
       VDD / VSS, limit 3%
     - 1.80% / 1.26%
     - 2.02% / 1.42%
   * - four-state reset check at the grade's period
     - pass
     - pass
   * - scan flush, both levels
     - pass, 38 chains at the top and 4 in the partition
     - (once)
   * - floorplan and scan check, both levels
     - pass
     - (once)
   * - spare report, 20 um rule
     - pass: partition 180 spares in 12 clusters (1.27%), farthest
       17.39 um; top 986 in 58 clusters (3.14%), farthest 18.81 um
     - (once)
   * - SLVT share, limit 28%
     - partition 0.3%, top 5.0%
     - (once)
   * - equivalence of the placed partition with its spares
     - EQUIVALENT, exit 0
     - (once)

The reset assertion check times on the flow's extraction and reads
``lookup_ready[7]`` at 336.8 ps, where sign-off reads ``lookup_ready[6]`` at
339.0 ps; sign-off's figure decides. The clear-pin paths, which the check
prints for information, would take up to 544.0 ps.

The hand-off
~~~~~~~~~~~~

``make handoff`` in B5 wrote both levels' views with both grades'
constraints and reports and ended with ``hand-off PASS``:
``build/handoff/MANIFEST.txt`` of commit 37591b4 lists 139 files. The
IR maps in ``doc/images`` are those of the 833 ps grade from B5, and the
top's picture is K4's (``make pictures``).

What was not run
~~~~~~~~~~~~~~~~

- The partitions' release runs ran on e54112c and were not repeated on
  37591b4, whose only change is the top's LEF.
- The tops' figures were recorded by runs of the checks that make them (N7,
  N8), not by whole runs; the whole runs are the release runs.
- ``one_edge_reset`` and ``ready_gate`` are not in the partitions' bench
  lists, and the sign-off's mutant that takes the reset off spine row 2's
  E1 valid register alone survives, with the cause given above.
- The 1,200 MHz configurations have no faults and no rebuilt views of their
  own.
- Releases 1.0 to 1.2 have the same acceptance logic in their strips (read
  in their RTL, not simulated) and were not changed.
- CI ran on 37591b4 beside B5 (D3, 32 minutes) and alone on 4b5e680, the
  documents' commit (D4, exit 0 in 27 minutes, with ``HOME`` set to an
  empty folder). That is above the 20 minutes aimed at and above D2's 11
  minutes on df95f77; the partition's coverage check alone took 1,505 s in
  D4. The cause was not analysed.
