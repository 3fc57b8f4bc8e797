Closure of the routed layout
============================

The layout signed off at commit ``175a3c6`` passed, but left 600 router
markers at the notch pins, an SRAM clock pin over the tree's own slew
limit and about 6,700 hold buffers. Four changes to the flow went in
together and were judged at the clock tree and global route before the
layout was routed again. The RTL did not change.

Router markers at the notch pins
--------------------------------

The router's final check reported 300 shorts and 300 end-of-line markers,
one of each on every ``tile_req_*`` (M4) and ``tile_fill_*`` (M5) pin:

.. code-block:: text

   violation type: Short
     srcs: net:tile_req_data[0] obstruction:
     bbox = (92.0150, 124.5600) - (92.0170, 124.5840) on Layer M4
   violation type: Lef58SpacingEndOfLine
     srcs: net:tile_req_data[0] obstruction:
     bbox = (92.0160, 124.5200) - (92.0160, 124.6240) on Layer M4

The router models the notch of the polygonal die as one obstruction, and
a pin that ends on the notch edge touches it. Pins one track (0.048 um)
short of the edge left 300 ``Metal Spacing`` markers instead, because the
obstruction is wider than 0.025 um and takes the wide-metal spacing of
0.072 um. Pins two tracks (0.096 um) short of the edge route clean, and
the route and ECO stages now stop on any marker. The hand-off LEF opens
the blockage of M4 and M5 from each notch pin to the edge, so that the
level above reaches the pins from the notch.

Clock slew at the slow corner
-----------------------------

Each SRAM clock buffer stood at the nearest leaf buffer, up to 63 um from
the SRAM clock pin, so ``u_tile_bank1``'s clock pin read 61.5 ps at SS
against the 50 ps that the tree stage sets on every clock pin. The clock
report now judges every pin of the clock network (buffers, gates, macro and
register clock pins) at SS, TT and FF in both modes against that limit. On
the old layout it failed:

.. code-block:: text

   FAIL func/ss clk: macro pin u_tile_bank1.u_macro/clk has a slew of 61.5 ps, over 50.0 ps
   FAIL func/ss clk: macro pin u_tile_bank3.u_macro/clk has a slew of 54.9 ps, over 50.0 ps
   clock report: 8 failures

Each SRAM clock buffer now hangs on the tree net whose pin lies nearest
the SRAM and stands halfway between that pin and the SRAM's clock pin.

Hold buffers
------------

Most hold buffers sat on shift paths. The chains were stitched along a
serpentine of the placement, so neighbouring flops often sat on different
clock leaves and their short hop met the skew between leaves at FF. After
the tree is built, the chains are now reordered by clock leaf, so that 875
of the 14,742 links between ``clk`` flops cross from one leaf to another,
and cut again into 15 chains of 983 or 984 flops and the ``pclk`` chain.
The hold margin of the flow fell from 10 to 5 ps, derived in the
specification (Timing budget) from the clock slew of the level above (2.7
ps at the ports) and the flow's extraction against sign-off's (0.6 ps).

Hold buffers of the routed netlist, by the pin that the last buffer of a
chain drives:

.. list-table::
   :header-rows: 1

   * - load
     - before
     - after
   * - scan input (SI)
     - 3,886
     - 257
   * - flop data input (D)
     - 1,148
     - 1,482
   * - SRAM input
     - 481
     - 475
   * - another hold buffer
     - 1,105
     - 971
   * - other
     - 132
     - 159
   * - total
     - 6,752
     - 3,344

Spare cells
-----------

56 groups of spare cells, 1,176 cells and 124.9 um2 (1.1% of the cell
area), are placed after global placement in the northwest, southwest,
inner-corner and southeast regions (Quetta-CCU integration, Spare cells).
Their tie cells first drew 1,568 buffers from the router's tie repair; the
spares and their tie nets are now kept out of repair before the tree is
built, and the flops after it.

DRC at the SRAM pins
--------------------

Sign-off's DRC checks a fifth of the die's windows, drawn at random. With
seeds 2 and 3 it drew windows at the SRAMs' pin edges and failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (144.58, 108.73) in ccu,
         (144.61, 108.73) in ccu, (144.61, 110.22) in ccu and 17 more; stock blocks have none

The SRAMs have no layout in the kit and are drawn from their LEF, pins and
supply stripes alike, so that the GDS holds the metal that the grid and the
routes land on. Some M4 supply stripes of the LEF end 24 nm from a signal
pin (at ``u_tile_bank0``, ``u_tile_bank3`` and ``u_inflight1``), and the
drawn copy broke the 40 nm rule there. The GDS merge now draws each stripe
cut back by 40 nm around every pin shape smaller than a stripe, in both SRAM
kinds. LVS still traces every pin.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``175a3c6``)
     - after
   * - router markers, final check
     - 600
     - 0
   * - worst clock-pin slew at SS
     - 61.5 ps, ``u_tile_bank1.u_macro/clk``
     - 47.0 ps, a leaf buffer's input
   * - ``clk`` skew and mean latency at SS
     - 24.1 ps, 282.2 ps
     - 23.4 ps, 257.3 ps
   * - hold buffers inserted (tree stage, route stage)
     - 4,241, 2,505
     - 1,166, 2,218
   * - cells in the routed netlist
     - 86,574
     - 84,916, with 1,176 spares
   * - cell area
     - 12,706.7 um2
     - 12,631.0 um2
   * - sign-off setup slack at SS, both modes
     - +34.1 ps
     - +35.6 ps
   * - sign-off hold slack at FF, func and shift
     - +8.7 ps, +8.7 ps
     - +7.6 ps, +7.6 ps
   * - power on the sustained workload (estimate)
     - 59.7 mW
     - 60.6 mW

Figures before come from the whole sign-off run of ``175a3c6`` and the
flow logs of that layout; figures after from the flow logs, the clock
report, scripts/measure.py and the whole sign-off run of ``1395a3a``. Power
rose by 0.9 mW, of which the 112 spare flops on the clock tree and the SRAM
clock buffers take a share; it was not split further.
