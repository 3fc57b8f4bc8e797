Whole sign-off runs
===================

First run
---------

The first whole run of ``signoff run signoff/ccu.toml`` on the routed layout
(both modes, SS and FF with extracted parasitics) took 42 minutes, 40 of them
in the timing audit. It passed 26 checks and failed three.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: 10 constant outputs not listed under [[allow]]: disp_data[38], disp_data[39], disp_data[56] ...
         fail unread_input: 59 unread inputs not listed under [[allow]]: apb_paddr[0], apb_paddr[1], apb_penable, desc_data[127] ...
   FAIL  crossings    1 of 3 items passed
         fail unlisted/func: 112 crossings with no [[crossing]] entry
         fail reset/rst_n: presetn to u_apb.apb_prdata[0]: stage 1 of 2 (u_apb.apb_prdata[0]) must feed one flip-flop of its own clock ... and 2768 more
   ERROR record       runs/signoff.csv has no row for ccu
   figures: setup_slack_ns=0.029254 hold_slack_ns=0.006694 power_mw=59.251 die_area_um2=45117

The constant outputs are the dispatch entry's reserved bits and the top two
bits of its slot field, and the unread inputs the byte address bits, the
access strobe, the radius sign and the reserved descriptor bits. All follow
from the interface and are now listed with their reasons.

The crossings had no entries yet, and they are listed now: the request and
acknowledge synchronizers, the reset copies between the domains, and the
held address, data and answer words. The reset failure was real structure.
Synthesis had built each test-mode reset select as one OA222 with a
consensus term, (!test_mode | pin) & (test_mode | sync) & (pin | sync), so
with ``test_mode`` held at 0 the reset pin still reached 2,771 registers.
The select is now a module of its own (``ccu_reset_select``) whose gate of
the pin with ``test_mode`` is kept, so case analysis cuts the pin off. A
rerun of structure and crossings alone then passed (7 of 7 each), and the
routed design kept +24.9 ps setup and +9.3 ps hold.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
   * - setup slack, all modes and corners
     - +29.3 ps
   * - hold slack, all modes and corners
     - +6.7 ps
   * - power on the sustained workload (estimate, typical-only SRAMs)
     - 59.3 mW
   * - checks passed
     - 26 of 29 run

Second run
----------

The second whole run, on the layout rebuilt with the separate reset selects
(commit ``175a3c6``), gave SIGNOFF PASS with 28 checks passed and five not
applicable (frozen, antenna, rebuilt, levels, faults), in 51 minutes. It
recorded its main figures in runs/signoff.csv.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 95 of the die's 475 windows; --seed draws others
         note: 55292 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ccu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, worst of both modes (SS)
     - +29.3 ps
     - +34.1 ps
   * - hold slack, worst of both modes (FF)
     - +6.7 ps
     - +8.7 ps
   * - clock skew, ``clk``
     -
     - 23.1 ps
   * - clock latency at SS
     -
     - 258 ps
   * - power on the sustained workload (estimate)
     - 59.3 mW
     - 59.7 mW, of it 32.0 mW in the SRAMs
   * - static IR drop (estimate)
     -
     - 0.69% (4.8 mV)
   * - lines and branches covered
     -
     - 98.8%, 97.2%
   * - mutants caught, all and control
     -
     - 90%, 90%
   * - placed cells, synthesized cells
     -
     - 86,574, 73,293

Left unchecked by these runs: the DRC deck ran on a random fifth of the
die's windows, ASAP7's LVS traces metal to the cells' pins without device
extraction, and the IR drop feeds each rail at all its M9 pins rather than
at real bumps. Power and IR drop rest on the SRAMs' typical-only models and
the plan's macro figures, so they are estimates.

Clean rebuild
-------------

``make signoff`` on a fresh clone of commit ``5b49b41`` rebuilt synthesis,
layout, clock tree, routing, ECO, fill, GDS and the hand-off views, passed
the clock report, the layout measurements, the four-state reset simulations
and the scan shift through all 16 chains, and gave SIGNOFF PASS with 29
checks passed, the record check among them, in 53 minutes. The routed DEF
had the same SHA-256 as the one signed off before (a9aac63972ea0578), so the
flow repeats exactly at its fixed thread count.

.. code-block:: text

   SIGNOFF PASS ccu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Closure run
-----------

The whole run on the rebuilt layout (notch pins two tracks in, spare cells,
SRAM clock buffers by their pins, chains by clock leaf, hold margin 5 ps,
SRAM stripes cut back), at commit ``1395a3a`` with ``--record``, gave
SIGNOFF PASS with 28 checks passed in 38 minutes at 12 cores, and wrote its
figures to runs/signoff.csv. ``goals`` holds the frozen outline.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 95 of the die's 475 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ccu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The five worst setup paths at SS and hold paths at FF in each mode, from
sign-off's timing/MODE/CORNER/sta.tsv, slack in ps:

