Partition sign-off of the layout
================================

The routed partition (run L2, commit cc2effc, with the bench files still
uncommitted) was given to the sign-off command for its logic, timing,
layout and deck groups. Every check that ran passed, so the flow was left
as it was.

::

   PASS  slack        36 of 36 items passed, 184 s
   PASS  clocks       10 of 10 items passed, 317 s
   PASS  routing      6 of 6 items passed, 183 s
   PASS  ir           2 of 2 items passed, 510 s
   PASS  drc          3 of 3 items passed, 525 s
           note: the deck ran on 36 of the die's 104 windows; --seed draws others
           note: 30374 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 70 s
   SIGNOFF PARTIAL failover_pipe (not signed off): 21 passed; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Worst slack in ns at each corner:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func (941 ps)
     - 0.098
     - 0.030
     - 0.182
     - 0.017
     - 0.226
     - 0.009
   * - shift (10 ns)
     - 5.722
     - 0.030
     - 5.806
     - 0.017
     - 5.850
     - 0.009

The worst setup path runs from the port ``maint_data[52]`` into the M2
register, and the worst hold path is a scan link into ``p4_payload[4]``.
Hold into the SRAMs is 15.5 ps at FF, and their setup 226 ps at SS. The
clock reaches 3,925 pins with 188, 138 and 111 ps of insertion at SS, TT
and FF and 15.2 ps of skew; the port registers lie within 6.4 ps of each
other against the 47 ps bar, and the clock-pin slew at TT is 33.7 ps
against 60.

The die is 124.74 x 78.84 um, the core 122.58 x 76.68 um, 59.1% used by
16,595 cells of 2,698 um2 and four SRAMs of 2,809 um2. The signal wiring is
153,005 um on M2 to M6 with 208,612 vias, and nothing above M6.

Power on the virus workload was 20.53 mW, 17.97 mW of it in the SRAMs, and
the static drop 0.599% on VDD and 0.426% on VSS against the partition's
1.0% share. These figures were taken at the typical corner, the sign-off
command's default at the time, and rest on the SRAMs' estimated 1.5 mW each:
they are estimates. The configuration now takes power and drop at the slow
corner.

The deck samples 36 of the 104 windows in each run. Three draws (the run
above and seeds 2 and 3) passed, which covers about 75 windows together, not
all of them.
