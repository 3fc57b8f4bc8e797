Release 1.3 compact derivative
==============================

The derivative lays release 1.1's RTL (the frozen tree with the release 1.1
patch) out anew at 943 ps on a box of 169.56 by 225.72 um, 85% of release
1.0's, under the settings file ``flow/ccu_compact.mk`` and in
``build/ccu_compact`` (Quetta-CCU specification, Release 1.3 compact
derivative). Every run below used four layout threads. The trial and the
first layout were made with ``make compact-place compact-kinds
compact-trial`` and ``make compact-layout`` at commit ``53adac4``, the final
layout at commit ``7660596``.

Trial
-----

Synthesis of the patched RTL at 943 ps in LVT alone, the floorplan on the
compact box with the west in-flight SRAM flush with the west core edge,
scan swap, grid, global placement, placement repair and a global route of
the placed design:

.. code-block:: text

   Note: [FLOW-040] 76579 cells, 14845 of them registers, area 16231.6; the clock of 943 ps is met with 2 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   floorplan: netlist cell area after scan 11810.0 um2, sizing area 11353.8 um2, macros 5617.9 um2
   floorplan: die box 169.560 x 225.720 um, notch 84.780 x 112.860 um, core 27015.9 um2, utilization 62.82 %
   spares: 14 groups in each of 4 regions, 1176 cells, 124.9 um2 against 11976.2 um2 of cells
   kinds: build/ccu_compact/layout/ccu_global.odb, 3 failing setup endpoints, worst -18.0 ps, total -36.4 ps
   kinds: register to u_depth_test                 3 endpoints, worst   -18.0 ps, u_depth_test.compare_ref[8]$_DFF_P_/QN to u_depth_test.u_results.data[42]$_DFFE_PP_/D
   place: 80368 cells, 9.6 % of them SLVT
   PASS region density: northwest 66.8 % of 8907 um2 of rows, southwest 63.6 % of 5737 um2 of rows, southeast 49.3 % of 5318 um2 of rows, northeast (notch) 0.000 um2 of cells
   route_trial: check_routability gives 1 (1 routes clean), crowded places in build/ccu_compact/layout/crowded.rpt
   route_trial: WNS 17.1 ps, TNS 0.0 ps, 0 failing setup endpoints at global route

Before any repair, after global placement with ideal clocks, three
endpoints failed, all in the depth test's result register (WNS -18.0 ps,
TNS -36.4 ps). No port path, SRAM path or other unit failed. Placement
repair closed them with 9.6% SLVT cells (+19.1 ps by its own report), and
the layout check passed all nine items, every quadrant under 70%.

