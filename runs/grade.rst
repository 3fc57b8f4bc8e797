Release 1.2 speed grade
=======================

The grade lays release 1.1's RTL (the frozen tree with the release 1.1
patch) out anew at 870 ps through the shared flow scripts, under the
settings file ``flow/ccu_1150.mk`` and in ``build/ccu_1150`` (Quetta-CCU
specification, Release 1.2 speed grade). Floorplan, macros, pins, grid,
spares, scan and clock tree settings are release 1.0's. Figures name the
run or report they come from. The trial and the final layout were made by
the commands ``make grade-place`` and ``make grade-handoff`` at the commits
named below, four layout threads throughout.

Trial
-----

Synthesis of the patched RTL at 870 ps with LVT cells alone, then the
floorplan, scan swap, grid and placement with timing repair. The trial ran
with the grade's constraints given on make's command line, before the
settings file existed. ``make grade-layout`` with the settings file as
commit ``12ed089`` holds it gave the same placed and routed DEF (SHA-256
``eb3b8db36ffbdc3b``).

.. code-block:: text

   Note: [FLOW-040] 77276 cells, 14845 of them registers, area 16303.9; the clock of 870 ps is missed by 64 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
   [INFO RSZ-0094] Found 140 endpoints with setup violations.
          0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -52.525 |    -2102.1 |    140 | u_tile_tags.skid_head\[35\]$_DFFE_PP_/D
        26f |     194 |   51061 |      163 |      0 |    75 |    +0.1% |   14.996 |        0.0 |      0 | u_datapath.u_project.u_w.product_q\[23\]$_DFF_P_/D
   place: 82134 cells, 12.1 % of them SLVT

Failing endpoints after global placement and before any repair, by kind
(``make grade-kinds``: ``flow/endpoint_kinds.tcl`` on ``ccu_global.odb``,
placement parasitics, ideal clocks), and the worst slack of each kind in the whole sign-off run
of the final layout:

.. list-table::
   :header-rows: 1

   * - kind
     - endpoints
     - worst, trial placement
     - worst, sign-off at SS
   * - registers to the projection
     - 57
     - -52.5 ps
     - +28.8 ps
   * - registers to the view transform
     - 45
     - -28.9 ps
     - +25.2 ps
   * - registers to the cone test
     - 19
     - -33.0 ps
     - +21.4 ps
   * - registers to the tile tags
     - 12
     - -20.7 ps
     - +48.8 ps
   * - registers to the camera subtraction, the worst from a constant bank
     - 4
     - -5.4 ps
     - +33.7 ps (+33.8 ps from a constant bank)
   * - registers to the depth test
     - 3
     - -18.1 ps
     - +49.9 ps
   * - port paths, SRAM reads
     - 0
     -
     - +33.9 ps (``rst_n``), +48.8 ps (``desc_valid``), +53.1 ps
       (``disp_ready``), +49.9 ps (SRAM read)
   * - all
     - 140, TNS -2,102.3 ps
     - -52.5 ps
     - +21.4 ps

The placement stage's setup repair swapped Vt, sized and rebuffered until
no endpoint failed (WNS +15.0 ps by its own row, +21.9 ps in the stage's
report, TNS 0). No port path and no SRAM path failed at any point, and the
``disp_ready`` path, which the plan expected at about 0 ps, was not among
the 140: synthesis at 870 ps and placement built it anew, and sign-off
gives it +53.1 ps. Neither the structural change of that path nor the
placement of the bank registers was therefore made.

SLVT share by unit, from the placement and tree stages' reports:

.. list-table::
   :header-rows: 1

   * - unit
     - cells after the tree
     - SLVT placed
     - SLVT after the tree
   * - camera subtraction
     - 4,812
     - 24.0%
     - 27.5%
   * - view transform
     - 8,363
     - 12.3%
     - 16.6%
   * - tile tags
     - 16,625
     - 12.5%
     - 15.9%
   * - cone test
     - 9,919
     - 12.2%
     - 14.1%
   * - projection
     - 18,854
     - 11.0%
     - 13.4%
   * - rectangle
     - 1,931
     - 10.3%
     - 10.9%
   * - registers
     - 3,885
     - 6.8%
     - 8.2%
   * - depth test
     - 939
     - 3.4%
     - 6.0%
   * - append
     - 2,358
     - 1.7%
     - 2.4%
   * - repair, tree and port cells at the top
     - 13,368
     - 20.8%
     - 38.2%
   * - all cells
     - 86,981
     - 12.1%
     - 17.4%

The routed layout has 17.1% SLVT cells (13.8% of cell area,
scripts/measure.py), against 15.2% in release 1.0.

What failed first
-----------------

The first layout met setup in sign-off's slack check, but kept too little
hold. After detailed routing the route stage's extraction left hold at FF
of 0.4 ps on ``scan_in[0]`` and 2.4 to 5.9 ps on four descriptor inputs
into the intake's skid entries, below the 5 ps margin that the tree and
route stages aim for (Quetta-CCU specification, Timing budget). The ECO
stage, whose hold margin was 0, found nothing to repair:

.. code-block:: text

   eco: worst setup slack 15.0 with 0 ends missing, worst hold slack 0.4 with 0 ends missing
   eco: nothing to repair

Sign-off's timing of that layout (``--only timing,frozen``) read the same
inputs worse still:

