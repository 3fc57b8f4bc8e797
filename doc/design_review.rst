Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was read against it
later. Each row gives the failing case, its severity, the fix, and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Seven hit clusters, then idle. Entries 0 to 5 are written as pairs and
       entry 6 waits in the gather register for a partner that never comes.
     - serious
     - A gather register that holds one entry with none arriving writes it
       alone.
     - Case ``misses`` (idle after 1, 3 and 7 clusters); in-flight unit test;
       pipeline model.
   * - R2
     - Frame 1 fills a way with tile T of handle P. Frame 3 uses the same
       handle and parity and hits that way, testing against depth two
       frames old.
     - serious
     - A frame start clears the lookup-valid bit of every way at the tag
       stage. Ways still referenced keep their data and stay protected.
     - Case ``frames`` (three frames, empty middle frame, new texels under
       the same handle); pipeline model.
   * - R3
     - The first cluster of frame 2 is occluded or out of range. No marker
       reaches the append unit, so counts are not cleared and the next
       survivor gets the wrong position.
     - serious
     - No stage drops a frame start. It travels on as a marker entry that
       is never appended.
     - Case ``frames`` (occluded, cone-culled and out-of-range frame starts);
       pipeline model.
   * - R4
     - A rounding of d.z makes a sphere's nearest depth look farther than it
       is, so a visible sphere is culled. One ulp at the end does not cover
       the error along the chain.
     - serious
     - Each culling decision keeps a margin derived from its error bound and
       computed with the same rounding (Quetta-CCU arithmetic).
     - Rounding check of random and edge inputs against exact rational
       arithmetic.
   * - R5
     - A credit queue at intake needs 24 credits against 22, so hits run at
       0.92 per cycle.
     - serious
     - The datapath stalls as a whole through its stage clock gates from one
       registered stall, with a two-entry skid buffer before the tag stage.
     - Run ``test=all_hits``: ``desc_ready`` stays high and
       ``hit_clusters_per_cycle`` is reported.
   * - R6
     - A core reset alone in the middle of a fill leaves the L1 sending
       beats that land in later requests' ways.
     - serious
     - The L1's queue and return path for this unit are reset by ``rst_n``
       (integration notes). A beat with no request outstanding is dropped
       and counted.
     - Reset runs with the L1 model following the rule; ``CNT_STRAY`` read
       back; message model with a core reset rule.
   * - R8
     - With synchronous resets, ``desc_ready`` is still high at the edge
       that clears the logic behind it.
     - serious
     - Superseded by S1: the handshake outputs are gated by the synchronized
       reset, which enters reset at the same edge as the logic.
     - Reset runs: the four handshake outputs are low at every edge from the
       second after ``rst_n`` falls.
   * - R7
     - A capacity write to the bank that frame 0's survivors still use
       completes after a swap, and they append past the old capacity.
     - serious
     - A commit locks the shadow bank until the swap; after it the bank is
       busy until its clusters leave. Writes to a locked or busy bank fail.
     - Run ``test=apb_race``: writes at every cycle offset around single and
       close frame starts with ``disp_ready`` low.
   * - R9
     - One 20-bit multiply with normalize and round needs about 1,200 ps at
       SS against about 840 ps available.
     - serious
     - Two stages per multiply and per add; square root and reciprocal in
       stages of their own.
     - Trial synthesis and placement of one multiply and one add stage pair;
       placed timing of the full design.
   * - R10
     - Estimates left out queues, reference tracking and hold buffers, and
       the northwest quadrant reaches 69% density.
     - minor
     - Estimates raised, projection and rectangle moved southwest, sizes
       counted at 16, 32 and 48 slots.
     - Size counts by module; layout check of density per region.
   * - R11
     - The SRAM read budget was not net: about 610 ps remain for a select
       and a two-level minimum that need 715 ps.
     - minor
     - The read data is registered before the texel select and minimum.
     - Sign-off setup at SS through the tile banks' read data.
   * - R12
     - About 60 ``pclk`` flops could not balance against 900 per ``clk``
       chain.
     - minor
     - Chains 0 to 14 hold the ``clk`` flops, balanced within one flop, and
       chain 15 the ``pclk`` flops.
     - Scan shift simulation and the layout check's chain rule.
   * - S1
     - ``rst_n`` falls just before a ``clk`` edge. An asynchronously asserted
       gate pulls ``disp_valid`` low inside mesh launch's setup window, so
       some of its flops see a transfer and some do not.
     - serious
     - Reset assertion is synchronized as well as release. Port gating, the
       synchronous resets and the copies in the other domain all come from
       the synchronized reset, so every port changes only at a clock edge.
     - Reset runs at random phases: the ports change only at ``clk`` edges
       and close from the second edge after ``rst_n`` falls.
   * - S2
     - Software writes capacities and constants and traffic runs, then all
       goes idle and ``rst_n`` is asserted. A synchronous reset cannot reach
       a register whose clock gate is closed, so the capacities, constants,
       counters, counts and snapshots that are not being written keep their
       old values through the reset.
     - serious
     - The reset is ORed into the enable of every register, capacity,
       counter, count and snapshot clock gate.
     - Runs ``test=reset_core``, ``test=reset_apb`` and
       ``test=reset_both``: every register is first moved away from its
       reset value, traffic stops and one reset acts. The reads that follow,
       before any write, find every register at its reset value after
       ``rst_n`` and unchanged after ``presetn`` alone.