.. code-block:: text

   func SS setup
      35.6  disp_ready -> u_append.out_main[35]$_DFFE_PP_/D
      38.1  u_regs.g_bank[1].g_camera[0].value[30]$_SDFF_PP0_/QN -> u_datapath.u_camera_sub.u_dx.sum_q[17]$_DFF_P_/D
      38.5  u_datapath.u_cone.u_a.y[0]$_DFF_P_/QN -> u_datapath.u_cone.u_a_square.product_q[22]$_DFF_P_/D
      39.0  u_datapath.u_cone.u_a.y[2]$_DFF_P_/QN -> u_datapath.u_cone.u_a_square.product_q[23]$_DFF_P_/D
      39.2  u_datapath.u_cone.u_kd_xy.y[12]$_DFF_P_/QN -> u_datapath.u_cone.u_s.sum_q[15]$_DFF_P_/D
   func FF hold
       7.6  u_regs.g_bank[1].g_camera[1].value[25]$_SDFF_PP0_/QN -> u_regs.g_bank[1].g_camera[1].value[28]$_SDFF_PP0_/SI
       7.6  u_regs.g_bank[1].g_camera[1].value[23]$_SDFF_PP0_/QN -> u_regs.g_bank[1].g_camera[1].value[22]$_SDFF_PP0_/SI
       7.6  u_datapath.u_camera_sub.u_dx.y[4]$_DFF_P_/QN -> u_datapath.u_camera_sub.u_dx.y[9]$_DFF_P_/SI
       7.6  u_regs.g_bank[1].g_camera[2].value[27]$_SDFF_PP0_/QN -> u_regs.g_bank[1].g_camera[2].value[24]$_SDFF_PP0_/SI
       7.8  u_regs.g_bank[0].g_camera[1].value[27]$_SDFF_PP0_/QN -> u_regs.g_bank[0].g_camera[1].value[13]$_SDFF_PP0_/SI
   shift SS setup (10 ns shift period)
    4898.5  rst_n -> u_tile_tags.ref_count[100]$_SDFFE_PP0P_/D
    4900.8  rst_n -> u_tile_tags.ref_count[450]$_SDFFE_PP0P_/D
    4901.0  rst_n -> u_tile_tags.ref_count[10]$_SDFFE_PP0P_/D
    4905.7  rst_n -> u_tile_tags.ref_count[90]$_SDFFE_PP0P_/D
    4906.0  rst_n -> u_tile_tags.ref_count[70]$_SDFFE_PP0P_/D
   shift FF hold
       7.6  u_regs.g_bank[1].g_camera[1].value[25]$_SDFF_PP0_/QN -> u_regs.g_bank[1].g_camera[1].value[28]$_SDFF_PP0_/SI
       7.6  u_regs.g_bank[1].g_camera[1].value[23]$_SDFF_PP0_/QN -> u_regs.g_bank[1].g_camera[1].value[22]$_SDFF_PP0_/SI
       7.6  u_datapath.u_camera_sub.u_dx.y[4]$_DFF_P_/QN -> u_datapath.u_camera_sub.u_dx.y[9]$_DFF_P_/SI
       7.6  u_regs.g_bank[1].g_camera[2].value[27]$_SDFF_PP0_/QN -> u_regs.g_bank[1].g_camera[2].value[24]$_SDFF_PP0_/SI
       7.8  u_regs.g_bank[0].g_camera[1].value[27]$_SDFF_PP0_/QN -> u_regs.g_bank[0].g_camera[1].value[13]$_SDFF_PP0_/SI

The worst path through each port group in the functional mode:

.. list-table::
   :header-rows: 1

   * - group
     - check
     - start
     - end
     - slack (ps)
   * - ``desc_``
     - setup, SS
     - ``desc_valid``
     - ``u_intake.desc_ready_q$_SDFF_PP1_/D``
     - +85.2
   * - ``desc_``
     - hold, FF
     - ``desc_data[189]``
     - ``u_intake.g_entry[1].stored[189]$_DFF_P_/D``
     - +23.0
   * - ``tile_``
     - setup, SS
     - ``tile_req_ready``
     - ``u_tile_tags.u_miss_queue.data[6]$_DFFE_PP_/D``
     - +164.7
   * - ``tile_``
     - hold, FF
     - ``tile_fill_data[4]``
     - ``u_tile_tags.fill_data_q[4]$_DFF_P_/D``
     - +22.4
   * - ``disp_``
     - setup, SS
     - ``disp_ready``
     - ``u_append.out_main[35]$_DFFE_PP_/D``
     - +35.6
   * - ``disp_``
     - hold, FF
     - ``disp_ready``
     - ``u_append.out_room$_SDFF_PP1_/D``
     - +31.3
   * - ``apb_``
     - setup, SS
     - ``apb_psel``
     - ``u_apb.req_addr[7]$_DFFE_PP_/D``
     - +2,122.8
   * - ``apb_``
     - hold, FF
     - ``apb_pwdata[1]``
     - ``u_apb.req_wdata[1]$_DFFE_PP_/D``
     - +13.3

Input paths are the worst of each group; the outputs have more slack.

.. list-table::
   :header-rows: 1

   * - figure
     - second run (``175a3c6``)
     - closure run (``1395a3a``)
   * - setup slack, worst of both modes (SS)
     - +34.1 ps
     - +35.6 ps
   * - hold slack, worst of both modes (FF)
     - +8.7 ps
     - +7.6 ps
   * - power on the sustained workload (estimate)
     - 59.7 mW
     - 60.6 mW, of it 32.0 mW in the SRAMs
   * - static IR drop (estimate)
     - 0.69%
     - 0.69% (4.8 mV, ``VDD``), 0.62% (``VSS``)
   * - lines and branches covered
     - 98.8%, 97.2%
     - 99.1%, 97.5%
   * - mutants caught, all and control
     - 90%, 90%
     - 97%, 100%
   * - cell area
     - 12,707 um2
     - 12,631 um2

DRC over more windows
---------------------

The deck ran on 95 of the die's 475 windows in each run. On the GDS of the
closure run, seeds 2, 3, 4 and 5 were run as ``signoff run --only drc
--seed N``, each with its own output folder, besides the default draw of the
whole run. Before the SRAM stripes were cut back, seeds 2 and 3 found 4 and
20 M4.S.2 markers at SRAM pins, and the first cut, which notched the
stripes, drew M4.AUX.3 and M4.W.1 markers with seeds 2 to 4 (closure
record). On the final GDS all five draws pass with no marker beyond the
rules that stock blocks break too. Located by the cell layers of each
window's GDS on the 19 by 25 grid, the five draws cover 219 distinct windows
with cells, and 223 counting the windows without cells apart, of the 475.
The run record DRC over every window places them again with a locator that
also finds the windows inside the SRAMs (225 of the 367 windows of the L)
and records the further draws.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 12"`` on a fresh clone of commit
``d99328d`` rebuilt synthesis, layout, clock tree, routing, ECO, fill, GDS
and the hand-off views in 3.4 minutes, to the routed DEF that the closure
run had signed off (SHA-256 9fc7d255c2a9ab1b), passed the clock report, the
layout measurements, both four-state reset simulations and the scan shift
through all 16 chains, and gave SIGNOFF PASS under the release bars in 35
minutes. The record check compared its figures with runs/signoff.csv,
written by the closure run; sign-off refuses ``--record`` in a release run
(``SIGNOFF ERROR: CI and releases compare figures with the record``), so a
first attempt with both flags stopped before any check. ``lock`` compared
the limits with the locked copy.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ccu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make ci`` on another fresh clone of the same commit, with an empty HOME,
passed in about 5 minutes.

Release 1.0.1 run
-----------------

``make signoff SIGNOFF_FLAGS="--release"`` on a fresh clone of commit
``b294e191258dfa05c0c38706697879cc6e4944a6`` rebuilt synthesis, layout,
clock tree, routing, ECO, fill, GDS and the hand-off views, now written from
OpenROAD's extraction and port timing and moved to the block's own slack, to
the same routed DEF (SHA-256 9fc7d255c2a9ab1b). The GDS differs from the
closure run's only in its time stamps, and KLayout's layout comparison finds
the two equal. The clock report, the layout measurements, both four-state
reset simulations and the scan shift passed, and sign-off gave SIGNOFF PASS
under the release bars in 41 minutes, 52 minutes with the rebuild, while
two DRC draws ran beside it. Its figures equal the closure run's record:
setup +35.6 ps, hold +7.6 ps, power 60.6 mW (estimate), 12,631 um2 of cells.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 447 s
   PASS  drc          3 of 3 items passed, 831 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ccu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views-check`` in the same clone then read the new views back against
