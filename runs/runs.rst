Runs
====

One row for each run that decided something. Setup slack is at the slow
corner and hold slack at the fast corner, both with 5% derates and the
specification's uncertainty; before the clock tree the clocks are ideal.
Overflow is the global router's, DRC the detailed router's count. Area is
the standard-cell area without fill, the SRAMs and the partitions.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - partition, ``PATHS`` 1024
     - 831874f
     - synthesis
     - met
     - 0
     -
     -
     -
     - not recorded
     - *First synthesis and the choice of PATHS*
   * - S2
     - partition
     - 831874f
     - synthesis
     - -2 (estimate)
     -
     -
     -
     -
     - 2,098
     - *First synthesis and the choice of PATHS*
   * - S3
     - top
     - b59bd1c
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 4,810
     - *First synthesis and the choice of PATHS*
   * - L1
     - partition
     - b691789
     - route
     - +63.2
     - 0
     - +9.7
     - 0
     - 0
     - not recorded
     - none
   * - P1
     - top
     - c02609e
     - place
     - -70.9
     - -102.3
     - -10.2
     -
     -
     -
     - *First placements of the top*
   * - P2
     - top
     - ede4af0
     - place
     - -146.1
     - -2,370.6
     - -11.2
     -
     -
     -
     - *First placements of the top*
   * - L2
     - partition
     - cc2effc
     - route, sign-off layout, timing and decks
     - +98 (sign-off)
     - 0
     - +9 (sign-off)
     - 0
     - 0
     - 2,698
     - *Partition sign-off of the layout*
   * - P3
     - top
     - cc2effc
     - place
     - +108.5
     - 0
     - -10.9
     -
     -
     -
     - *First placements of the top*
   * - W1
     - partition
     - 2bae905
     - whole sign-off
     - +98.0
     - 0
     - +9.3
     - 0
     - 0
     - 2,698
     - *Whole sign-off of the partition*
   * - W2
     - partition
     - d72b9bf
     - whole sign-off, PASS
     - +98.0
     - 0
     - +9.3
     - 0
     - 0
     - 2,698
     - *Whole sign-off of the partition*
   * - T1
     - top
     - 82357f2
     - whole sign-off, stopped after sdc
     - +92.1 (flow)
     - 0
     - +13.3 (flow)
     - 0
     - 0
     - not recorded
     - *Whole sign-off of the top*
   * - T2
     - top
     - fc6f275
     - whole sign-off, IR open
     - +113.4
     - 0
     - +12.8
     - 0
     - 0
     - 6,659
     - *Whole sign-off of the top*
   * - G1 to G5
     - top
     - 4a454cb and earlier
     - place, route
     - -81 to +76 (global route)
     -
     -
     - 0 to 9 gcells
     - 0 to 396
     -
     - *Whole sign-off of the top*, section Top grid for the IR share
   * - W3
     - partition
     - 281265b
     - whole sign-off, PASS
     - +98.0
     - 0
     - +9.3
     - 0
     - 0
     - 2,698
     - *Whole sign-off of the partition*
   * - T3
     - top
     - 281265b
     - whole sign-off, PASS
     - +73.8
     - 0
     - +12.9
     - 0
     - 0
     - 6,602
     - *Whole sign-off of the top*, section Run T3
   * - R1
     - partition
     - 1376f15
     - release run, PASS
     - +98.0
     - 0
     - +9.3
     - 0
     - 0
     - 2,698
     - *Release 1.0*
   * - R2
     - top
     - 1376f15
     - release run, PASS
     - +73.8
     - 0
     - +12.9
     - 0
     - 0
     - 6,602
     - *Release 1.0*
   * - A1
     - top, first layout with spares and trials on its placement
     - a0a9806 and trials
     - route, 31 violations left
     - +46.0 (global route)
     - 0
     - +14.4 (global route)
     - 0
     - 31
     -
     - *Release 1.1*, section Laying out the top with the spares
   * - W4
     - partition
     - a0a9806
     - whole sign-off, PASS; record not kept, since the top's run was on a later commit
     - +129.2
     - 0
     - +8.9
     - 0
     - 0
     - 2,710
     - *Release 1.1*
   * - W5
     - partition
     - e7f599f
     - whole sign-off, PASS
     - +129.2
     - 0
     - +8.9
     - 0
     - 0
     - 2,710
     - *Release 1.1*
   * - T4
     - top
     - e7f599f
     - whole sign-off, PASS
     - +74.0
     - 0
     - +6.1
     - 0
     - 0
     - 6,732
     - *Release 1.1*
   * - R3
     - partition
     - c0a5c18
     - release run, PASS
     - +129.2
     - 0
     - +8.9
     - 0
     - 0
     - 2,710
     - *Release 1.1*
   * - R4
     - top
     - c0a5c18
     - release run, PASS
     - +74.0
     - 0
     - +6.1
     - 0
     - 0
     - 6,732
     - *Release 1.1*
   * - Q1
     - ECO'd top
     - 5f838b2
     - partial sign-off, all but function, faults and record; FAIL on goals only
     - +74.0
     - 0
     - +6.1
     - 0
     - 0
     - 6,732
     - *Release 1.2*
   * - W6
     - partition
     - a834e3b
     - whole sign-off, PASS
     - +129.2
     - 0
     - +8.9
     - 0
     - 0
     - 2,710
     - *Release 1.2*
   * - T5
     - ECO'd top
     - a834e3b
     - whole sign-off, PASS
     - +74.0
     - 0
     - +6.1
     - 0
     - 0
     - 6,732
     - *Release 1.2*
   * - R5
     - partition
     - a3803bf
     - release run, PASS
     - +129.2
     - 0
     - +8.9
     - 0
     - 0
     - 2,710
     - *Release 1.2*
   * - R6
     - ECO'd top
     - a3803bf
     - release run, PASS
     - +74.0
     - 0
     - +6.1
     - 0
     - 0
     - 6,732
     - *Release 1.2*
   * - P1
     - partition at 833 ps
     - 32c1516
     - placement, tree and the flow's routing
     - -2.3 placed, +84.0 after the tree
     - -2.3 placed, 0 after the tree
     -
     - 0
     -
     -
     - *Placed timing at 833 ps*
   * - P2
     - top at 833 ps
     - 32c1516
     - clock tree; global routing stopped with overflow
     - +55.7 placed, +0.8 after the tree
     - 0
     -
     - 5% of the die over capacity
     -
     -
     - *Placed timing at 833 ps*
   * - U1
     - ``failover_pipe_1200`` on P1's layout
     - 9154d2b
     - ``--only slack,clocks,electrical,power,ir``, 5 passed
     - +102.9
     - 0
     - +10.1
     -
     -
     -
     - *Placed timing at 833 ps*
   * - P3
     - top at 833 ps, power and IR estimate on P2's placement
     - 32c1516
     - 185.7 mW, 0.93% VDD, 1.00% VSS
     -
     -
     -
     -
     -
     -
     - *Placed timing at 833 ps*
   * - X1
     - top at 833 ps, walker padded by three sites (not landed)
     - 45752d6 and the padding
     - global routing, no overflow; stopped before detailed routing
     - -77.3 on the global routes
     -
     - +13.9
     - 0
     -
     -
     - *Placed timing at 833 ps*
   * - X2
     - top at 833 ps, walker padded by four sites (not landed)
     - 45752d6 and the padding
     - global routing, stopped with overflow
     -
     -
     -
     - 6% of the die over capacity
     -
     -
     - *Placed timing at 833 ps*
   * - K1
     - top at 833 ps, the reset port gating the ready outputs
     - c0ef639
     - routed, final stage
     - +18.0 (flow)
     - 0
     - +13.5 (flow)
     - none, 1 gcell edge short on the global routes
     - 0
     -
     - *Release 1.3*
   * - V1
     - top at 833 ps, the walker's vote in the top of the spine (not landed)
     - c0ef639 and a scratch change
     - detailed routing, stopped with 182 violations
     - +4.8 on the global routes
     -
     - +14.9
     - none
     - 182
     -
     - *Release 1.3*
   * - V2
     - top at 833 ps, the vote on the spine's mouth (not landed)
     - c0ef639 and a scratch change
     - global routing, stopped with overflow
     -
     -
     -
     - 5% of the die over capacity
     -
     -
     - *Release 1.3*
   * - V3
     - top at 833 ps, the vote in row 3's spine band (not landed)
     - 720fde7 and a scratch change
     - global routing, stopped on setup
     - -107.9 on the global routes
     -
     - +13.5
     - none
     -
     -
     - *Release 1.3*
   * - K2
     - top at 833 ps, hold cells short of setup on low-Vt twins
     - 4a57e43
     - routed, signed off in both grades (Z9, Z10)
     - +30.0 at 833 ps, +138.0 at 941 ps (sign-off)
     - 0
     - +11.0 (sign-off)
     - none
     - 0
     - 6,700.7 of standard cells (sign-off)
     - *Release 1.3*
   * - B1
     - both levels, ``make signoff`` from a clean clone, the release runs Z7 to Z10
     - d2ae0ed
     - routed, signed off in both grades; the same layouts as P1 and K2
     - +30.0 at 833 ps, +138.0 at 941 ps at the top; +102.9 in the partition (sign-off)
     - 0
     - +11.0 top, +10.1 partition (sign-off)
     - none
     - 0
     - 6,700.7 top, 2,704.0 partition (sign-off)
     - *Release 1.3*
   * - K4
     - top at 833 ps from the strips that take a transfer only where the ready output shows it
     - c94dd2d
     - routed, signed off in both grades (Z14, Z15)
     - +24.0 at 833 ps, +132.0 at 941 ps (sign-off)
     - 0
     - +10.8 (sign-off)
     - none, 1 gcell edge short
     - 0
     - 6,779.8 of standard cells (sign-off)
     - *Release 1.4*
   * - B4
     - both levels, ``make -k signoff`` from a clean clone, the release runs Z11 to Z13
     - e54112c
     - routed; partition signed off in both grades, Z13 failed ``rebuilt`` on the top's committed LEF
     - +102.9 in the partition (sign-off)
     - 0
     - +10.1 partition (sign-off)
     - none
     - 0
     - 2,704.0 partition (sign-off)
     - *Release 1.4*
   * - B5
     - the tops' release runs Z14 and Z15, own checks and hand-off in B4's clone
     - 37591b4
     - routed, signed off in both grades; the same layouts as P1 and K4
     - +24.0 at 833 ps, +132.0 at 941 ps at the top (sign-off)
     - 0
     - +10.8 top (sign-off)
     - none
     - 0
     - 6,779.8 top (sign-off)
     - *Release 1.4*
