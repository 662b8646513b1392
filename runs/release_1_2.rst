Release 1.2
===========

Release 1.2 adds ``STATUS[5]`` ``uncorrectable_seen`` (*Failover engine
interface*, section Registers) to the top as a metal-only ECO on release
1.1's routed top. Every cell of release 1.1, with its place and
orientation, fill included, stays as it was, and only wiring changes: 17
spare gates and one spare flip-flop of release 1.1 now carry the new bit.
The partition does not change. The procedure is in *Failover engine
hand-off*, section Metal-only ECO.

The RTL, bench, model and layout scripts of release 1.1 are unchanged, so
``make`` still builds release 1.1's databases; the ECO lives in
``eco/status_sticky/`` and its sign-off configuration is
``signoff/failover_top_eco.toml``. The routed top that the ECO starts from
is the one that ``make`` builds from release 1.1's scripts, and its DEF has
release 1.1's SHA-256
(9299dc57239ddefb54bdf918022e95f25612f646960c7e62e93a1842624b8fbb, the
digest that run T4 read); the ECO stages stop on any other base.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - options
     - verdict
   * - Q1
     - ``failover_top_eco``
     - 5f838b2, with the bench's patches not yet committed
     - ``--only`` the logic, timing, layout and deck groups, rebuilt,
       levels and goals
     - SIGNOFF FAIL, 24 passed; goals failed for want of the bench's
       figures, which the run left out
   * - W6
     - ``failover_pipe``
     - a834e3b
     - ``--record``
     - SIGNOFF PASS, 30 passed
   * - T5
     - ``failover_top_eco``
     - a834e3b
     - ``--record``
     - SIGNOFF PASS, 32 passed
   * - R5
     - ``failover_pipe``
     - a3803bf
     - ``--release``
     - SIGNOFF PASS, 31 passed
   * - R6
     - ``failover_top_eco``
     - a3803bf
     - ``--release``
     - SIGNOFF PASS, 33 passed

W6 and T5 ran one after the other on commit a834e3b, on the layouts that
the ECO stages built from release 1.1's routed top (itself built by
``make`` from release 1.1's scripts in an earlier session, and equal by its
digest). W6's figures equal W5's, so its record left ``runs/signoff.csv``
unchanged. T5 wrote the 17 figures of ``failover_top_eco``. The partial
run Q1 judged the same layout before the record runs, and failed only on
goals, whose bench figures it left out.

Run T5 of the ECO'd top, the checks that decide the ECO::

   signoff 1.6d: failover_top_eco (block, asap7)
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 480 s
   PASS  frozen       13 of 13 items passed, 557 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  bench        12 of 12 items passed, 700 s
   PASS  rtl          6 of 6 items passed, 748 s
   PASS  gatesim      16 of 16 items passed, 873 s
   PASS  slack        42 of 42 items passed, 1175 s
   PASS  ir           2 of 2 items passed, 2371 s
   PASS  routing      6 of 6 items passed, 3061 s
   PASS  drc          3 of 3 items passed, 3676 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 310 s
   SIGNOFF PASS failover_top_eco: 32 passed; not applicable: antenna, record

Release 1.2 is commit a3803bf, which carries the record of W6 and T5 and
on which the release runs R5 and R6 passed. A release run applies the
release bars: an item on the pending list fails, and the figures are
compared with the record. The pending list is empty.