that run and passed (run record Hand-off views read back):

.. code-block:: text

   ss     input   setup       477     -2.0    -19.1     -2.0       0
   ss     input   hold        519     -2.0     -2.0     -2.0       0
   ff     input   hold        519     -2.0     -2.0     -2.0       0
   views check: PASS, 0 failures


Release 1.1 level, ``ccu_eco1``
-------------------------------

``signoff run signoff/ccu_eco1.toml --record -j 8`` on the ECO layout of
commit ``c1f1046`` (run record Release 1.1 change on the released layout)
passed every check in 34 minutes and wrote the level's figures into
runs/signoff.csv. The frozen check compares the layout with the released
routed DEF and finds no change to ports, placement, base layers, clock
tree, pins, pin order, outline, V7, M8, V8 or M9, and the goals hold the
cells added, removed, moved and resized at 0. Its figures equal the
released ones except setup, which is the released worst path with the new
load on disp_ready's net.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 311 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  frozen       11 of 11 items passed, 378 s
   PASS  drc          3 of 3 items passed, 1659 s
   PASS  mutants      2 of 2 items passed, 1698 s
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 50, with no bound
   figures: ... cell_area_um2=12631 ... power_mw=60.587 period_ns=0.943 setup_slack_ns=0.022421 hold_slack_ns=0.007583 ...
   SIGNOFF PASS ccu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make eco1-views-check`` then read the release 1.1 views, written from the
ECO database, back against that run and passed: every compared port is
2.0 ps pessimistic at SS and FF, except ``tile_req_ready`` (17.1 ps) and
``tile_fill_valid`` (6.2 ps) at SS setup, as in release 1.0.1.

Release 1.1 run
---------------

``make signoff SIGNOFF_FLAGS="--release"`` on a fresh clone of commit
``ca28d24aa12dfea0a4b4f0ee90a152d17f7652ab`` ran both levels in 85 minutes
from an empty build folder. For ``ccu`` it rebuilt synthesis, layout, clock
tree, routing, ECO, fill, GDS and the views to the released routed DEF
(SHA-256 9fc7d255c2a9ab1b), passed the clock report, measurements, both
reset simulations and the scan shift, and gave SIGNOFF PASS under the
release bars with the recorded figures (setup +35.6 ps, hold +7.6 ps). It
then built the patched tree and its synthesis, ran the ECO stage on the
rebuilt database (its DEF equal to the one signed off before, SHA-256
4c2e01807ff6a2df), proved the ECO netlist equal to the patched RTL, wrote the
1.1 views, passed the clock report, measurements, reset simulations, scan
shift and layout check on the ECO layout, and gave SIGNOFF PASS for
``ccu_eco1`` under the release bars, its figures within the record
(setup +22.4 ps, hold +7.6 ps).

.. code-block:: text

   SIGNOFF PASS ccu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   scan-shift build/eco1/backend/ccu_final.v with build/eco1/backend/used_spare_flops.txt: pass
   PASS  frozen       11 of 11 items passed, 280 s
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 50, with no bound
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ccu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the same clone, ``make views-check`` read the 1.0 views back against the
``ccu`` run, and ``make eco1-views-check`` the 1.1 views against the
``ccu_eco1`` run; both passed with 0 failures, every compared port 2.0 ps
pessimistic at SS and FF but ``tile_req_ready`` (17.1 ps) and
``tile_fill_valid`` (6.2 ps) at SS setup.

Release 1.2 level, ``ccu_1150``
-------------------------------

``make signoff-1150 SIGNOFF_FLAGS="--record -j 8"`` at commit ``81a32ec``
ran the grade's equivalence, views and own checks, then sign-off of the
grade's final layout (run record Release 1.2 speed grade), which passed
every check in 41 minutes and wrote the level's figures into
runs/signoff.csv. The frozen check compares the layout with the release 1.1
routed DEF and finds the ports, pins, pin order, outline, M8, V8 and M9
unchanged.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 217 s
   PASS  bench        16 of 16 items passed, 242 s
   PASS  frozen       7 of 7 items passed, 274 s
   PASS  slack        36 of 36 items passed, 338 s
   PASS  power        4 of 4 items passed, 1117 s
   PASS  ir           2 of 2 items passed, 1399 s
   PASS  mutants      2 of 2 items passed, 1730 s
   PASS  drc          3 of 3 items passed, 1732 s
   PASS  clocks       16 of 16 items passed, 2446 s
   figures: ... synth_cells=77270 ... cell_area_um2=13003 wire_length_um=4.5771e+05 power_mw=64.806 period_ns=0.87 setup_slack_ns=0.021356 hold_slack_ns=0.007054 ...
   SIGNOFF PASS ccu_1150: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The five worst setup and hold endpoints of each mode and corner, from the
run's timing tables (slack in ps, endpoint and startpoint). In ``shift``
the clocks run at 10 ns, so setup is wide and hold equals ``func``'s.