Release 1.1
-----------

Rows E1 to E5 come from the review of the release 1.1 plan, which puts the
constant bank into bit 56 of the dispatch entry as a change in metal only on
the released layout. E1 to E4 concern the layout change and are covered by
its own runs, E5 by the function runs of the level ``ccu_eco1``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The main entry's bank flop lands on the released worst path. Its
       next state needs the pop and so ``disp_ready``. The spare groups are
       tens of um from the append unit, and an enable built there adds 70 to
       80 ps against the +35.6 ps of ``disp_ready`` to ``u_append.out_main``.
       The new wire also loads the net of ``disp_ready``.
     - serious
     - The main bit's next state is a select on ``disp_ready`` in its last
       gate, beside the flop, and both of its data inputs come from
       registers only. The released worst path keeps positive slack with
       the added load.
     - Setup at SS of the ECO run on ``disp_ready`` to the new flop and to
       ``u_append.out_main``, before and after (run record Release 1.1
       change on the released layout); sign-off timing of ``ccu_eco1``:
       +35.6 ps before, +22.4 ps after.
   * - E2
     - The scan shift trace rejects the used spare flops, because its spare
       check fails any spare flop whose D, SE or SI is not tied low or that
       sits on a chain.
     - serious
     - The check is told which spare flops the ECO uses and traces them as
       chain flops.
     - Scan shift simulation on the ECO netlist, with the used spare flops
       listed, passes; the same check fails on that netlist with none or one
       of them listed, and on a small netlist in ``make scan-shift-selftest``.
   * - E3
     - ``disp_data[56]`` has no port buffer, and SDFHx1 has only QN.
     - minor
     - The pin is driven from a spare buffer, and the flop stores the bank
       inverted or drives an inverter.
     - Sign-off electrical check of ``ccu_eco1`` passes. The flop stores the
       bank, and a spare inverter and buffer drive the pin.
   * - E4
     - Two flops in one chain break the chain balance (chains 0 to 14
       within one flop).
     - minor
     - One flop goes into each of two chains of the shorter length.
     - Layout check's chain balance on the ECO database (chains 0 to 13 of
       984 flops, 14 of 983), seen to fail with both flops in one chain;
       scan shift simulation.
   * - E5
     - The old bank reads free while up to two of its entries still wait
       in the output register and its skid entry. Mesh launch, reloading
       its camera copy on that status, draws them with the next frame's
       camera.
     - minor
     - The integration notes tell mesh launch to release its camera copy
       from the bank bits it receives (Quetta-CCU integration, Dispatch
       bank).
     - Run ``test=bank_swap`` on case ``bank_swap``: swaps with
       ``disp_ready`` held low, so that the two waiting entries are of
       different banks, popped in each order, and bit 56 of every entry
       checked against the model, also after core resets that land while
       an entry of the other bank waits. Unit test ``tb_ccu_append``: both
       bank bits through pops, moves and writes. Both fail on the frozen
       RTL. The function checks of ``ccu_eco1`` pass (run record Mutant
       draws, Release 1.1).