Release run R6 of the ECO'd top::

   signoff 1.6d: failover_top_eco (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3828 s
   PASS  faults       2 of 2 items passed, 305 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS failover_top_eco: 33 passed; not applicable: antenna

Release run R5 of the partition ended in SIGNOFF PASS with 31 passed (not
applicable: frozen, antenna, levels).

T5's ``frozen`` figures are ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` all 0 (the four goals) and
``nets_rerouted`` 45.

The change
----------

The bit is set by any pipe's registered uncorrectable pulse, the one that
its ``ECC_UNCORRECTABLE`` counter counts, and cleared by a ``STATUS`` write
with bit 5 at 1; a pulse in the cycle of the clearing write wins. The RTL
change is ``eco/status_sticky/rtl.patch`` to ``status_registers``: the
register ``uncorrectable_sticky``, its set and clear, and the bit in the
``STATUS`` read value.

The patched RTL was synthesized with the project's synthesis script
(``make synth-eco``, 31,961 cells against release 1.1's 31,258, as
synthesis reshapes the whole netlist), and that netlist is the ECO
configuration's ``files.synth``. Equivalence of the two synthesized
netlists, with registers paired by name or behaviour
(``make eco-register-diff``), compared 20,455 points and found exactly two
registers whose next state changed::

   changed: u_north.u_status.register_word[5]$_DFFE_PP_
   changed: u_north.u_status.uncorrectable_sticky$_DFF_P_ (new, in the candidate)

The patch
---------

The difference logic (``eco/status_sticky/patch.v``) is written against
nets of release 1.1's layout, which ``bind.tsv`` names by the pins that
carry them. The read multiplexer already decodes ``STATUS`` from the
registered bus address in the north block, so that one decode serves the
read term and the clear alike, and the write access and the read enable of
``register_word`` are nets of their own there too. Each bound net's
function was simulated over every bus address and bus state by a scratch
script that the project does not keep; sign-off's ``equiv`` and ``rtl``
prove the result.

.. list-table:: Nets of release 1.1 that the patch reads
   :header-rows: 1

   * - port
     - function
     - net, pin that carries it
   * - ``selected``, ``selected_n``
     - ``bus_address == STATUS`` and its complement
     - ``u_status._0418_`` (``_1771_/Y``), ``u_status._0419_`` (``_1772_/Y``)
   * - ``write_access``
     - ``bus_valid & bus_write``
     - ``u_north._1913_`` (``_2066_/Y``)
   * - ``valid``, ``write_n``
     - ``bus_valid``, ``~bus_write``: the read enable of ``register_word``
     - ``net10104``, ``u_north._1911_`` (``_1860_/A2``, ``A3``)
   * - ``wdata_n``
     - ``~bus_wdata[5]``
     - ``bus_wdata[5]/QN``
   * - ``pulse_n[7:0]``
     - the registered uncorrectable pulses, inverted
     - ``uncorrectable_seen[p]/QN``
   * - ``in_reset``
     - the status registers' core reset, asserted high
     - ``status_reset_n/QN``
   * - ``word_d``
     - the D input of ``register_word[5]``
     - ``u_status._0507_``

A first patch built the decode from the twelve address registers and
tapped ``bus_valid`` at its flip-flop: 31 gates, ten levels deep across
the north block, and the added load on ``bus_valid`` took its clock-to-Q
from 203 to 308 ps. The layout tool's final stage read setup slacks of
-117 to -840 ps on those trials, and this patch replaced it.

The patch is mapped onto the spare types alone (``NAND2x1``, ``NOR2x1``,
``INVx1``, ``BUFx2``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1``, all
LVT) by synthesis. The OR into the late D input of ``register_word[5]`` is
one ``AO22`` with its inputs paired, so the read path gains one gate.
``scripts/eco_plan.py`` puts each gate on a spare of the north block by the
least wire, nets of release 1.1 weighted eight times, with at most four
used spares in a cluster and no two side by side in a row, and writes this
table before any routing (``build/eco/gates.csv``):

.. list-table:: Used spares by cluster and type
   :header-rows: 1

   * - cluster
     - nand2
     - nor2
     - inv
     - ao22
     - flop (``SDFHx1``)
     - in all
   * - 33
     - 1
     - 2
     -
     -
     - 1
     - 4
   * - 34
     - 2
     - 1
     -
     -
     -
     - 3
   * - 37
     -
     - 1
     -
     -
     -
     - 1
   * - 38
     - 2
     - 1
     -
     -
     -
     - 3
   * - 40
     - 1
     - 1
     - 1
     - 1
     -
     - 4
   * - 41
     -
     - 1
     -
     -
     -
     - 1
   * - 42
     - 1
     - 1
     -
     -
     -
     - 2
   * - all
     - 7
     - 8
     - 1
     - 1
     - 1
     - 18

No cell was added, removed, moved or resized (sign-off's ``frozen``
figures of Q1 and T5). The new register is ``spare_c33_flop_0``, clocked
from ``clknet_leaf_25_clk_core``, the ungated leaf that clocks
``register_word[5]`` and eight more registers of the north block, and
spliced into chain 34 between ``register_word[5]`` and
``uncorrectable_seen[0]``. Each used spare's inputs came off its tie; the
tie cells stay for the cluster's other spares.

Routing
-------

The ECO rewired 45 nets: 18 new, 24 of release 1.1 that lost or moved a
pin (among them the 8 tie nets of the used spares' clusters), and 3 that
only gained a pin and keep their wires: the clock leaf, the read enable
``net10104`` and pipe 0's pulse ``u_status._0371_``, whose wires reach M7.
Each of the three gains a branch from a flip-flop, buffer or inverter pin
of its own. Sign-off's ``frozen`` figure ``nets_rerouted`` is 45, the same
45 nets, and the change list of the hand-off finds no other net whose
wiring differs. The clock leaf keeps all 59 of its shapes and gains 7.

.. list-table:: Layers changed, ``make handoff-eco`` change list
   :header-rows: 1

   * - layers
     - change
   * - M1 to M6, V1 to V5
     - wires and vias of the 45 nets
   * - M7, M8, M9, V6, V7, V8
     - none; ``[frozen]`` holds them, and its check passed (Q1, T5)

The first patch, with six used gates abutting in cluster 42, left 25 DRC
faults there: the router reached no pins of so many neighbours under the
held wires, and no two used spares stand side by side since. The trials of
this patch were each judged on the final stage's DRC check:

.. list-table::
   :header-rows: 1

   * - trial
     - DRC after routing
     - cause, and the fix in the next trial
   * - at most three, then four, used spares a cluster
     - 6
     - end-of-line spacing between the ECO's nets and the tie wires of
       cluster 42's tied spares; a cost, as wire, for a used spare beside a
       tied one
   * - every rewired net routed again whole
     - 0
     - but M7 and V6 changed, as two nets lost short M7 jogs; a net that only
       gains pins keeps its wires and gains a branch
   * - every such net kept
     - stopped, then 3
     - the router found no access to four branch pins of dense cells under
       their own held wires (DRT-0073); branches start from flip-flop,
       buffer or inverter pins, and then three end-of-line faults stayed at
       cluster 33, where the held wires crowd the pins. Only nets with wires
       above M6 keep them
   * - only nets above M6 and the clock leaf kept
     - 3
     - the same faults, at the pins of ``spare_c33_nand2_0``; that spare is
       barred (``eco/status_sticky/barred.txt``), giving 0

The scratch routing session leaves 8 router faults that are none: each lies
where a branch meets a pin of the net that it joins, which are two nets
only in that session. The spliced layout has none (final stage's check, and
sign-off's ``routing`` and ``drc`` of Q1 and T5).

Timing of the joined leaf
-------------------------

Adding a sink moves the leaf's arrival, so every register on it and the
scan hops into and out of the new register were timed at SS and FF by the
final stage, on release 1.1's layout and on the ECO'd one
(``make eco-leaf-table``, the layout tool's extraction). Slacks in ps, setup
at SS and hold at FF, each the register's worst input:

.. list-table::
   :header-rows: 1

   * - register
     - setup 1.1
     - setup 1.2
     - hold 1.1
     - hold 1.2
   * - ``spare_c33_flop_0`` (new)
     -
     - +101.7
     -
     - +27.0
   * - ``register_word[5]``
     - +207.2
     - +89.1
     - +25.7
     - +24.7
   * - ``uncorrectable_seen[0]`` (scan hop out of the new register)
     - +778.5
     - +704.3
     - +24.5
     - +52.0
   * - ``uncorrectable_seen[2]``
     - +237.6
     - +239.1
     - +23.4
     - +23.4
   * - ``uncorrectable_seen[4]``
     - +242.9
     - +244.5
     - +18.4
     - +42.0
   * - ``live_word_value[5]``
     - +171.9
     - +173.4
     - +18.5
     - +17.2
   * - ``live_word_value[24]``
     - +181.1
     - +182.6
     - +31.0
     - +30.3
   * - ``counter_word[22]``
     - +351.2
     - +346.0
     - +35.0
     - +34.2
   * - walker ``primary_group[24]``
     - +187.9
     - +189.1
     - +33.8
     - +33.0
   * - walker ``backup_group[24]``
     - +144.8
     - +146.7
     - +34.3
     - +33.8

The worst hold on the leaf fell by 1.3 ps, at ``live_word_value[5]``, and
``register_word[5]`` lost 118 ps of setup to the ``AO22`` and its wires.
No hold repair was needed, and no spare ``HB4xp67`` was used: all 108
remain. The top's worst slacks at sign-off are those of release 1.1, +74.0
ps setup and +6.1 ps hold, on the same west-strip scan hop (Q1).

Targets
-------

Every target of the requirements is met by the ECO'd top, with release
1.1's figures where the ECO could move them. The partition's figures of W6
equal W5's.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1
     - release 1.2
     - run
   * - top setup at SS and hold at FF, every mode, 28 and 8 ps uncertainty,
       5% derates
     - +74.0 ps, +6.1 ps
     - +74.0 ps, +6.1 ps, on the same west-strip scan hop
     - T4, T5
   * - partition setup and hold, the same
     - +129.2 ps, +8.9 ps
     - the same
     - W5, W6
   * - flat timing across both levels, SS setup and FF hold, on sign-off's
       extraction
     - +87.5 ps, +5.8 ps
     - +87.6 ps, +5.8 ps (``u_pipe7/p5_payload[50]`` to the walker)
     - own check on R5 and T5
   * - partitions' edge registers against the top's, at most 30 ps
     - 27.7 ps, margin 2.3 ps
     - 27.7 ps (``u_pipe4``, FF), margin 2.3 ps
     - own check on R5 and T5
   * - top IR drop at virus power, 1.5% share
     - 1.18% VDD, 0.90% VSS
     - 1.18% VDD, 0.90% VSS
     - T4, T5
   * - block IR drop at 1.2 times the virus power, 3% per rail
     - 1.94% VDD, 1.63% VSS
     - 1.94% VDD, 1.63% VSS
     - ``make block-ir-eco`` on R5 and T5
   * - SLVT share, at most 28%
     - 4.1% top
     - 4.1% top
     - own check on the T5 layout
   * - DRC and the layer rules
     - 0 router faults, the deck clean on 240 windows
     - the same
     - T4, T5
   * - port budgets, clocks, electrical limits, crossings
     - met
     - met (``sdc``, ``clocks``, ``electrical``, ``crossings``)
     - T5
   * - power on the virus workload (estimate)
     - 167.1 mW the block
     - 167.1 mW the block
     - T5
   * - cells at synthesis
     - 31,258 top
     - 31,961 top (the patched RTL's netlist, which equivalence reads); the
       layout's cells are release 1.1's
     - T5
   * - scan chains of at most about 2,000
     - 38 chains, longest 1,664, all flush
     - 38 chains, chain 34 from 1,663 to 1,664 with the new register, its
       output now true where it was inverted; all flush
     - own check on T5

The placement IR estimate of the layout tool (``make ir-estimate-eco``),
run on the ECO'd routed database, reads 1.23% VDD and 0.92% VSS, 4% and 2%
above T5's figures, where on release 1.1's placed database it read 30% and
15% low; the routed database holds the clock tree and the repair buffers
that the placed one lacks.

Own checks on the ECO'd top
---------------------------

Each own check that reads a spare list reads the ECO's lists of unused
(``build/eco/spares.txt``) and used spares (``build/eco/spares_used.txt``)
for the ECO'd top (``make own-checks-eco``). All passed on the layout of T5,
and each also failed its self-test on a damaged input in the same run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - spare report (``make spare-report-eco``)
     - PASS: 18 of 1,080 spare and tie cells used, each as listed, every
       unused spare and tie as release 1.1 left it, no floating input; its
       nine damaged cases failed
   * - scan flush (``make scan-flush-eco``)
     - PASS through all 38 chains
   * - flat timing and clock report
     - PASS, figures above
   * - floorplan and scan check (``make check-floorplan-eco``)
     - PASS, on the routed DEF
   * - SLVT share
     - PASS, 4.1%
   * - block IR at 1.2 times the virus power
     - PASS, 1.94% VDD, 1.63% VSS
   * - ECO change list (``make handoff-eco``)
     - PASS: no instance differs in cell, place or orientation among
       1,067,534; 45 nets rerouted, all of them rewired

Release 1.1's own checks fail on the ECO'd top, as the review expected
(E4): the spare report with release 1.1's list found 96 faults (a used
spare's input off its tie, among them), and the scan flush with release
1.1's list failed on ``spare_c33_flop_0``, which now lies on a chain.

The coverage that the spares leave, from the spare report on T5's layout:

.. list-table::
   :header-rows: 1

   * - type
     - release 1.1
     - used
     - left
     - clusters with none left
     - farthest register from an unused one
   * - nand2
     - 108
     - 7
     - 101
     - 2 (34, 38)
     - 26.95 um, 179 registers beyond 20 um
   * - nor2
     - 108
     - 8
     - 100
     - 1 (33)
     - 17.12 um
   * - inv
     - 108
     - 1
     - 107
     - 0
     - 17.03 um
   * - ao22
     - 54
     - 1
     - 53
     - 1 (40)
     - 17.71 um
   * - flop ``SDFHx1``
     - 108
     - 1
     - 107
     - 0
     - 17.00 um
   * - hb, buf, aoi22, oai22, xor2, ``DFFASRHQN``
     - as in release 1.1
     - 0
     - all
     - 0
     - 16.39 to 17.61 um

The hand-off's spare map marks the used spares with their function, and
its reach file gives every register's distance to the nearest unused spare
of each type. ``make handoff`` on the layouts and runs of R5 and R6 ended in
hand-off PASS with 127 files in its manifest: those of release 1.1's
partition and top, and the ECO'd top's views, spare map, change list and
sign-off reports, each run having read the layouts that are handed off.

Tests of the new bit
--------------------

The patched bench (``eco/status_sticky/bench.patch``) gains the run
``uncorrectable_status``: uncorrectable results made with ``INJECT_MASK``
in each pipe in turn set the bit, corrected results do not, a write of 1 to
bit 5 clears it, a write of 1 to bit 4, a read with bit 5 in the write data
and an APB reset leave it, and a core reset clears it. Its reference model
judges bit 5 on every ``STATUS`` read of every run. The patched model
(``model.patch``) gains the bit; its bench programs differ from
``tests/cases`` in two ``STATUS`` reads of ``model_table_program.hex``
alone, which ``eco/status_sticky/cases_check.py`` holds (``make
eco-model-check``), so the committed cases stay those of release 1.1.

The rule that a pulse wins over a clearing write in its cycle cannot be
seen from the APB ports, so a unit test of the status registers
(``eco/status_sticky/status_unit_tb.sv``, ``make eco-status-unit``) holds
it: it sweeps a pulse from two cycles before to two after the clearing
write. With ``faults/clear_wins.patch``, which lets the clear win, it
fails ("same-cycle pulse and clear"), while the APB bench passes, as
expected. Both are planted by sign-off's ``faults`` check of the ECO
configuration, with ``faults/set_from_pipe0.patch``, a wrong ECO that sets
the bit from pipe 0's pulse alone and that ``equiv`` refuses.

The random draw of mutants put none on the new register. Eight mutants of
it were run by hand on the new run in the simulator, and all were caught,
one (a clear by any access) only after the run gained a read with bit 5 in
its write data.

Release 1.1's bench runs unchanged on release 1.1 (``signoff run
signoff/failover_top.toml --only bench``: 11 of 11 items).

Review
------

The review of the ECO plan (*Design review*, section Review of the ECO
plan for release 1.2) found E1 to E5 before the plan was issued. The
project's review table gives each with the run or check that shows its fix.

Open and weak points
--------------------

- 179 registers of the north block's west end lie more than 20 um from an
  unused NAND2 (26.95 um at most), as clusters 34 and 38 have none left. A
  further ECO there takes its NAND2 gates from farther away or builds them
  from other types.
- ``register_word[5]`` lost 118 ps of setup to the ``AO22`` and its wires in
  the final stage's timing, and keeps +89.1 ps.
- The bound nets were picked by reading their cones, and a scratch script
  that is not kept simulated them; ``equiv`` and ``rtl`` prove the result.
- The same-cycle rule is held by the unit test alone, and the hand-made
  mutants of the new register ran in the simulator, not in sign-off's
  mutant check.
- One spare is barred from the plan, and the scratch routing leaves
  router faults where branches meet their nets, which the spliced layout
  does not have; both are stated in the procedure.
- CI took 24 minutes on commit 82aff00, against 16 minutes for release
  1.1, since it now also runs the ECO configuration's function checks
  beside those of both levels.

Closed: every target of section 4 of the ECO's plan is met, the pending
list is empty, and both levels pass their whole and release runs.
