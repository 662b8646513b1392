First placements of the top
===========================

The top was placed at the slow corner with ideal clocks and the partitions'
slow timing views, 297.4 x 388.5 um, eight partitions in two columns along a
24 um spine.

Regions by name
---------------

The first netlists were flat: only registers kept their module path, and
about 23,800 logic cells had made-up names. Without a region for those cells
the placer spread the north block's logic into the channels, and placed WNS
was -1433 ps. Each unnamed cell was then given the region of its neighbours,
which gave -70.9 ps (run P1). Synthesis now keeps module groups (commit
ede4af0), so every cell carries its path and the region script needs no
guess.

Scan ports in functional mode
-----------------------------

In run P1 only ``scan_out[33]`` and ``scan_out[34]`` missed, and in the
run with module groups (P2) the worst paths were ``scan_in[28]`` to
``u_pipe7`` (-146.1 ps) and ``scan_in[36]`` into the north block
(-121.7 ps). These ports carried the lookup port's budget of 420 ps in
functional mode, and their wires cross the whole die from the south edge.
Scan data do not move in functional mode, so the ports now get the whole
cycle there and their budgets are the shift mode's (commit cc2effc).

The three top clk_core chains held 2,772 flip-flops each, above the plan's
2,000. Five chains hold about 1,650 each, so the top has 38 scan ports.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - setup WNS (slow)
     - setup TNS
     - hold WNS (fast, before repair)
     - instances
     - utilization
   * - P1
     - c02609e
     - -70.9 ps
     - -102.3 ps
     - -10.2 ps
     - 53,364
     - 74.2%
   * - P2, module groups kept
     - ede4af0
     - -146.1 ps
     - -2,370.6 ps
     - -11.2 ps
     - 53,745
     - 74.4%
   * - P3, scan ports on the shift budget
     - cc2effc
     - +108.5 ps
     - 0
     - -10.9 ps
     - 53,704
     - 74.6%

A path of the APB crossing from the south strip to the north block missed
its 941 ps bound by 15.2 ps in P2, through a chain of BUFx2 repeaters driving
15 fF each. It met in P3 and is left to the repeater choice of the later
stages.
