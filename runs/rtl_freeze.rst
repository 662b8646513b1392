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

These survivors of the last draws are left, each for the reason given.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no short run catches it
   * - partition and top
     - one input of a first-level liveness read stuck or inverted
     - catching every such input needs about 1,536 distinct table entries
       per pipe, some 230,000 cycles of APB writes
   * - partition
     - one comparator of the SEC-DED decoder
     - it needs one particular double error out of 98 syndromes; the runs
       inject 32
   * - top
     - ``e2_valid`` stuck at 1 in a pipe's commit
     - a commit is only ever sent with a valid beat through the same
       registers, so no port shows it
   * - top
     - a spine row's event registers without reset
     - it shows only with a one-cycle internal reset, which the two-stage
       reset synchronizer never gives
   * - top
     - the crossing handshake's ``cleared`` stuck at 1
     - the acknowledge takes at least three ``apb_clk`` edges, and
       ``cleared`` is set after two
   * - partition
     - the maintenance buffer's data loaded every cycle
     - the data is used only while the buffer is valid, and no request
       arrives while one is held