.. code-block:: text

   func  SS setup     21.4  u_datapath.u_cone.u_dd.sum_q[11]/D <- u_datapath.u_cone.u_dd_xy.y[18]/QN
   func  SS setup     22.2  u_datapath.u_cone.u_dd.sum_q[10]/D <- u_datapath.u_cone.u_dd_xy.y[18]/QN
   func  SS setup     23.7  u_datapath.u_cone.u_s.sum_q[15]/D <- u_datapath.u_cone.u_kd_xy.y[15]/QN
   func  SS setup     24.5  u_datapath.u_cone.u_rw.sum_q[15]/D <- u_datapath.u_cone.u_r_delay.g_stage[4].value[15]/QN
   func  SS setup     25.2  u_datapath.u_view.g_row[2].u_partial.sum_q[13]/D <- u_datapath.u_view.g_row[2].g_column[1].u_product.y[11]/QN
   func  SS hold      21.4  u_regs.g_bank[1].g_camera[1].value[30]/SI <- u_regs.g_bank[1].g_camera[1].value[26]/QN
   func  SS hold      21.8  u_regs.g_bank[0].g_camera[0].value[24]/SI <- u_regs.g_bank[0].g_camera[0].value[26]/QN
   func  SS hold      22.1  u_regs.g_bank[0].g_camera[1].value[29]/SI <- u_regs.g_bank[0].g_camera[1].value[28]/QN
   func  SS hold      22.1  u_datapath.u_cone.u_dd.y[5]/SI <- u_datapath.u_cone.u_dd.y[4]/QN
   func  SS hold      22.2  u_datapath.u_cone.u_kd_xy.y[14]/SI <- u_datapath.u_cone.u_kd_xy.y[18]/QN
   func  TT setup    143.5  u_rst_sync.stage1/D <- rst_n
   func  TT setup    160.0  u_append.out_main[47]/D <- disp_ready
   func  TT setup    163.7  u_append.out_main[43]/D <- disp_ready
   func  TT setup    163.9  u_append.out_main[53]/D <- disp_ready
   func  TT setup    164.1  u_append.out_main[41]/D <- disp_ready
   func  TT hold      12.0  u_regs.g_bank[1].g_camera[1].value[30]/SI <- u_regs.g_bank[1].g_camera[1].value[26]/QN
   func  TT hold      12.3  u_regs.g_bank[0].g_camera[0].value[24]/SI <- u_regs.g_bank[0].g_camera[0].value[26]/QN
   func  TT hold      12.4  u_datapath.u_cone.u_kd_xy.y[14]/SI <- u_datapath.u_cone.u_kd_xy.y[18]/QN
   func  TT hold      12.5  u_regs.g_bank[0].g_camera[1].value[29]/SI <- u_regs.g_bank[0].g_camera[1].value[28]/QN
   func  TT hold      12.5  u_datapath.u_project.g_axis[0].u_cs.y[10]/SI <- u_datapath.u_project.g_axis[0].u_cs.y[6]/QN
   func  FF setup    203.1  u_rst_sync.stage1/D <- rst_n
   func  FF setup    216.1  u_append.out_main[47]/D <- disp_ready
   func  FF setup    218.8  u_append.out_main[53]/D <- disp_ready
   func  FF setup    218.8  u_append.out_main[43]/D <- disp_ready
   func  FF setup    219.0  u_append.out_main[41]/D <- disp_ready
   func  FF hold       7.1  u_regs.g_bank[1].g_camera[1].value[30]/SI <- u_regs.g_bank[1].g_camera[1].value[26]/QN
   func  FF hold       7.1  u_datapath.u_cone.u_kd_xy.y[14]/SI <- u_datapath.u_cone.u_kd_xy.y[18]/QN
   func  FF hold       7.3  u_regs.g_bank[0].g_camera[0].value[24]/SI <- u_regs.g_bank[0].g_camera[0].value[26]/QN
   func  FF hold       7.5  u_regs.g_bank[0].g_camera[1].value[29]/SI <- u_regs.g_bank[0].g_camera[1].value[28]/QN
   func  FF hold       7.7  u_datapath.g_meta[31].meta[24]/SI <- scan_in[3]
   shift SS setup   4733.7  u_tile_tags.ref_count[342]/D <- rst_n
   shift SS setup   4739.6  u_tile_tags.ref_count[341]/D <- rst_n
   shift SS setup   4745.0  u_tile_tags.ref_count[343]/D <- rst_n
   shift SS setup   4745.0  u_tile_tags.ref_count[349]/D <- rst_n
   shift SS setup   4745.1  u_tile_tags.ref_count[346]/D <- rst_n
   shift SS hold      21.4  u_regs.g_bank[1].g_camera[1].value[30]/SI <- u_regs.g_bank[1].g_camera[1].value[26]/QN
   shift SS hold      21.8  u_regs.g_bank[0].g_camera[0].value[24]/SI <- u_regs.g_bank[0].g_camera[0].value[26]/QN
   shift SS hold      22.1  u_regs.g_bank[0].g_camera[1].value[29]/SI <- u_regs.g_bank[0].g_camera[1].value[28]/QN
   shift SS hold      22.1  u_datapath.u_cone.u_dd.y[5]/SI <- u_datapath.u_cone.u_dd.y[4]/QN
   shift SS hold      22.2  u_datapath.u_cone.u_kd_xy.y[14]/SI <- u_datapath.u_cone.u_kd_xy.y[18]/QN
   shift TT setup   5114.7  u_tile_tags.ref_count[342]/D <- rst_n
   shift TT setup   5117.1  u_tile_tags.ref_count[89]/D <- rst_n
   shift TT setup   5117.8  u_tile_tags.ref_count[86]/D <- rst_n
   shift TT setup   5118.0  u_tile_tags.ref_count[341]/D <- rst_n
   shift TT setup   5119.4  u_tile_tags.ref_count[84]/D <- rst_n
   shift TT hold      12.0  u_regs.g_bank[1].g_camera[1].value[30]/SI <- u_regs.g_bank[1].g_camera[1].value[26]/QN
   shift TT hold      12.3  u_regs.g_bank[0].g_camera[0].value[24]/SI <- u_regs.g_bank[0].g_camera[0].value[26]/QN
   shift TT hold      12.4  u_datapath.u_cone.u_kd_xy.y[14]/SI <- u_datapath.u_cone.u_kd_xy.y[18]/QN
   shift TT hold      12.5  u_regs.g_bank[0].g_camera[1].value[29]/SI <- u_regs.g_bank[0].g_camera[1].value[28]/QN
   shift TT hold      12.5  u_datapath.u_project.g_axis[0].u_cs.y[10]/SI <- u_datapath.u_project.g_axis[0].u_cs.y[6]/QN
   shift FF setup   5314.8  u_tile_tags.ref_count[89]/D <- rst_n
   shift FF setup   5315.5  u_tile_tags.ref_count[86]/D <- rst_n
   shift FF setup   5317.0  u_tile_tags.ref_count[84]/D <- rst_n
   shift FF setup   5324.1  u_tile_tags.ref_count[85]/D <- rst_n
   shift FF setup   5327.1  u_tile_tags.ref_count[83]/D <- rst_n
   shift FF hold       7.1  u_regs.g_bank[1].g_camera[1].value[30]/SI <- u_regs.g_bank[1].g_camera[1].value[26]/QN
   shift FF hold       7.1  u_datapath.u_cone.u_kd_xy.y[14]/SI <- u_datapath.u_cone.u_kd_xy.y[18]/QN
   shift FF hold       7.3  u_regs.g_bank[0].g_camera[0].value[24]/SI <- u_regs.g_bank[0].g_camera[0].value[26]/QN
   shift FF hold       7.5  u_regs.g_bank[0].g_camera[1].value[29]/SI <- u_regs.g_bank[0].g_camera[1].value[28]/QN
   shift FF hold       7.7  u_datapath.g_meta[31].meta[24]/SI <- scan_in[3]

