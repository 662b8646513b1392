First synthesis and the choice of PATHS
=======================================

The plan sizes the partition at about 22,000 cells and the whole block at
about 192,000, and lets ``PATHS`` move from 768 to 1536 to approach those
figures once the first synthesis gives the area. Logic is neither added nor
removed to reach a size.

The partition was synthesized at the slow corner with LVT and SLVT, every
register kept, at a 941 ps clock.

.. list-table::
   :header-rows: 1

   * - run
     - ``PATHS``
     - partition cells
     - flip-flops
     - area (um2, SRAMs 2,809 of it)
     - estimated slack
   * - S1, partition, commit 831874f with ``PATHS`` 1024
     - 1024
     - 9,785
     - 2,865
     - not recorded
     - not recorded
   * - S2, partition, commit 831874f
     - 1536
     - 13,869
     - 3,921
     - 4,907
     - -2 ps
   * - S3, top's own logic, partition as a black box, commit b59bd1c
     - 1536
     - 32,312 (top)
     - 8,417
     - 4,810 (top's own)
     - +1 ps

``PATHS`` was set to 1536, the end of its range, because even there the
partition stays far below 22,000 cells. The liveness state (``live`` and
``shadow``, 3,072 flip-flops) and its two read trees are most of the
partition. The top's own logic came out at twice its planned 16,000 cells,
because its master liveness copy has the same 3,072 flip-flops, each with
its own update logic (about 18,900 cells together).

With ``PATHS`` at 1536 the block holds 8 x 13,869 + 32,312 = 143,264 cells
at synthesis, against the planned 192,000. The specification gives the
measured sizes in place of the plan's estimates. The partition's locked
size limit is 44,000 cells and the top's 32,000, twice the requirement's
estimates; both netlists are within 1.5 times those limits.

Keeping module groups in the netlist (commit ede4af0) moved the partition to
14,089 cells and the top to 31,618.

The locked limits plan 44,000 cells for the partition and 32,000 for the
top, twice the specification's estimates of 22,000 and 16,000. Measured at
synthesis with ``PATHS`` at the end of its range, the partition has 14,085
cells and the top 31,618. The size check passes against either figure, so
the difference is recorded here and is not an open item.