Release 1.2
-----------

Rows G1 to G7 come from the review of the release 1.2 plan, a speed grade
at 870 ps that lays release 1.1's RTL out anew on the same outline and pins
as the level ``ccu_1150`` (Quetta-CCU specification, Release 1.2 speed
grade).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The hand-off SDC writer took ``constraints/ccu_*.sdc`` by glob and
       named each output after its mode, and the views check required
       sign-off to have read ``constraints/ccu_func.sdc``. A grade's
       constraint file beside release 1.0's would write the same
       ``ccu_func_<corner>.sdc`` in the 1.0 and 1.1 view stages, and a
       period held in a variable would ship 943 ps or fail the read-back.
     - serious
     - Each level names its own constraint files, with literal numbers: the
       grade's settings file names ``constraints/ccu_1150_func.sdc`` and
       ``constraints/ccu_1150_shift.sdc``. The view stages, the SDC writer,
       the clock report and the views check take the files from the level.
     - The grade's hand-off ``func`` SDC at SS has a period of 870 ps and
       budgets of 348, 304.5 and 435 ps, and ``make grade-views-check``
       passes at 5 ps. The 1.0 and 1.1 views and routed DEFs, rebuilt with
       the changed scripts, equal all 24 sums recorded from a build of
       ``d7227cb`` (``make released-check``).
   * - G2
     - Layout and back-end stages rerun only when the sum of their listed
       files changes, and synthesis records only ``DRAW_SLOTS`` and the Vt
       set. Tightening the grade's synthesis target from 870 to 840 ps
       leaves every stage up to date.
     - serious
     - The grade's settings file is in the sum of every layout and back-end
       stage and in the synthesis record. Without a settings file the sums
       and the record are release 1.0's.
     - Editing the synthesis target in the settings file from 870 to 840 ps
       synthesized the grade again and reran every grade stage, while every
       release 1.0 and 1.1 stage stayed up to date (run record Release 1.2
       speed grade).
   * - G3
     - Synthesis at 943 ps gave 18.2% SLVT, and the cap is checked only on
       the routed layout. At 870 ps the share could pass 35% unseen, and
       ``disp_ready`` to ``u_append.out_main`` already runs through SLVT
       cells at about 0 ps.
     - serious
     - Synthesis maps to LVT alone, setup repair in the layout swaps SLVT
       in on failing paths, and the placement and tree stages stop above
       35% of cells. The structural change of the ``disp_ready`` path is
       made only if the grade's own paths need it.
     - The stages report 12.1% SLVT placed, 17.4% after the tree, and
       scripts/measure.py 17.1% routed, with the share of each unit. The
       grade's ``disp_ready`` path, built for 870 ps, did not fail at the
       trial placement and has +53.1 ps in sign-off at SS, so the structural
       change was not made.
   * - G4
     - The locked cases are release 1.0's, and the grade's bench uses cases
       that the patched model generates, which was not locked.
     - minor
     - The reference model is locked too.
     - ``signoff lock`` passes on 50 locked files. The grade's bench runs
       on the cases that the locked model and patch generate in the patched
       tree, and passes in sign-off of ``ccu_1150``.
   * - G5
     - The constant-bank registers to ``u_camera_sub`` had +38.1 ps at 943
       ps and fall about 35 ps short at 870 ps.
     - minor
     - The plan names the lever for each path kind: bank registers placed
       against the camera subtraction, with the bank select ahead of the
       long wire.
     - At the trial placement, before repair, four endpoints of the camera
       subtraction fail, the worst from a constant bank by 5.4 ps. Setup
       repair closes them, and sign-off gives the bank paths +33.8 ps at
       SS, so the placement lever was not needed.
   * - G6
     - The drop-in check may miss the supply straps on which the level
       above lands its vias.
     - minor
     - The grade's frozen table keeps M8, V8 and M9 too.
     - Sign-off's frozen check of ``ccu_1150`` passes against the release
       1.1 routed DEF: ports, pins, pin order, outline, M8, V8 and M9
       unchanged. ``make grade-lef-check`` finds the same size, pins and
       straps in the grade's abstract, and fails on four edited copies.
   * - G7
     - The SRAM power estimates are for 943 ps, and the integration notes
       give supply figures for release 1.0 only.
     - minor
     - The grade's limits scale the SRAM figures to 3.25 and 2.17 mW, and
       the integration notes restate the supply figures for the grade.
     - Sign-off of ``ccu_1150`` with 3.25 and 2.17 mW for the SRAMs: 64.8
       mW on the sustained workload (60.6 mW for release 1.0), static drop
       0.75% on ``VDD`` and 0.77% on ``VSS`` against the 2% limit, both
       estimates. The integration notes give the figures and the share
       left to the level above (Quetta-CCU integration, Speed grade
       1.15 GHz).