.. code-block:: text

   slack	min	hold	0	0.000176	u_intake.g_entry[1].stored[162]$_DFF_P_/D	desc_data[162]
   slack	min	hold	0	0.002045	u_intake.g_entry[0].stored[162]$_DFF_P_/D	desc_data[162]
   slack	min	hold	0	0.003155	u_intake.g_entry[1].stored[173]$_DFF_P_/D	desc_data[173]
   slack	min	hold	0	0.003350	u_datapath.g_meta[19].meta[31]$_DFF_P_/SI	scan_in[0]

A pass at 0.2 ps leaves nothing for the clock slew of the level above,
which the specification's 5 ps margin covers. The descriptor pins lie on
the west edge and their nets run to the intake's skid entries, whose wires
the router drew longer than the global routes that the route stage's
repair saw. The cause is local to a few port nets, so the fix is the
scripted ECO stage on the routed database: the grade's settings file sets
its hold margin to 7 ps, the stages' 5 ps plus the 2 ps by which sign-off's
extraction read those inputs below the flow's. The stage added four hold
buffers and changed nothing else:

.. code-block:: text

   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 4 cells new or resized, 8 nets touched, 0 of them with wires taken out
   eco: 0 markers left by the router's check

.. list-table::
   :header-rows: 1

   * - figure
     - before, ECO margin 0
     - after, ECO margin 7 ps
   * - hold at FF, flow's extraction
     - +0.4 ps
     - +7.2 ps
   * - hold at FF, sign-off, both modes
     - +0.2 ps
     - +7.1 ps
   * - setup at SS, sign-off
     - +21.4 ps
     - +21.4 ps
   * - hold buffers in the routed DEF
     - 2,912
     - 2,916 (release 1.0: 3,344)

The edit of the settings file also showed G2 of the plan review at work:
it synthesized the grade again and reran every grade stage, while the
release 1.0 and 1.1 stages stayed as they were.

Final layout
------------

The final layout is the first one with the ECO stage's hold margin at 7
ps (commit ``81a32ec``). Its whole sign-off run (``make signoff-1150
SIGNOFF_FLAGS="--record -j 8"``, runs/signoff.rst, Release 1.2 level)
passed every check. Beside release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, 943 ps
     - the grade, 870 ps
     - from
   * - setup at SS, both modes
     - +35.6 ps
     - +21.4 ps
     - sign-off slack
   * - hold at FF, both modes
     - +7.6 ps
     - +7.1 ps
     - sign-off slack
   * - cells, synthesized and routed
     - 73,293 and 84,916
     - 77,270 and 88,961
     - sign-off size, scripts/measure.py
   * - cell area
     - 12,631 um2
     - 13,003.5 um2
     - sign-off placement
   * - SLVT cells
     - 15.2%
     - 17.1%
     - scripts/measure.py
   * - hold buffers
     - 3,344
     - 2,916
     - routed DEF
   * - utilization over the L with taps and macros
     - 57.42%
     - 58.58%
     - scripts/measure.py
   * - ``clk`` at SS: latency, skew, worst clock-pin slew
     - 244.6 to 268.0 ps, 23.4 ps, 47.0 ps
     - 251.3 to 274.3 ps, 23.0 ps, 45.8 ps
     - scripts/clock_report.py
   * - global route overflow, router markers
     - 0, 0
     - 0, 0
     - route and ECO stages
   * - wire length
     - 434,516 um
     - 457,714 um
     - sign-off
   * - power, sustained workload
     - 60.6 mW, 32.0 mW in the SRAMs
     - 64.8 mW, 34.6 mW in the SRAMs
     - sign-off power (estimate)
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.69%, 0.62%
     - 0.75%, 0.77%
     - sign-off ir (estimate)
   * - sustained and hit throughput
     - 0.9989, 1.0000
     - 0.9989, 1.0000
     - sign-off bench

The hand-off views (``make grade-handoff``) read back against that run
with every compared port 2.0 ps pessimistic at SS and FF
(``make grade-views-check``), and the grade's abstract has the size, pins
and supply straps of release 1.1's (``make grade-lef-check``). The final
netlist is equivalent to the patched RTL (``make grade-equiv``). The
project's own checks on the layout passed (``make grade-checks``): the
clock report (no clock pin over 50 ps at SS, TT or FF in either mode), the
measurements, the four-state reset simulation on the RTL and the routed
netlist, the scan shift simulation through all 16 chains (15 of 984 or 983
flops on ``clk``, 86 on ``pclk``) and the layout check.

Settings file in the sums
-------------------------

With the synthesis target in ``flow/ccu_1150.mk`` changed from 870 to 840
ps and nothing else, ``make grade-layout`` synthesized the grade again
(``the clock of 840 ps is missed by 57 ps``) and reran the floorplan, scan
swap, grid, placement and tree stages, and ``make finish eco1-layout``
then found every release 1.0 and 1.1 stage up to date. The tree stage of
that 840 ps build stopped in the scan reorder:

.. code-block:: text

   Error: cts.tcl, 179 scan reorder: the chain forks or breaks after 984 flops

The cause was not looked into, since the grade is built at 870 ps; it is
listed as open. The settings file was then put back.


Not run or not checked
----------------------

- The trial and the grade were laid out once each. No other Vt, floorplan
  or clock plan was tried, since the first met every limit.
- A build with a synthesis target of 840 ps stops in the tree stage's scan
  reorder, not investigated.
- The structural change of the ``disp_ready`` path and the placement of
  the bank registers, planned as levers, were not made.
- Power and IR drop rest on the SRAMs' typical-only models and are
  estimates.