``make grade-views-check`` then read the grade's views back against that
run and passed, with every compared port 2.0 ps pessimistic at SS and FF.

Release 1.3 level, ``ccu_compact``
----------------------------------

``signoff run signoff/ccu_compact.toml --record -j 12`` on the final layout
of the compact derivative, built at commit ``7660596`` with the ECO stage's
hold margin at 10 ps (run record Release 1.3 compact derivative), passed
every check in 33 minutes and wrote the level's figures into
runs/signoff.csv (commit ``3dfc10a``). The frozen check compares the layout
with the release 1.1 routed DEF and finds its ports and the edge and order
of its pins unchanged. The first layout's run had failed that check on 115
pins, before the west pins were anchored at the notch.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 401 s
   PASS  slack        36 of 36 items passed, 333 s
   PASS  power        4 of 4 items passed, 1318 s
   PASS  mutants      2 of 2 items passed, 1502 s
   PASS  drc          3 of 3 items passed, 1628 s
   PASS  ir           2 of 2 items passed, 1638 s
   PASS  clocks       16 of 16 items passed, 1938 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=76573 die_area_um2=38273 core_area_um2=36584 cell_area_um2=12783 wire_length_um=411596 power_mw=59.5302 period_ns=0.943 setup_slack_ns=0.035697 hold_slack_ns=0.004351 ...
   SIGNOFF PASS ccu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The five worst setup and hold endpoints of each mode and corner, from the
run's timing tables (slack in ps, endpoint and startpoint):

.. code-block:: text

   func  SS setup     35.7  u_datapath.u_camera_sub.u_dy.sum_q[20]/D <- u_regs.g_bank[1].g_camera[1].value[29]/QN
   func  SS setup     35.9  u_datapath.u_project.g_axis[0].u_lower.sum_q[15]/D <- u_datapath.u_project.g_axis[0].margin[14]/QN
   func  SS setup     37.7  u_datapath.u_cone.u_e_zr.sum_q[15]/D <- u_datapath.u_camera_sub.u_dz.y[12]/QN
   func  SS setup     38.2  u_datapath.u_cone.u_e_zr.sum_q[11]/D <- u_datapath.u_camera_sub.u_dz.y[15]/QN
   func  SS setup     38.3  u_datapath.u_view.g_row[2].u_partial.sum_q[14]/D <- u_datapath.u_view.g_row[2].g_column[0].u_product.y[17]/QN
   func  SS hold      25.9  u_tile_tags.skid_head[37]/SI <- u_tile_tags.skid_head[16]/QN
   func  SS hold      26.0  u_tile_tags.skid_head[19]/SI <- u_tile_tags.skid_head[39]/QN
   func  SS hold      26.5  u_tile_tags.skid_head[13]/SI <- u_tile_tags.skid_head[14]/QN
   func  SS hold      27.1  u_tile_tags.skid_head[18]/SI <- u_tile_tags.skid_head[12]/QN
   func  SS hold      27.1  u_tile_tags.skid_head[11]/SI <- u_tile_tags.skid_head[37]/QN
   func  TT setup    174.7  u_rst_sync.stage1/D <- rst_n
   func  TT setup    219.1  u_append.out_main[21]/D <- disp_ready
   func  TT setup    220.4  u_append.out_main[11]/D <- disp_ready
   func  TT setup    222.4  u_append.out_main[4]/D <- disp_ready
   func  TT setup    223.0  u_append.out_main[25]/D <- disp_ready
   func  TT hold      15.2  u_tile_tags.skid_head[37]/SI <- u_tile_tags.skid_head[16]/QN
   func  TT hold      15.4  u_tile_tags.skid_head[19]/SI <- u_tile_tags.skid_head[39]/QN
   func  TT hold      15.7  u_tile_tags.skid_head[13]/SI <- u_tile_tags.skid_head[14]/QN
   func  TT hold      16.0  u_tile_tags.skid_head[11]/SI <- u_tile_tags.skid_head[37]/QN
   func  TT hold      16.0  u_tile_tags.skid_head[18]/SI <- u_tile_tags.skid_head[12]/QN
   func  FF setup    235.3  u_rst_sync.stage1/D <- rst_n
   func  FF setup    265.0  u_append.out_main[21]/D <- disp_ready
   func  FF setup    265.2  u_append.out_main[11]/D <- disp_ready
   func  FF setup    266.6  u_append.out_main[4]/D <- disp_ready
   func  FF setup    267.5  u_append.out_main[10]/D <- disp_ready
   func  FF hold       4.4  u_intake.g_entry[0].stored[177]/D <- desc_data[177]
   func  FF hold       6.2  u_tile_tags.fill_data_q[213]/D <- tile_fill_data[213]
   func  FF hold       7.1  u_tile_tags.fill_data_q[9]/D <- tile_fill_data[9]
   func  FF hold       8.4  u_tile_tags.fill_data_q[251]/D <- tile_fill_data[251]
   func  FF hold       8.7  u_intake.g_entry[1].stored[189]/D <- desc_data[189]
   shift SS setup   5181.1  u_tile_tags.ref_count[216]/D <- rst_n
   shift SS setup   5181.4  u_tile_tags.ref_count[215]/D <- rst_n
   shift SS setup   5182.1  u_tile_tags.ref_count[214]/D <- rst_n
   shift SS setup   5182.5  u_tile_tags.ref_count[213]/D <- rst_n
   shift SS setup   5182.7  u_regs.g_counter[2].u_counter_gate.u_cell/ENA <- rst_n
   shift SS hold      25.9  u_tile_tags.skid_head[37]/SI <- u_tile_tags.skid_head[16]/QN
   shift SS hold      26.0  u_tile_tags.skid_head[19]/SI <- u_tile_tags.skid_head[39]/QN
   shift SS hold      26.5  u_tile_tags.skid_head[13]/SI <- u_tile_tags.skid_head[14]/QN
   shift SS hold      27.1  u_tile_tags.skid_head[18]/SI <- u_tile_tags.skid_head[12]/QN
   shift SS hold      27.1  u_tile_tags.skid_head[11]/SI <- u_tile_tags.skid_head[37]/QN
   shift TT setup   5406.4  u_regs.g_counter[2].u_counter_gate.u_cell/ENA <- rst_n
   shift TT setup   5414.1  u_tile_tags.ref_count[216]/D <- rst_n
   shift TT setup   5414.3  u_tile_tags.ref_count[215]/D <- rst_n
   shift TT setup   5415.5  u_tile_tags.ref_count[214]/D <- rst_n
   shift TT setup   5415.6  u_tile_tags.ref_count[213]/D <- rst_n
   shift TT hold      15.2  u_tile_tags.skid_head[37]/SI <- u_tile_tags.skid_head[16]/QN
   shift TT hold      15.4  u_tile_tags.skid_head[19]/SI <- u_tile_tags.skid_head[39]/QN
   shift TT hold      15.7  u_tile_tags.skid_head[13]/SI <- u_tile_tags.skid_head[14]/QN
   shift TT hold      16.0  u_tile_tags.skid_head[11]/SI <- u_tile_tags.skid_head[37]/QN
   shift TT hold      16.0  u_tile_tags.skid_head[18]/SI <- u_tile_tags.skid_head[12]/QN
   shift FF setup   5535.0  u_regs.g_counter[2].u_counter_gate.u_cell/ENA <- rst_n
   shift FF setup   5543.2  u_tile_tags.ref_count[216]/D <- rst_n
   shift FF setup   5543.3  u_tile_tags.ref_count[215]/D <- rst_n
   shift FF setup   5544.5  u_tile_tags.ref_count[48]/D <- rst_n
   shift FF setup   5544.9  u_tile_tags.ref_count[214]/D <- rst_n
   shift FF hold       4.4  u_intake.g_entry[0].stored[177]/D <- desc_data[177]
   shift FF hold       6.2  u_tile_tags.fill_data_q[213]/D <- tile_fill_data[213]
   shift FF hold       7.1  u_tile_tags.fill_data_q[9]/D <- tile_fill_data[9]
   shift FF hold       8.4  u_tile_tags.fill_data_q[251]/D <- tile_fill_data[251]
   shift FF hold       8.7  u_intake.g_entry[1].stored[189]/D <- desc_data[189]