Release 1.3
-----------

Rows H1 to H5 come from the review of the release 1.3 plan, a compact
derivative that lays release 1.1's RTL out anew at 943 ps on 85% of the
box as the level ``ccu_compact`` (Quetta-CCU specification, Release 1.3
compact derivative). H6 was found while the derivative was signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - The density table scaled by the box, but the SRAMs and halos keep
       their size. On 169.56 by 225.72 um the rows fall by about 21%, and
       with release 1.0's rowless 16.2 um channel between the in-flight
       SRAMs the southwest would reach about 71.5% placed and 76% routed,
       over the layout check's 70%.
     - serious
     - Density is budgeted over the rows of each quadrant. The west
       in-flight SRAM stands flush with the west core edge, which leaves
       29.0 um of rows in the pair's channel and gives the southwest 5,737
       um2 of rows in place of about 4,530.
     - Layout check, taps counted: after placement of the trial 66.8%
       northwest, 63.6% southwest and 49.3% southeast, and on the routed
       layout 69.99%, 67.0% and 53.1%. The northwest is over the plan's aim
       of about 65% routed and at the 70% limit, which held the ECO stage's
       hold margin at 10 ps (run record Release 1.3 compact derivative).
   * - H2
     - The placer takes one density for the core, and the derivative's
       cells fill about 63% of its rows and about 67% of what global
       placement may use, above release 1.0's 0.62.
     - serious
     - The derivative's settings carry a placement density of 0.72,
       derived from its row area, and padding only where the congestion
       map shows crowding.
     - Trial global placement and global route: no overflow at the end of
       the global route, the fullest 5 um tile at 83% of its tracks by the
       congestion map, so no padding was set. A probe at 0.66 gave the same
       quadrant densities within 0.1 point.
   * - H3
     - At a 21.6 um strap pitch with a 2.0 um offset the ninth strap pair
       lies outside a 169.56 um box, so each rail has fewer straps and some
       end at the notch, and a comparison of strap shapes would fail every
       correct layout.
     - minor
     - The LEF comparison checks supply pins by name, use, layer, width,
       pitch and offset, and the integration notes give the strap table.
     - ``make compact-lef-check`` passes: eight straps a rail on M9, 1.6 um
       wide at a pitch of 21.6 um, first at 3.36 and 5.96 um as in release
       1.1. ``make compact-lef-selftest`` shows it failing on ten edited
       copies, among them a strap's width, the pitch and the offset.
   * - H4
     - Rounding H to the nearest row pair gives 226.26 um and a box of
       38,365 um2, over 38,350 um2.
     - minor
     - W on four sites and H on four rows, H rounded down: 169.56 by 225.72
       um, 38,273 um2.
     - Sign-off goal ``die_area_um2`` of ``ccu_compact``: 38,273.1 um2, at
       most 38,350. The layout check's outline and the floorplan's own
       test of the box's grid pass.
   * - H5
     - The layout check holds every level to release 1.0's 53% within half
       a point, and the derivative starts at about 63%.
     - minor
     - The derivative's settings hold it to its own 63%, the box being the
       cluster's, and release 1.0's check stays at 53%.
     - The layout check of ``ccu_compact`` passes at 62.82% against 63%,
       and the same check with release 1.0's settings fails the
       derivative's layout ("the outline gives 62.82 % at the floorplan,
       not 53 %"), while release 1.0's own layout still passes at 53.03%.
   * - H6
     - Sign-off's frozen pin order ranks the pins of the west edge and of
       the notch's west edge together along the west side of the box. In
       release 1.1 each APB pin lies between two tile request pins. The
       west groups, placed from the north corner down, moved 19.4 um south
       while the notch moved 9.7 um, and the first compact layout failed
       the check on 115 pins.
     - serious
     - The groups below the descriptors keep release 1.1's place against
       the notch pins, and the descriptor group takes the rest of the edge
       at 0.336 um.
     - Sign-off's frozen check of ``ccu_compact`` passes on ports and pin
       order against the release 1.1 routed DEF. The first layout's run is
       in the run record.

