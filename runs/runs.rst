Runs
====

Each row is one run of the flow on the full design. Slack is at SS with the
functional constraints; at placement it uses placement parasitics and ideal
clocks. Area is standard-cell area without the six SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - R9 trial, multiply and add pair
     - R9 trial
     - placement
     - +41.9
     - 0
     - not run
     - not run
     - not run
     - trial only
   * - first full placement, 32 slots
     - first placements
     - placement
     - -239.6
     - -27,637.6
     - not run
     - not run
     - not run
     - 12,583
   * - setup repair at placement, 32 slots
     - first placements
     - placement
     - +14.1
     - 0
     - not run
     - not run
     - not run
     - 12,364
   * - 16 slots, outputs from the synchronizers
     - first placements
     - placement
     - +20.4
     - 0
     - not run
     - not run
     - not run
     - 11,640
   * - first route, 16 slots
     - first route
     - detailed route
     - +21.8
     - 0
     - +7.2
     - 0
     - 0 (sign-off), 600 router markers at the notch pins
     - 12,537
   * - first whole sign-off
     - whole sign-off runs
     - sign-off, 3 checks failed
     - +29.3
     - 0
     - +6.7
     - 0
     - 0
     - 12,511
   * - reset selects apart, second whole sign-off
     - whole sign-off runs
     - SIGNOFF PASS
     - +34.1
     - 0
     - +8.7
     - 0
     - 0
     - 12,707
   * - notch pins one track short of the edge, spares, SRAM clock buffers
       by the pin, chains by leaf
     - closure of the routed layout
     - detailed route, stopped on 300 router markers
     - not reached
     - not reached
     - not reached
     - 0
     - 300 router markers (wide-metal spacing to the notch)
     - not measured
   * - notch pins two tracks short of the edge
     - closure of the routed layout
     - ECO, fill and GDS
     - +27.8
     - 0
     - +7.4
     - 0
     - 0 router markers
     - 12,631
   * - sign-off's layout and timing checks on that layout
     - closure of the routed layout
     - sign-off, function checks and power left out
     - +35.6
     - 0
     - +7.6
     - 0
     - 0 (deck, seed 1)
     - 12,631
   * - sign-off's DRC with seeds 2 and 3 on that GDS
     - closure of the routed layout
     - sign-off DRC only
     -
     -
     -
     -
     - 4 and 20 M4.S.2 at SRAM pins
     - 12,631
   * - closure run, whole sign-off with the record
     - whole sign-off runs, closure run
     - SIGNOFF PASS
     - +35.6
     - 0
     - +7.6
     - 0
     - 0; five DRC draws clean
     - 12,631
   * - release 1.0, make signoff with the release bars from a clean checkout
     - whole sign-off runs, release run
     - SIGNOFF PASS
     - +35.6
     - 0
     - +7.6
     - 0
     - 0
     - 12,631
   * - release 1.0.1, make signoff with the release bars from a clean checkout, then the views check
     - whole sign-off runs, release 1.0.1 run
     - SIGNOFF PASS, views check passed
     - +35.6
     - 0
     - +7.6
     - 0
     - 0
     - 12,631
   * - sign-off's DRC with 26 further seeds on the release GDS
     - DRC over every window
     - sign-off DRC only
     -
     -
     -
     -
     - 0 in every draw; 322 of 367 windows of the L checked
     - 12,631
   * - release 1.1 change on the released database, first wiring
     - release 1.1 change, what failed first
     - ECO stage's timing
     - -54.3
     -
     - +1.1
     - 0
     - 0 markers
     - 12,631
   * - release 1.1 change, buffered disp_ready and scan links, whole sign-off of ``ccu_eco1`` with the record
     - release 1.1 change; whole sign-off runs, release 1.1 level
     - SIGNOFF PASS, views check passed
     - +22.4
     - 0
     - +7.6
     - 0
     - 0
     - 12,631
   * - release 1.1, make signoff with the release bars from a clean checkout, both levels, then both views checks
     - whole sign-off runs, release 1.1 run
     - SIGNOFF PASS at ``ccu`` and ``ccu_eco1``, views checks passed
     - +35.6 and +22.4
     - 0
     - +7.6
     - 0
     - 0
     - 12,631
   * - release 1.2 trial: synthesis at 870 ps in LVT, placement with repair
     - Release 1.2 speed grade, Trial
     - placement
     - +21.9 (before repair -52.5)
     - 0 (before repair -2,102.3)
     - not run
     - not run
     - not run
     - 12,386
   * - release 1.2, first layout, ECO hold margin 0; sign-off timing and frozen checks
     - Release 1.2 speed grade, What failed first
     - sign-off timing and frozen only
     - +21.4
     - 0
     - +0.2
     - 0
     - 0 router markers
     - not measured; the final less 4 hold buffers
   * - release 1.2, ECO hold margin 7 ps, whole sign-off of ``ccu_1150`` with the record
     - Release 1.2 speed grade, Final layout; whole sign-off runs, Release 1.2 level
     - SIGNOFF PASS, views check passed
     - +21.4
     - 0
     - +7.1
     - 0
     - 0
     - 13,004
   * - release 1.2, synthesis target 840 ps in the settings file
     - Release 1.2 speed grade, Settings file in the sums
     - tree stage, stopped in the scan reorder
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not measured
   * - release 1.2, make signoff with the release bars from a clean checkout, all three levels, then the views checks, the LEF comparison and the released views
     - whole sign-off runs, Release 1.2 run
     - SIGNOFF PASS at ``ccu``, ``ccu_eco1`` and ``ccu_1150``, checks passed
     - +35.6, +22.4 and +21.4
     - 0
     - +7.6, +7.6 and +7.1
     - 0
     - 0
     - 12,631, 12,631 and 13,004
   * - release 1.2, synthesis target 840 ps, after the scan reorder took clock inverters in links
     - Scan reorder on a clock inverter
     - tree stage passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - release 1.3 trial: LVT synthesis at 943 ps, compact box, placement and a global route of the placed design
     - Release 1.3 compact derivative, Trial
     - global route
     - +17.1 at global route (before repair -18.0)
     - 0 (before repair -36.4)
     - not run
     - 0
     - not run
     - 12,096
   * - release 1.3 probe: placement density 0.66 in place of 0.72, scratch folder
     - Release 1.3 compact derivative, Trial
     - placement
     - +21.1
     - 0
     - not run
     - not run
     - not run
     - 12,099
   * - release 1.3, first layout, ECO hold margin 5 ps; sign-off slack and electrical checks
     - Release 1.3 compact derivative, First layout
     - sign-off slack and electrical only
     - +30.0
     - 0
     - +6.3
     - 0
     - 0 router markers
     - not measured
   * - release 1.3, first layout, ECO hold margin 10 ps; whole sign-off
     - Release 1.3 compact derivative, First layout
     - SIGNOFF FAIL on the frozen pin order
     - +30.0
     - 0
     - +9.8
     - 0
     - 0
     - 12,692
   * - release 1.3, west pins anchored at the notch, ECO hold margin 10 ps; whole sign-off with the record
     - Release 1.3 compact derivative, Final layout
     - SIGNOFF PASS
     - +35.7
     - 0
     - +4.4
     - 0
     - 0
     - 12,783
   * - release 1.3, ECO hold margin 14 ps derived on that layout; sign-off slack and electrical checks, layout check
     - Release 1.3 compact derivative, Final layout
     - sign-off slack and electrical only; layout check failed, northwest 70.0%
     - +35.9
     - 0
     - +9.4
     - 0
     - 0 router markers
     - 12,791
   * - release 1.3 probe: placement density 0.64 with the ECO hold margin at 14 ps, scratch folder
     - Release 1.3 compact derivative, Final layout
     - layout check failed, northwest 70.0%
     - +14.3 by the flow
     - 0
     - +14.0 by the flow
     - 0
     - 0 router markers
     - 12,828
   * - release 1.3, make signoff with the release bars from a clean checkout with the lock beside it, all four levels, then the views checks, LEF comparisons and the released views
     - whole sign-off runs, Release 1.3 run
     - SIGNOFF PASS at ``ccu``, ``ccu_eco1``, ``ccu_1150`` and ``ccu_compact``, checks passed
     - +35.6, +22.4, +21.4 and +35.7
     - 0
     - +7.6, +7.6, +7.1 and +4.4
     - 0
     - 0
     - 12,631, 12,631, 13,004 and 12,783
   * - release 1.1's layout, sign-off's power check alone
     - Release 1.4 low-power version, Release 1.1's breakdown
     - power check, 60.59 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - 12,631
   * - release 1.4, first layout: SRAM clock gates hung on a leaf after the tree, late data gates, ECO hold margin 10 ps; sign-off's power, slack, electrical and clock checks
     - Release 1.4 low-power version, First layout
     - power 50.39 mW; slack, electrical and clocks passed
     - +24.6
     - 0
     - +9.7
     - 0
     - 0 router markers
     - not measured
   * - release 1.4, ECO hold margin 9 ps derived on the first layout; whole sign-off stopped when the clock report failed
     - Release 1.4 low-power version, First layout
     - clock report failed at 51.4 ps
     - +15.9 by the flow
     - 0
     - +9.0 by the flow
     - 0
     - 0 router markers
     - not measured
   * - release 1.4, SRAM gates at most 8 um from the SRAM
     - Release 1.4 low-power version, The SRAM gates' place
     - clock report failed at 56.9 ps
     - +17.2 by the flow
     - 0
     - +9.2 by the flow
     - 0
     - 0 router markers
     - not measured
   * - release 1.4, SRAM gates on the nearest register leaf
     - Release 1.4 low-power version, The SRAM gates' place
     - clock report failed at 73.0 ps on 92 pins
     - +26.0 by the flow
     - 0
     - +9.2 by the flow
     - 0
     - 0 router markers
     - not measured
   * - release 1.4, SRAM gates clocked by the tree as leaves
     - Release 1.4 low-power version, The SRAM gates' place
     - clock report failed at 52.0 ps on three tree pins
     - +23.8 by the flow
     - 0
     - +9.1 by the flow
     - 0
     - 0 router markers
     - not measured
   * - release 1.4, tree built to 45 ps; whole sign-off with the record
     - Release 1.4 low-power version, Final layout
     - SIGNOFF PASS, 49.84 mW; own checks passed
     - +32.9
     - 0
     - +9.1
     - 0
     - 0
     - 12,801
   * - release 1.4, SRAM gates alone with release 1.1's datapath, the level's settings; sign-off's power check alone
     - Release 1.4 low-power version, The SRAM gates alone
     - routed, 51.79 mW
     - +25.4 by the flow
     - 0
     - +9.2 by the flow
     - 0
     - 0 router markers
     - 12,798
   * - release 1.4, make signoff with the release bars from a clean checkout with the lock beside it, all five levels, then the views checks, LEF comparisons and the released views
     - whole sign-off runs, Release 1.4 run
     - SIGNOFF PASS at ``ccu``, ``ccu_eco1``, ``ccu_1150``, ``ccu_compact`` and ``ccu_lp``, checks passed
     - +35.6, +22.4, +21.4, +35.7 and +32.9
     - 0
     - +7.6, +7.6, +7.1, +4.4 and +9.1
     - 0
     - 0
     - 12,631, 12,631, 13,004, 12,783 and 12,801
   * - release 1.4.1, views of both modes and ``scan_en`` timing on the five released layouts, shift views checks against each level's last whole sign-off
     - Test mode at the hand-off
     - views written and read back, every shift port within 5 ps; no negative ``scan_en`` figure
     - layouts unchanged
     - 0
     - layouts unchanged
     - 0
     - 0
     - layouts unchanged
   * - release 1.4.1, make signoff with the release bars from a clean checkout with the lock beside it, all five levels, then the views checks of both modes, LEF comparisons and the released views
     - whole sign-off runs, Release 1.4.1 run
     - SIGNOFF PASS at ``ccu``, ``ccu_eco1``, ``ccu_1150``, ``ccu_compact`` and ``ccu_lp``, checks passed
     - +35.6, +22.4, +21.4, +35.7 and +32.9
     - 0
     - +7.6, +7.6, +7.1, +4.4 and +9.1
     - 0
     - 0
     - 12,631, 12,631, 13,004, 12,783 and 12,801
   * - release 1.5, ``ccu_1150`` laid out anew on the bank choice's tree; whole sign-off with the record
     - Bank choice at the handshake; whole sign-off runs, Release 1.5 levels
     - SIGNOFF FAIL, four timing checks out of time in the constraint audit
     - +21.0
     - 0
     - +7.0
     - 0
     - 0
     - 13,168
   * - release 1.5, ``ccu_1150``, the same layout, whole sign-off with the record at patience 5
     - Bank choice at the handshake; whole sign-off runs, Release 1.5 levels
     - SIGNOFF PASS, 65.28 mW; own checks, views check and LEF comparison passed
     - +21.0
     - 0
     - +7.0
     - 0
     - 0
     - 13,168
   * - release 1.5, ``ccu_lp`` laid out anew on the power patch after the bank choice; whole sign-off with the record
     - Bank choice at the handshake; whole sign-off runs, Release 1.5 levels
     - SIGNOFF PASS, 50.44 mW; own checks, cycle-by-cycle comparison, views check and LEF comparison passed
     - +33.4
     - 0
     - +8.8
     - 0
     - 0
     - 13,003
   * - release 1.5, ``ccu_compact`` laid out anew on the bank choice's tree; whole sign-off with the record
     - Bank choice at the handshake; whole sign-off runs, Release 1.5 levels
     - SIGNOFF PASS, 59.33 mW; own checks, views check and LEF comparison passed
     - +29.1
     - 0
     - +8.0
     - 0
     - 0
     - 12,670
   * - release 1.5, ``ccu_eco1``, the bank choice by a second metal change on release 1.1's layout, first try: three groups beside the bank register, the frame bit after its hold buffers
     - Bank choice in metal on release 1.1's layout, What failed first
     - ECO stage, its own timing; not kept
     - -105.0
     -
     - -3.7
     -
     - 0
     - 12,631
   * - the same, handshake terms between the entry gates and the bank register, the handshake from the entry gates' enables
     - Bank choice in metal on release 1.1's layout, What failed first
     - ECO stage, its own timing; not kept
     - -28.2
     -
     - +7.5
     -
     - 0
     - 12,631
   * - the same, the frame start's term as one AO22 of both enables with the frame bit, driven by a spare buffer
     - Bank choice in metal on release 1.1's layout, What failed first
     - ECO stage, its own timing; not kept
     - +12.9
     -
     - +7.4
     -
     - 0
     - 12,631
   * - the same, the frame start's term as one AO22 with a spare buffer, the bank inverted in each group; whole sign-off with the record
     - Bank choice in metal on release 1.1's layout; whole sign-off runs, Release 1.5 levels
     - SIGNOFF PASS, 60.60 mW; own checks, equivalence and its self-test, views check passed
     - +20.7
     - 0
     - +7.6
     - 0
     - 0
     - 12,631