Release 1.2 run
---------------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean checkout of
``24d9703`` rebuilt every level from the checkout and signed off all three
in 153 minutes. The routed DEFs of releases 1.0 and 1.1 came out with
SHA-256 ``9fc7d255c2a9ab1b`` and ``4c2e01807ff6a2df``, and the grade's with
``a217f2e0d821343d``, the layout of its whole sign-off run. The project's
checks on each layout passed before its sign-off (clock report,
measurements, reset and scan simulations, equivalence of the ECO and of the
grade's final netlist, layout checks). The lock check is not applicable in
the clone, which has no locked files beside it; ``signoff lock`` passes in
the working checkout.

.. code-block:: text

   SIGNOFF PASS ccu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ccu_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=77270 ... cell_area_um2=13003 ... power_mw=64.806 period_ns=0.87 setup_slack_ns=0.021356 hold_slack_ns=0.007054 ...
   SIGNOFF PASS ccu_1150: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

In that clone, ``make released-check views-check eco1-views-check
grade-views-check grade-lef-check`` then passed:

.. code-block:: text

   views: 24 of 24 files as recorded in runs/released_views.sha256
   views check: PASS, 0 failures
   views check: PASS, 0 failures
   views check: PASS, 0 failures
   lef: build/ccu_1150/handoff/ccu.lef has the size, pins and supply pins of build/eco1/handoff/ccu.lef

Release 1.3 run
---------------

``make signoff SIGNOFF_FLAGS="--release -j 12"`` on a clean checkout of
``9df50ac`` in a folder of its own, with the locked files beside it, built the
four levels side by side and signed them off one after another, in
197 minutes. The routed DEFs of releases 1.0, 1.1 and 1.2 came out
with SHA-256 ``9fc7d255c2a9ab1b``, ``4c2e01807ff6a2df`` and
``a217f2e0d821343d``, and the derivative's with ``f006e75e00850ba8``, the
layout of its whole sign-off run. The project's checks on each layout
passed before the sign-offs (clock report, measurements, reset and scan
simulations, equivalence of the ECO netlist and of the final netlists of the
grade and the derivative, layout checks). The lock check passed on every
level.

.. code-block:: text

   SIGNOFF PASS ccu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ccu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ccu_1150: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ccu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

In that clone, ``make released-check views-check eco1-views-check
grade-views-check grade-lef-check compact-lef-check compact-lef-selftest``
and ``make compact-views-check`` then passed:

.. code-block:: text

   views: 36 of 36 files as recorded in runs/released_views.sha256
   views check: PASS, 0 failures
   views check: PASS, 0 failures
   views check: PASS, 0 failures
   views check: PASS, 0 failures
   lef: build/ccu_1150/handoff/ccu.lef has the size, pins and supply pins of build/eco1/handoff/ccu.lef
   lef: build/ccu_compact/handoff/ccu.lef has the pins, pin order and supply straps of build/eco1/handoff/ccu.lef on its own box

Release 1.4 level, ``ccu_lp``
-----------------------------

``signoff run signoff/ccu_lp.toml --record`` on the final layout of the
low-power version, built at commit ``89a0827`` with the tree built to 45 ps
and the ECO stage's hold margin at 9 ps (run record Release 1.4 low-power
version), passed every check in 40 minutes and wrote the level's figures
into runs/signoff.csv (commit ``df17a61``). The frozen check compares the
layout with the release 1.1 routed DEF and finds its ports, pins, pin
order, outline and layers M8, V8 and M9 unchanged, and the power goal of
54.5 mW holds with 49.84 mW.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 576 s
   PASS  slack        36 of 36 items passed, 463 s
   PASS  mutants      2 of 2 items passed, 488 s
   PASS  gatesim      24 of 24 items passed, 1159 s
   PASS  power        4 of 4 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 1506 s
   PASS  ir           2 of 2 items passed, 1640 s
   PASS  clocks       16 of 16 items passed, 2377 s
   PASS  goals        4 of 4 items passed, 0 s
           pass power_mw: 49.837 (at most 54.5)
           pass drop/VDD: 0.62971 % (at most 2), 4.41 mV at clkbuf_leaf_7_u_datapath__1615_ (36.234, 238.41)
           pass drop/VSS: 0.53314 % (at most 2), 3.73 mV at clkbuf_0_u_datapath__1600_ (15.228, 32.94)
   figures: ... synth_cells=76640 die_area_um2=45117 core_area_um2=43282 cell_area_um2=12801 wire_length_um=4.3779e+05 power_mw=49.837 period_ns=0.943 setup_slack_ns=0.032929 hold_slack_ns=0.009052 ...
   SIGNOFF PASS ccu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The five worst setup and hold endpoints of each mode and corner, from the