Release 1.4
-----------

Rows I1 to I5 come from the review of the release 1.4 plan, a low-power
version of release 1.1 at 943 ps that drops into release 1.1's place as the
level ``ccu_lp`` (Quetta-CCU specification, Release 1.4 low-power version).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - I1
     - ``ccu_clock_gate`` is an ICGx1. Into the SRAM's 25 fF clock pin at
       40 ps of input slew it gives about 290 ps of slew at SS, past the
       flow's 50 ps, sign-off's clock-pin limit and the SRAM model's 227 ps,
       and about 110 ps more latency than release 1.1's twin leaf buffer,
       which lands on the 50 ps hold of 572 SRAM inputs at FF. The tree
       stage also hung SRAM clock pins only from buffer chains.
     - serious
     - Each SRAM wrapper holds an ICGx8DC (``ccu_sram_clock_gate``) where
       the twin buffer stood, fed from the tree as an ungated leaf; the
       tree stage takes off and hangs back the gate's clock pin of a gated
       SRAM.
     - Clock report of the final layout, every clock pin at SS, TT and FF in
       both modes: worst slew 43.2 ps at SS, SRAM gates' clock pins 9.4 to
       40.9 ps and SRAM clock pins 21.5 to 24.6 ps at SS, SRAM clocks within
       -4.8 to +9.4 ps of the registers' mean at every corner. Hung on a
       leaf after the tree, as the plan first had it, the gates saw up to
       57 ps, so the tree now clocks each gate as a leaf (run record Release
       1.4 low-power version). Sign-off clocks, electrical and slack of
       ``ccu_lp`` pass, hold +9.1 ps at FF, the worst SRAM input +16.7 ps.
   * - I2
     - Dropping the valid bit of a cone-culled descriptor at stage 17 would
       leave the shadow bank busy when a frame's last descriptor fails the
       cone test, change STATUS, ``apb_pslverr`` and ``desc_ready`` behind a
       held head, and lose a frame start's marker.
     - serious
     - Valid, meta and the cone flag move through all 32 stages; only the
       data-register gates of stages 17 to 32 take
       ``valid && !stall && !cone_flag``.
     - ``make lp-lockstep``: every output equal to release 1.1's at every
       ``clk`` and ``pclk`` edge of the twelve runs, on the RTL and on the
       final netlist. The locked bench and sign-off's coverage and mutants
       of ``ccu_lp`` pass. On the RTL, the same runs also count every
       ``clk`` edge at each data gate against its enable (no error, 14,368
       gate cycles closed for culled clusters in ``all_hits``), and
       ``make lp-lockstep-gate-selftest`` fails a copy whose gates stay open
       for culled clusters, which changes no port. The data gates are open
       in 49.3% of the workload's cycles against 68.3% for the stage gates.
   * - I3
     - Nothing checked that every port shows release 1.1's value in every
       cycle. A ``desc_ready`` or ``tile_req_valid`` one cycle off passes
       the locked bench, and the equivalence check may not decide with the
       clock gates changed.
     - serious
     - A project check runs the locked bench's twelve runs on release 1.1's
       RTL and compares every output of the power patch's RTL, or of the
       final netlist, at every ``clk`` and ``pclk`` edge
       (``make lp-lockstep``, ``make lp-lockstep-netlist``).
     - Passes 12 of 12 runs on the power patch's RTL (CI) and on the final
       netlist (``make signoff``). ``make lp-lockstep-selftest`` fails a
       copy whose ``disp_valid`` is one cycle late ("disp_valid differs at
       1597 edges") while the bench still passes it. Equivalence of
       release 1.1's RTL with the patch's netlist ends NOT-EQUIVALENT at the
       six gated SRAM clock pins (tools notes, Equivalence).
   * - I4
     - The fill register drives the 256 SRAM data inputs through wires
       alone, so moving its clock earlier to save hold buffers moves the
       hold need onto the SRAM inputs, and sign-off holds port registers
       within 5% of the period or 30 ps of the mean.
     - minor
     - The hold lever is the choice of cell; a clock arrival moves only
       where the next path has the minimum delay to spare and within
       sign-off's window.
     - No clock arrival was moved. The repair takes the kit's RVT delay
       cells: 3,174 hold buffers against release 1.1's 3,344, 0.27 mW on
       the workload. Sign-off hold +9.1 ps at FF, port skew at most 10.4 ps
       against sign-off's window.
   * - I5
     - ``u_append.out_main`` and ``out_spare`` are enable flops behind
       ``disp_ready``, the released worst path. A gate's enable setup of 35
       to 55 ps at SS, with its clock ahead of its flops, would cost that
       path 40 to 60 ps.
     - minor
     - No gate on a group whose enable depends on a port input in the same
       cycle; the append unit is unchanged.
     - Sign-off setup at SS of ``disp_ready`` to the dispatch skid buffer:
       +81.9 ps (``u_append.out_spare[0]``) against release 1.1's +22.4 ps
       (``u_append.out_main[35]``).

Release 1.4.1
-------------

Rows J1 to J5 come from the review of the release 1.4.1 plan, which completes
the hand-off of all five levels for the test mode and changes no layout and
no constraint that the flow or sign-off reads (Quetta-CCU specification,
Release 1.4.1 test mode at the hand-off).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - J1
     - A first draft let each level's shift constraints time ``scan_en``
       once it measured clean. ``constraints/ccu_shift.sdc`` is in the
       content sum of every level's stages, the speed grade's included, so
       every released layout would be laid out anew, and sign-off's
       recorded exception count (12 to 11) and timed endpoints (about
       15,000 more) would move past the record check's 2% on all five
       levels.
     - serious
     - No constraint file that the flow or sign-off reads changes.
       ``scan_en`` is timed by the project's own session with its constant
       lifted, as figures for the level above (``make scan-enable``).
       Timing it in sign-off is left to the next level that is laid out.
     - The release 1.4.1 run: SIGNOFF PASS on all five levels, every routed
       DEF equal to its recorded sum and sign-off's record check passing
       on every level. ``make released-check`` then gave 70 of 70 files as
       recorded, the functional views, LEF, GDS, netlist, SPEF and DEF of
       every level among them.
   * - J2
     - In test, ``rst_n`` and ``presetn`` pass through the reset selects to
       every reset register. The hand-off SDC writer dropped the ``-to`` of
       the reset exceptions, so a shift SDC would carry
       ``set_false_path -hold -from [get_ports rst_n]`` over all of them,
       and with the reset arcs left uncalibrated a level above that
       releases a reset at a clock edge would see no hold miss.
     - serious
     - In the shift models the reset pins are ordinary timed inputs,
       calibrated and compared. The shift hand-off SDC keeps the exceptions
       ending at the synchronizers' first stage, which match no pin of the
       model and only the synchronizer in flat timing.
     - Shift views check of each level, reset pins at setup and hold.
       ``make views-check-selftest`` fails a copy whose ``rst_n`` arcs are
       the router's uncalibrated ones (setup 5,210.1 against 5,189.3 ps,
       hold 86.2 against 123.2 ps at SS, low-power level).
   * - J3
     - The crossings' ``set_false_path -hold`` holds in function, where the
       clocks are asynchronous. A tester that pulses both clocks on one
       capture edge meets no hold check between them, and at FF ``pclk``
       reaches its registers about 100 ps before ``clk``, so a bridge
       register loaded by the scan chain can change before the other
       domain samples it.
     - serious
     - A capture pulses ``clk`` or ``pclk``, never both on one edge
       (Quetta-CCU integration, Test mode).
     - Integration notes, Test mode. Not checked by a simulation.
   * - J4
     - With its constant lifted, ``scan_en`` timed against ``clk`` alone
       reaches the 86 ``pclk`` flops only as a ``clk`` to ``pclk``
       crossing, bounded by its maximum delay and without a hold check, so
       a ``pclk`` tree 300 ps behind ``clk`` at the level above goes
       unseen.
     - serious
     - ``scan_en`` gets the shift budget from the mean arrival of both
       clocks, and each pin is timed against the clock that captures it.
       The ``pclk`` flops are reported apart.
     - ``make scan-enable`` on every routed layout, figures in the
       integration notes (Test mode) and the run record Test mode at the
       hand-off.
   * - J5
     - The view sessions read only the functional SDC for the target,
       model, black-box and calibration, and only the functional hand-off
       SDC carried the lines that keep a level above from derating the
       model again. A 300 ps clock-to-output arc derated 5% twice is about
       15 ps off, outside the 5 ps check.
     - medium
     - Each session takes the mode's own constraint file, and every shift
       hand-off SDC carries the lines. Their new sums are recorded for
       release 1.4.1.
     - Shift views check within 5 ps on every level, passing in the
       release 1.4.1 run; ``make released-check`` with the new sums, 70 of
       70.

