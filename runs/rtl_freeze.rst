RTL freeze
==========

The RTL is frozen at commit d72b9bf, the last commit that changed ``rtl/``.
The whole sign-off runs W2 (partition, SIGNOFF PASS) and T2 (top, open on
its IR drop alone) were made on that RTL. Their bench runs, coverage (100%
of the partition's lines and branches, 99.7% and 99.6% of the top's) and
mutants (28 of 30 and 19 of 20 at the partition, 29 of 30 and 17 of 20 at
the top) passed.

The last changes before the freeze came from the bench and the review: the
crossing's reset order (865445f), the APB block during the toggle clear and
the ready gates' release (d72b9bf), and the promotion match on its write
edge (d6fee93), found by the pipeline model.

From here on an RTL change names the report, review finding or failing
test that calls for it, and CI also runs the coverage check.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - module
     - change
     - called for by
   * - 04bf14e
     - ``apb_slave``
     - an answer that the APB reset gate hides is held until the gate
       opens
     - the crossing's synchronizer-jitter bench (``crossing-jitter``): an
       APB reset pulse between two ``apb_clk`` edges replayed a write in
       14 of 50 seeds

The partition's RTL is unchanged, so run W2 stands for it. The top is
synthesized and laid out again on the new RTL.

The outlines that the floorplan rules give, for the limits:

.. list-table::
   :header-rows: 1

   * - level
     - die width
     - die height
     - die area
     - source
   * - ``failover_pipe``
     - 124.74 um
     - 78.84 um
     - 9,834.5 um2
     - run W2
   * - ``failover_top``
     - 297.43 um
     - 393.39 um
     - 117,007 um2
     - run T2

Mutants left alive
------------------

Two classes of survivor in the draws at the freeze now have tests that
catch them, with the RTL unchanged. An input of a first-level liveness read
(``first_level[14].group_bits[19]`` stuck at 1 at the partition,
``u_pipe5`` ``first_level[27].group_bits[4]`` inverted at the top) changes
only the result of a lookup whose entry names that one path ID. The run
``+test=liveness_reads`` therefore gives every path ID a lookup through the
primary read and one through the backup read, each with the path live and
with it dead, in every pipe. A backup ID can reach the table only through an
APB table write, because the walker copies or promotes what is there, so
1,536 writes is the least that covers the backup read. The run writes them
in two rounds of 768 entries, each write three APB transfers (index, low data
word, command) sent back to back, and looks up every entry in every pipe with
all paths live, with the primaries dead and with both halves dead. A restore
of all six segments separates the rounds.

A comparator of the SEC-DED decoder with one syndrome input stuck
(``syndrome[5]`` stuck at 0 in a ``data_error`` comparator) also fires on a
syndrome of weight 4, which none of the earlier injected double errors
gave. ``+test=model_table`` now writes, in all eight pipes, a double error
for each of the 126 syndromes that two bit errors can give (28 of weight 2,
70 of weight 4 and 28 of weight 6), looks each entry up in every pipe and
reads both error counters of every pipe. A comparator input stuck or inverted
adds a second syndrome of weight 0, 2 or 4 to its comparator, or makes it
miss its own single error, so every such mutant now shows.

Both were checked with the default draw (runs ``mut-pipe-mutants`` and
``mut-top-mutants``) and, in a scratch copy of the RTL with each mutation
planted by hand, in Verilator:

.. code-block:: text

   11,all,caught,test=liveness_reads,"rtl/pipe_liveness.sv:95: u_liveness.first_level[14].group_bits[19] stuck at 1 ..."
   22,all,caught,test=model_table,"rtl/ecc_decode.sv:37: u_decode.syndrome[5] stuck at 0 in 'syndrome == HSIAO_COLUMNS[position]' ..."
   6,all,caught,test=liveness_reads,"rtl/pipe_liveness.sv:95: u_pipe5.u_liveness.first_level[27].group_bits[4] inverted ..."

.. list-table::
   :header-rows: 1

   * - planted by hand
     - earlier runs
     - new runs
   * - ``first_level[14].group_bits[19]`` stuck at 1, primary read, all
       pipes
     - all six pass
     - ``liveness_reads`` fails (entry 467 gives the primary adjacency in
       every pipe while path 467 is dead)
   * - ``first_level[27].group_bits[4]`` inverted, primary read, pipe 5
     - all six pass
     - ``liveness_reads`` fails (entry 100 of the second round, path 868,
       in pipe 5 in all three phases)
   * - 24 random inputs of either read, stuck at 0, stuck at 1 or
       inverted, in one pipe or all
     - not run
     - 24 caught by ``liveness_reads``
   * - each of the 512 syndrome inputs of the 64 comparators, stuck at its
       constant's bit
     - 332 pass ``model_table``
     - 512 caught by ``model_table``

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - partition mutants, all
     - 28 of 30 (``mut_pipe_2``)
     - 30 of 30 (``mut-pipe-mutants``)
   * - partition mutants, control
     - 19 of 20
     - 19 of 20
   * - top mutants, all
     - 29 of 30 (``mut_top_1``)
     - 30 of 30 (``mut-top-mutants``)
   * - top mutants, control
     - 17 of 20
     - 17 of 20
   * - mutant check time, partition and top
     - 221 s and 584 s
     - 254 s and 580 s, side by side with 4 cores each
   * - all bench runs, processor time in the bench check
     - 1.9 s (``mut-pipe-bench-before``)
     - 6.1 s (``mut-pipe-bench``), 6.0 s (``mut-top-bench``)
   * - ``liveness_reads``
     -
     - 301,720 cycles, 3.5 s, 6.2 s in the mutant build (limit 39 s)
   * - ``model_table``
     - 65,226 cycles, 0.7 s
     - 104,588 cycles, 1.4 s
   * - coverage, partition (``mut-pipe-coverage``)
     - 100% of lines, 100% of branches
     - 100% of lines, 100% of branches
   * - coverage, top (``mut-top-coverage``)
     - 99.7% of lines, 99.6% of branches
     - 100% of lines (717 of 717), 99.6% of branches (265 of 266)

The top's one branch not reached is the implicit else of
``rtl/apb_slave.sv:129``, which came in with 04bf14e after the freeze and
which this bench does not reach. ``make bench`` still runs the six earlier
runs only, because its list of runs is kept in the simulator's make include.

These survivors are left, each for the reason given.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no test catches it
   * - top
     - ``e2_valid`` stuck at 1 in a pipe's commit
     - a commit is only ever sent with a valid beat through the same
       registers, so no port shows it
   * - top
     - a spine row's E1 valid register without reset
       (``u_spine_row2.reset_n`` stuck at 1 in the E1 bank)
     - at the internal reset edge E0 can hold no beat from the port, since
       the ready gate closes on the reset's assertion, and a restore
       inserted there reaches pipes 4 and 5 as a set beat without commit,
       on a shadow that the reset has just set to all ones. Row 2 without
       reset in both banks, or in either bank whole, is caught by the bench
       run ``one_edge_reset``
   * - top
     - the crossing handshake's ``cleared`` stuck at 1
     - the acknowledge takes at least three ``apb_clk`` edges, and
       ``cleared`` is set after two
   * - partition
     - the maintenance buffer's data loaded every cycle
     - the data is used only while the buffer is valid, and no request
       arrives while one is held