run's timing tables (slack in ps, endpoint and startpoint):

.. code-block:: text

   func  SS setup     32.9  u_datapath.u_camera_sub.u_dy.sum_q[11]/D <- u_regs.g_bank[1].g_camera[1].value[30]/QN
   func  SS setup     35.6  u_datapath.u_project.u_w.product_q[17]/D <- u_regs.g_bank[1].g_scalar[0].value[1]/QN
   func  SS setup     36.1  u_datapath.u_project.u_w.product_q[20]/D <- u_regs.g_bank[1].g_scalar[0].value[1]/QN
   func  SS setup     36.5  u_datapath.u_view.g_row[1].u_sum.sum_q[9]/D <- u_datapath.u_view.g_row[1].u_last_delay.g_stage[1].value[12]/QN
   func  SS setup     36.9  u_datapath.u_camera_sub.u_dy.sum_q[8]/D <- u_regs.g_bank[0].g_camera[1].value[28]/QN
   func  SS hold      23.9  u_datapath.u_camera_sub.u_dy.y[10]/SI <- u_datapath.u_camera_sub.u_dy.y[3]/QN
   func  SS hold      24.7  u_tile_tags.skid_head[37]/SI <- u_tile_tags.skid_head[43]/QN
   func  SS hold      24.8  u_datapath.u_camera_sub.u_dz.y[3]/SI <- u_datapath.u_camera_sub.u_dz.y[2]/QN
   func  SS hold      24.9  u_tile_tags.skid_head[14]/SI <- u_tile_tags.skid_head[37]/QN
   func  SS hold      25.3  u_datapath.u_camera_sub.u_dx.y[1]/SI <- u_datapath.u_camera_sub.u_dx.y[10]/QN
   func  TT setup    171.0  u_rst_sync.stage1/D <- rst_n
   func  TT setup    194.0  u_append.out_spare[0]/D <- disp_ready
   func  TT setup    199.5  u_append.out_spare[33]/D <- disp_ready
   func  TT setup    200.5  u_append.out_main[31]/D <- disp_ready
   func  TT setup    202.2  u_append.out_spare[47]/D <- disp_ready
   func  TT hold      14.4  u_tile_tags.skid_head[37]/SI <- u_tile_tags.skid_head[43]/QN
   func  TT hold      14.5  u_tile_tags.skid_head[14]/SI <- u_tile_tags.skid_head[37]/QN
   func  TT hold      14.5  u_datapath.u_camera_sub.u_dz.y[3]/SI <- u_datapath.u_camera_sub.u_dz.y[2]/QN
   func  TT hold      14.7  u_datapath.u_camera_sub.u_dy.y[10]/SI <- u_datapath.u_camera_sub.u_dy.y[3]/QN
   func  TT hold      14.9  u_tile_tags.skid_head[41]/SI <- u_tile_tags.skid_head[16]/QN
   func  FF setup    236.2  u_rst_sync.stage1/D <- rst_n
   func  FF setup    254.3  u_append.out_spare[33]/D <- disp_ready
   func  FF setup    254.7  u_append.out_spare[0]/D <- disp_ready
   func  FF setup    257.8  u_append.out_main[17]/D <- disp_ready
   func  FF setup    258.1  u_append.out_main[8]/D <- disp_ready
   func  FF hold       9.1  u_tile_tags.skid_head[37]/SI <- u_tile_tags.skid_head[43]/QN
   func  FF hold       9.1  u_tile_tags.skid_head[14]/SI <- u_tile_tags.skid_head[37]/QN
   func  FF hold       9.3  u_tile_tags.skid_head[0]/SI <- u_tile_tags.skid_head[18]/QN
   func  FF hold       9.3  u_tile_tags.skid_head[41]/SI <- u_tile_tags.skid_head[16]/QN
   func  FF hold       9.3  u_apb.req_wdata[24]/D <- apb_pwdata[24]
   shift SS setup   5189.3  u_tile_tags.ref_count[23]/D <- rst_n
   shift SS setup   5189.6  u_tile_tags.ref_count[321]/D <- rst_n
   shift SS setup   5193.0  u_tile_tags.ref_count[394]/D <- rst_n
   shift SS setup   5193.8  u_tile_tags.ref_count[391]/D <- rst_n
   shift SS setup   5194.9  u_tile_tags.ref_count[396]/D <- rst_n
   shift SS hold      23.9  u_datapath.u_camera_sub.u_dy.y[10]/SI <- u_datapath.u_camera_sub.u_dy.y[3]/QN
   shift SS hold      24.7  u_tile_tags.skid_head[37]/SI <- u_tile_tags.skid_head[43]/QN
   shift SS hold      24.8  u_datapath.u_camera_sub.u_dz.y[3]/SI <- u_datapath.u_camera_sub.u_dz.y[2]/QN
   shift SS hold      24.9  u_tile_tags.skid_head[14]/SI <- u_tile_tags.skid_head[37]/QN
   shift SS hold      25.3  u_datapath.u_camera_sub.u_dx.y[1]/SI <- u_datapath.u_camera_sub.u_dx.y[10]/QN
   shift TT setup   5410.6  u_tile_tags.ref_count[394]/D <- rst_n
   shift TT setup   5411.3  u_tile_tags.ref_count[396]/D <- rst_n
   shift TT setup   5411.4  u_tile_tags.ref_count[391]/D <- rst_n
   shift TT setup   5412.1  u_regs.g_counter[2].u_counter_gate.u_cell/ENA <- rst_n
   shift TT setup   5412.7  u_tile_tags.ref_count[321]/D <- rst_n
   shift TT hold      14.4  u_tile_tags.skid_head[37]/SI <- u_tile_tags.skid_head[43]/QN
   shift TT hold      14.5  u_tile_tags.skid_head[14]/SI <- u_tile_tags.skid_head[37]/QN
   shift TT hold      14.5  u_datapath.u_camera_sub.u_dz.y[3]/SI <- u_datapath.u_camera_sub.u_dz.y[2]/QN
   shift TT hold      14.7  u_datapath.u_camera_sub.u_dy.y[10]/SI <- u_datapath.u_camera_sub.u_dy.y[3]/QN
   shift TT hold      14.9  u_tile_tags.skid_head[41]/SI <- u_tile_tags.skid_head[16]/QN
   shift FF setup   5531.5  u_regs.g_counter[2].u_counter_gate.u_cell/ENA <- rst_n
   shift FF setup   5531.7  u_tile_tags.ref_count[396]/D <- rst_n
   shift FF setup   5531.8  u_tile_tags.ref_count[394]/D <- rst_n
   shift FF setup   5532.7  u_tile_tags.ref_count[391]/D <- rst_n
   shift FF setup   5533.2  u_tile_tags.ref_count[393]/D <- rst_n
   shift FF hold       9.1  u_tile_tags.skid_head[37]/SI <- u_tile_tags.skid_head[43]/QN
   shift FF hold       9.1  u_tile_tags.skid_head[14]/SI <- u_tile_tags.skid_head[37]/QN
   shift FF hold       9.3  u_tile_tags.skid_head[0]/SI <- u_tile_tags.skid_head[18]/QN
   shift FF hold       9.3  u_tile_tags.skid_head[41]/SI <- u_tile_tags.skid_head[16]/QN
   shift FF hold       9.3  u_apb.req_wdata[24]/D <- apb_pwdata[24]