Release 1.5
-----------

Rows K1 to K7 come from a review of the release 1.5 plan (Quetta-CCU
specification, Release 1.5 bank choice at the handshake) with the
interface, made after the change was built and signed off, by reviewers
who had only the requirements and those two documents. One hunted the
bank rule in ordinary operation and at its limits, the other the metal
change of ``ccu_eco1`` and its budgets. Each fault below was in the text of
the documents; the layouts already did what the fix states, and the fixes
are to the plan and the interface. Row K8 is a later fault in the
software rule that the integration notes gave for release 1.0, shown by
two stalled sequences on release 1.1's RTL before its second change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - K1
     - The plan said that a frame start takes a commit exactly when the
       ``COMMIT`` write completed before its handshake, while the interface
       leaves the order free from completion back to the setup phase. A
       ``COMMIT`` whose lock is set at a ``clk`` edge before a handshake
       but whose acknowledge completes after it is taken by the RTL and,
       by that rule, not by the model.
     - minor
     - The plan states that the testbench offers each descriptor until it
       is taken and completes each access before the next descriptor, so
       no case places a ``COMMIT`` in the free window.
     - Every bench run; the ``bank_swap`` case writes ``COMMIT`` 1,000
       cycles after a held frame start's handshake, and before another's.
   * - K2
     - The metal change named no slot-range term for the entering
       descriptor. A slot-20 descriptor at 16 slots, taken behind a head
       of slot 3, would raise its bank's in-flight count and never lower
       it, and after the next swap every shadow write would fail.
     - serious as written
     - The plan states the term: bits 199 to 196 at the first entry's D
       pins, OR the frame bit, with the handshake into ``enter_valid``,
       which replaces the head's load at the in-flight count logic.
     - Intake unit test (``enter_valid`` one edge after a kept handshake
       only, at 16, 32 and 48 slots); equivalence of the level's netlist
       with the RTL (``make eco1-equiv`` and sign-off's equiv check).
   * - K3
     - A shadow-bank write or a ``STATUS`` read around a swapping
       handshake: the interface said the write fails, but one that meets
       the edge after the swap reaches the new shadow bank, which is free
       at once when none of its clusters are in flight.
     - minor
     - The interface gives both outcomes with the same window as for
       ``COMMIT``, and a ``STATUS`` read in the window may show the bits
       before or after the swap.
     - No test places an access inside the window; every bench case
       places its accesses outside it (row K1).
   * - K4
     - An out-of-range frame start: the interface left open whether
       ``CNT_RANGE`` counts it, and said that the old bank is busy until
       its clusters are appended or dropped, which a marker never is.
     - minor
     - ``CNT_RANGE`` does not count a frame start, and the old bank is
       busy until every descriptor that took it has been dropped or has
       left the append stage, markers included.
     - Case ``frames``: frames 5 and 6 start out of range, and ``STATUS``
       and the counters are compared with the model after the drain.
   * - K5
     - The plan gave no hold figure at FF for the new D and scan pins of
       the metal change, two of them on the intake's gated clock, though
       descriptor inputs are the block's tightest hold ports.
     - minor
     - The run record gives them: +64.8 ps or more at the new flops' D
       pins, +10.8 ps or more at their scan inputs, +35.4 and +23.7 ps at
       the active-bank and lock registers (the stage's timing).
     - Whole sign-off of ``ccu_eco1``: hold +7.6 ps at FF in both modes.
   * - K6
     - Counter 3's enable gate read the released term and the lock's
       complement. Had only the term been moved to ``frame_nocommit``, a
       ``COMMIT`` that sets the lock at the edge of a handshake without
       commit would gate off the count one edge later, and the frame start
       would be neither swapped nor counted.
     - serious as written
     - Both AND inputs of the gate read ``frame_nocommit``, so its enable
       is ``frame_nocommit`` or reset. The plan says so.
     - Equivalence of the level's netlist with the RTL, which proves the
       gate as an enable; intake unit test (``frame_nocommit`` one edge
       after a frame start without commit).
   * - K7
     - The plan's cell count for release 1.5 left out the buffer that
       drives the swap term, the group that holds both entry banks has two
       buffers and needs them for its scan links, and neither the spare
       cells left nor the way equivalence pairs the spare flops was
       stated.
     - minor
     - The plan names the next free group for that buffer, gives 64 of
       1,176 spare cells and 7 of 112 flops used after both changes, and
       the register map of the equivalence.
     - Layout check and scan shift simulation with the used spare flops
       listed; ``make eco1-equiv-selftest``.
   * - K8
     - The integration notes told software on release 1.0 to write
       ``COMMIT`` before task fetch sends the frame start that is to take
       it, and after its shadow writes completed without error. Behind a
       stalled dispatch port, a frame start sent without a commit then
       takes a ``COMMIT`` written 1,000 cycles after its handshake, and a
       second ``COMMIT`` written while a committed frame start waits is
       lost (``STATUS`` reads 8, expected 2).
     - serious as written
     - Software writes ``COMMIT`` only after a ``STATUS`` read shows the
       shadow bank unlocked since the previous commit and ``CNT_NOCOMMIT``
       has counted every frame start sent without one (Quetta-CCU
       integration, Known limitations).
     - ``make bank-rule-selftest``: the rule's sequence passes on release
       1.0's, release 1.1's and the patched RTL, and both failing cases
       pass on the patched RTL and fail on the two older ones.