The global route ended with no overflow. Its first routes overflowed 2,530
tracks on 1,395 gcell edges, which its own rounds removed. Usage was 12.6%
on M2, 24.8% on M3, 21.4% on M4, 13.9% on M5, 17.0% on M6 and 16.0% on
M7, and the tightest area, (52.4, 3.4) to (54.7, 5.7) um at the foot of the
east in-flight SRAM, reached 91% of what detailed routing can fill.
Wire length was 508,524 um. The congestion map
(``scripts/congestion_map.py`` on the trial's guides, an estimate without
the supply grid's tracks) by region:

.. code-block:: text

   congestion: northwest M2 22 %, M3 43 %, M4 28 %, M5 18 %, M6 11 %, M7 17 %; fullest tile 83 % on M3 at (68, 132) um
   congestion: southwest M2 15 %, M3 36 %, M4 32 %, M5 12 %, M6 20 %, M7 12 %; fullest tile 76 % on M3 at (28, 78) um
   congestion: southeast M2 13 %, M3 29 %, M4 26 %, M5 12 %, M6 13 %, M7 13 %; fullest tile 81 % on M4 at (132, 108) um

.. image:: ccu_compact_placed.png

.. image:: ccu_compact_congestion.png

The placed picture shows cell density, the congestion picture the fullest
layer of each 5 um tile from blue (30% or less) to red (80% or more), with
the SRAMs greyed. The fullest tiles lie in the fill register's strip
between the upper tile banks and the notch's south edge, beside the west
in-flight SRAM's pin edge, and in the northwest's M3 near the notch corner.
None is over capacity.

SLVT share per unit after placement: camera subtraction 11.7%, view
transform 11.0%, cone test 10.7%, projection 10.5%, tile tags 9.1%,
registers 6.6%, rectangle 5.6%, depth test 3.1%, intake 3.0%, repair and
port cells at the top 18.2%, all cells 9.6%.

Decision. The trial met every floorplan target at placement and routed
globally without overflow with timing met, so the floorplan was kept and
the full flow run. The northwest, which holds the intake, camera
subtraction, cone test, view transform and 81% of the projection, is the
fullest quadrant. A probe at a placement density of 0.66 in place of 0.72
(same netlist, floorplan and pins, a scratch folder) placed every quadrant
within 0.1 point of the same density, so the target density does not move
cells between quadrants, and it was left at 0.72.

First layout
------------

The full flow on the trial's floorplan (tree, routing, ECO, fill and GDS)
routed with no router marker and met setup and hold by the flow's own
extraction: +23.5 ps of setup at SS and +7.0 ps of hold at FF after
detailed routing. The ECO stage first ran with a hold margin of 5 ps, the
aim of the tree and route stages, and had nothing to repair.

Hold margin. A sign-off run of the slack and electrical checks on that
layout (``signoff run ... --only slack,electrical``) gave +30.0 ps of
setup at SS and +6.3 ps of hold at FF, and ``scripts/hold_margin.py``
compared its hold slack at FF with the flow's on the same pins:

.. code-block:: text

   hold margin: 5204 endpoints from the flow, 30361 from sign-off (build/signoff/compact-slack/timing/func/FF/sta.tsv, build/signoff/compact-slack/timing/shift/FF/sta.tsv)
   hold margin: 5131 pins within 30.0 ps of hold in sign-off; the flow reads them +0.48 ps from sign-off on average
   hold margin: u_datapath.g_meta[8].meta[40]$_DFF_P_/D: flow 20.65 ps, sign-off 16.42 ps, +4.23 ps
   hold margin: the flow reads at most 4.23 ps more than sign-off (at u_datapath.g_meta[8].meta[40]$_DFF_P_/D); with the aim of 5 ps the ECO stage's hold margin is 10 ps

The settings file now sets the ECO stage's hold margin to 10 ps, in place
of release 1.2's 7 ps. The edit synthesized and laid out the derivative
again (every derivative stage reran), and the ECO stage added four hold
buffers (+10.1 ps of hold by the flow).

Sign-off of that layout failed one check, with all others passing (setup
+30.0 ps, hold +9.8 ps, 58.7 mW, IR drop 0.85%, no DRC violation):

.. code-block:: text

   FAIL  frozen       1 of 2 items passed, 274 s
           fail pin_order: 115 changes: apb_paddr[0] (was left edge after apb_paddr[1], is left edge after tile_req_data[29]), apb_paddr[10] (was left edge after apb_paddr[11], is left edge after tile_req_data[19]), ...

Cause. Sign-off ranks the pins by the side of the bounding box they are
nearest to, so the ``tile_req_*`` pins on the notch's west edge, at x =
84.7 of 169.56 um, join the west edge's pins in one order by y. In release
1.1 the APB group and the tile request pins alternate there, both at 0.192
um, each APB pin 0.144 um above a tile request pin. The west groups are
placed from the north corner down, so on the shorter box they moved 19.4
um south while the notch moved 9.7 um, and the APB pins came to lie
below and among the tile request pins in another order. The layout check
and the LEF comparison, which take each edge of the L alone, had passed.

Fix. The groups below the descriptors are anchored at the notch: the
southmost APB pin lies three tracks above the first tile request pin, as
in release 1.1, the clock and scan groups follow below as before, and the
descriptor group takes the rest of the west edge at the widest pitch on
tracks that fits, 0.336 um in place of 0.384 um (``flow/pins.tcl``, set by
the derivative's settings; release 1.0's pins are unchanged). Ranked as
sign-off ranks them, the floorplan's pins then gave release 1.1's order on
every side before the layout was run again.

Final layout
------------

With the west pins anchored at the notch, the flow ran again from the
floorplan. Placement gave 80,592 cells with 9.5% SLVT and +23.0 ps by its
own report, the tree 15.6 ps of skew by the builder (24.4 ps over every
register at SS in the clock report), and detailed routing left no router marker,
with +27.2 ps of setup and +4.6 ps of hold by the flow's extraction. The
ECO stage at 10 ps added 22 hold buffers, and whole sign-off passed, with
+35.7 ps of setup at SS but only +4.4 ps of hold at FF, at
``u_intake.g_entry[0].stored[177]`` D from ``desc_data[177]``. The margin
script on that run gave a larger figure than on the first layout, because
on this layout the flow reads the input paths of the tile fill and
descriptor registers up to 8.4 ps better than sign-off:

.. code-block:: text

   hold margin: 5130 pins within 30.0 ps of hold in sign-off; the flow reads them +0.56 ps from sign-off on average
   hold margin: u_tile_tags.fill_data_q[52]$_DFF_P_/D: flow 18.39 ps, sign-off 9.95 ps, +8.44 ps
   hold margin: u_tile_tags.fill_data_q[23]$_DFF_P_/D: flow 19.78 ps, sign-off 12.02 ps, +7.76 ps
   hold margin: u_intake.g_entry[1].stored[185]$_DFF_P_/D: flow 18.55 ps, sign-off 10.94 ps, +7.61 ps
   hold margin: the flow reads at most 8.44 ps more than sign-off (at u_tile_tags.fill_data_q[52]$_DFF_P_/D); with the aim of 5 ps the ECO stage's hold margin is 14 ps

The settings file was set to 14 ps. Every derivative stage ran again with
the same placement, tree and routes, and the ECO stage added 156 cells in
place of 22, which took hold to +14.0 ps by the flow and to +9.4 ps in
sign-off's slack check (``--only slack,electrical``). But those buffers sit
at the descriptor and fill input registers, and the layout check on that
layout failed, in a first start of the release run, which was then
stopped:

.. code-block:: text

   FAIL region density: northwest 70.0 % of 8907 um2 of rows, southwest 67.0 % of 5737 um2 of rows, southeast 53.1 % of 5318 um2 of rows, northeast (notch) 0.000 um2 of cells
        northwest is 70.0 % full, over 70 %

At 10 ps the same layout has the northwest at 69.99%, under the limit. A
placement density of 0.64 with 14 ps (scratch folder) left the northwest
over 70% as well, with 68.0% in the southwest and 13 ps less setup slack
by the flow. The settings file therefore keeps 10 ps, the figure that the
script derived on the first layout, and the release was made on that
layout (routed DEF SHA-256 ``f006e75e00850ba8``), signed off whole with
+4.4 ps of hold at FF, at ``u_intake.g_entry[0].stored[177]`` D from
``desc_data[177]``. The hold margin that this layout asks for by the
script, 14 ps, and a northwest under the plan's aim of about 65% both need
room in the northwest, which stays open.

Closure by class, on the final layout (sign-off slack at SS and FF from
its whole sign-off run, sign-off's timing tables sorted by the unit of the
endpoint):

.. list-table::
   :header-rows: 1

   * - class
     - after global placement, before repair (trial)
     - final layout, sign-off
     - what closed it
   * - congestion
     - 2,530 tracks of overflow in the first routes, none at the end
     - no overflow at global route, no router marker
     - the in-flight channel with rows; no padding needed
   * - projection
     - met
     - +35.9 ps
     - placement repair (sizing, SLVT)
   * - constant banks to the camera subtraction
     - met
     - +35.7 ps
     - as above
   * - cone test
     - met
     - +37.7 ps
     - as above
   * - view transform
     - met
     - +38.3 ps
     - as above
   * - rectangle
     - met
     - +46.0 ps
     -
   * - tile tags
     - met
     - +60.5 ps
     -
   * - depth test
     - 3 endpoints, -18.0 ps
     - +83.6 ps
     - placement repair
   * - SRAM reads to the depth test, SRAM inputs
     - met
     - +94.1 ps (read), +65.1 ps (in-flight enable)
     -
   * - ports
     - met
     - ``rst_n`` +64.3 ps, ``desc_valid`` +112.4 ps, ``disp_ready`` +126.1
       ps
     -
   * - hold at FF, both modes
     - not timed
     - +4.4 ps (``desc_data[177]`` to the intake)
     - tree and route stages to 5 ps, ECO stage to 10 ps
   * - slew, capacitance, fanout
     - not timed
     - no violation (sign-off electrical)
     - repair in every stage
   * - clock-network slew
     - not timed
     - 48.3 ps worst at SS, under 50 ps at every pin (clock report)
     - tree built to 50 ps
   * - router markers
     - not run
     - 0
     - none needed

The final layout holds 3,062 hold buffers (cells that the hold repair of
the tree, route and ECO stages named), against release 1.0's 3,344 and
release 1.2's 2,916, counted the same way in their routed DEFs.

Settings file in the sums
-------------------------

Every derivative stage and its synthesis record sum ``flow/ccu_compact.mk``,
and no other level's does. With every level built and up to date, one line
of that file was edited (a comment). ``make finish eco1-layout
grade-layout`` then reported every stage of releases 1.0 and 1.2 and the
release 1.1 ECO stage up to date, and ``make compact-layout`` synthesized
the derivative and laid it out again from the floorplan on (floorplan 1 s,
placement 36 s, tree 47 s, route 45 s, ECO 19 s, finish 21 s). The edit
was then taken back and the derivative built once more.

Figures
-------

The final layout beside release 1.0's (measurements: ``scripts/measure.py``
and the clock report on each routed DEF; sign-off: the derivative's whole
sign-off run at commit ``7660596`` and release 1.0's figures in
runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - derivative
   * - box
     - 184.032 x 245.160 um, 45,117 um2
     - 169.560 x 225.720 um, 38,273 um2
   * - density northwest, southwest, southeast (cells over rows, measure)
     - 56.6%, 55.6%, 46.0%
     - 69.5%, 66.3%, 52.4%
   * - cells, routed, and their area
     - 84,916, 12,631 um2
     - 85,600, 12,783 um2
   * - SLVT share, routed
     - 15.2%
     - 10.3%
   * - hold buffers
     - 3,344
     - 3,062
   * - wire length (sign-off)
     - 434,516 um
     - 411,596 um
   * - clock skew at SS, all registers (clock report)
     - 23.4 ps
     - 24.4 ps
   * - clock-network slew, worst pin
     - 47.0 ps
     - 48.3 ps
   * - setup at SS, hold at FF (sign-off)
     - +35.6 ps, +7.6 ps
     - +35.7 ps, +4.4 ps
   * - power on the sustained workload (estimate)
     - 60.6 mW, 32.0 mW of it in the SRAMs
     - 59.5 mW, 32.0 mW of it in the SRAMs
   * - static IR drop, VDD and VSS (estimate)
     - 0.69%, 0.62%
     - 0.81%, 0.80%

The layout check's densities count taps as cells too, and give 70.0%,
67.0% and 53.1%. Power and IR drop rest on the SRAMs' typical-only models
and are estimates.

.. image:: ccu_compact.png

Not done, and weak points: the northwest is at the layout check's limit and
above the plan's aim of about 65% routed, and the hold margin that the
script derives on the final layout (14 ps) is not used, for that reason.
Moving logic out of the northwest (a region for part of the projection, or
area recovered on paths with margin at SS) was not tried. The congestion
map is an estimate from the guides without the supply grid.