Release 1.4 run
---------------

``make signoff SIGNOFF_FLAGS="--release -j 12"`` on a clean checkout of
``01ee9f4`` in a folder of its own, with the locked files beside it, built
the five levels (three makes of four threads side by side, the low-power
version after the compact derivative) in about 33 minutes and signed them
off one after another, in 240 minutes in all. The routed DEFs of releases
1.0, 1.1, 1.2 and 1.3 came out with SHA-256 ``9fc7d255c2a9ab1b``,
``4c2e01807ff6a2df``, ``a217f2e0d821343d`` and ``f006e75e00850ba8``, and
the low-power version's with ``f8abb8829c2a0d84``, the layout of its whole
sign-off run. The project's checks on each layout passed before the
sign-offs (clock report, measurements, reset and scan simulations,
equivalence of the ECO netlist and of the final netlists of the grade, the
derivative and the low-power version, layout checks, and the low-power
netlist's cycle-by-cycle comparison with release 1.1's RTL, 12 of 12
runs). The lock check passed on every level, and each level's figures
matched its rows of runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS ccu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ccu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ccu_1150: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ccu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  power        4 of 4 items passed, 1056 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=49.837 period_ns=0.943 setup_slack_ns=0.032929 hold_slack_ns=0.009052 ...
   SIGNOFF PASS ccu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole sign-offs took 53, 43, 48, 29 and 34 minutes. In that clone,
``make released-check views-check eco1-views-check grade-lef-check
compact-lef-check compact-lef-selftest lp-lef-check``, then
``make grade-views-check``, ``make compact-views-check`` and
``make lp-views-check released-check`` as each level's sign-off ended,
passed:

.. code-block:: text

   views: 48 of 48 files as recorded in runs/released_views.sha256
   views check: PASS, 0 failures
   views check: PASS, 0 failures
   lef: build/ccu_1150/handoff/ccu.lef has the size, pins and supply pins of build/eco1/handoff/ccu.lef
   lef: build/ccu_compact/handoff/ccu.lef has the pins, pin order and supply straps of build/eco1/handoff/ccu.lef on its own box
   lef: build/ccu_lp/handoff/ccu.lef has the size, pins and supply pins of build/eco1/handoff/ccu.lef
   sign-off run ccu_1150: verdict PASS
   views check: PASS, 0 failures
   sign-off run ccu_compact: verdict PASS
   views check: PASS, 0 failures
   sign-off run ccu_lp: verdict PASS
   views check: PASS, 0 failures
   views: 48 of 48 files as recorded in runs/released_views.sha256

Release 1.4.1 run
-----------------

``make signoff SIGNOFF_FLAGS="--release -j 12"`` on a clean checkout of
``7313fad`` in a folder of its own, with the locked files beside it, built
the five levels side by side in 57 minutes, their shift-mode views and
``scan_en`` timing included, with the CI run of the same commit beside it
for its first 18 minutes, and signed them off one after another in
262 minutes in all. The routed DEFs came out with SHA-256
``9fc7d255c2a9ab1b``, ``4c2e01807ff6a2df``, ``a217f2e0d821343d``,
``f006e75e00850ba8`` and ``f8abb8829c2a0d84``, unchanged. The project's
checks on each layout passed before the sign-offs, and ``make scan-enable``
gave on each layout the figures recorded in Test mode at the hand-off, to
the last digit. The lock check passed on every level, and each level's
figures matched its rows of runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS ccu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ccu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ccu_1150: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ccu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=49.837 period_ns=0.943 setup_slack_ns=0.032929 hold_slack_ns=0.009052 ...
   SIGNOFF PASS ccu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole sign-offs took 46, 44, 52, 29 and 32 minutes. The machine's
memory in use, sampled every 5 s over the whole run, peaked at 30.8 GB
(31,563 MiB) of its 47 GB, six minutes into the sign-off of ``ccu_1150``
with the views check of ``ccu_eco1`` beside it; the largest single process
held 14.1 GB. In that clone each level's
views check of both modes ran as soon as its sign-off ended, and
``make released-check grade-lef-check compact-lef-check
compact-lef-selftest lp-lef-check views-check-selftest
lp-views-check-selftest`` ran after the last. All passed:

.. code-block:: text

   sign-off run ccu: verdict PASS
   views check: PASS, 0 failures
   sign-off run ccu: verdict PASS
   views check: PASS, 0 failures
   ... the same two pairs for ccu_eco1, ccu_1150, ccu_compact and ccu_lp, functional then shift mode
   views: 70 of 70 files as recorded in runs/released_views.sha256
   lef: build/ccu_1150/handoff/ccu.lef has the size, pins and supply pins of build/eco1/handoff/ccu.lef
   lef: build/ccu_compact/handoff/ccu.lef has the pins, pin order and supply straps of build/eco1/handoff/ccu.lef on its own box
   lef: build/ccu_lp/handoff/ccu.lef has the size, pins and supply pins of build/eco1/handoff/ccu.lef
   FAIL ss setup: 1 port slacks differ from sign-off's by over 5 ps, worst scan_in[0] at 5738.8 against 5746.8
   FAIL ss setup: 1 port slacks differ from sign-off's by over 5 ps, worst rst_n at 4906.0 against 4898.5
   FAIL ss hold: 1 port slacks differ from sign-off's by over 5 ps, worst rst_n at 79.7 against 126.9

The three FAIL lines are the self-test of ``ccu`` failing its two edited
copies, as it must; that of ``ccu_lp`` gave the lines of the run record Test
mode at the hand-off again. ``make compact-lef-selftest`` failed its edited
copies as before. The release run rebuilt every view that the released
record lists, the 20 shift views of release 1.4.1 among them, to the
recorded sums.
