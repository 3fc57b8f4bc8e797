Size at 16, 32 and 48 draw slots
================================

The full RTL was synthesized at SS for the functional constraints with
``DRAW_SLOTS`` set to 16, 32 and 48 (``make sizes``), with the same settings as
``make synth``. Cells are counted in the flat netlist by the unit that each
cell's name starts with. The counts are before scan, clock tree and timing
repair, and leave out the six SRAM macros (5,504 um2 in their Liberty views).
The row ``ccu`` holds the top level, the reset synchronizers and the SRAM
wrappers, whose cells are mostly inverters behind flops that store their
value inverted.

.. list-table::
   :header-rows: 1

   * - module
     - cells at 16
     - cells at 32
     - cells at 48
     - flops at 16
     - flops at 32
     - flops at 48
     - um2 at 16
     - um2 at 32
     - um2 at 48
   * - ``ccu_intake``
     - 824
     - 823
     - 827
     - 606
     - 606
     - 606
     - 208
     - 208
     - 209
   * - ``ccu_camera_sub``
     - 3,598
     - 3,582
     - 3,533
     - 211
     - 211
     - 211
     - 407
     - 404
     - 398
   * - ``ccu_cone``
     - 9,836
     - 9,954
     - 9,860
     - 1,386
     - 1,386
     - 1,386
     - 1,263
     - 1,273
     - 1,266
   * - ``ccu_view``
     - 8,333
     - 8,400
     - 8,287
     - 813
     - 813
     - 813
     - 1,066
     - 1,071
     - 1,063
   * - ``ccu_project``
     - 18,704
     - 18,851
     - 18,807
     - 2,704
     - 2,704
     - 2,704
     - 2,452
     - 2,465
     - 2,457
   * - ``ccu_rect``
     - 1,978
     - 1,959
     - 1,934
     - 281
     - 281
     - 281
     - 244
     - 242
     - 241
   * - ``ccu_datapath``
     - 2,891
     - 2,891
     - 2,901
     - 1,360
     - 1,360
     - 1,360
     - 476
     - 477
     - 477
   * - ``ccu_tile_tags``
     - 15,633
     - 15,731
     - 15,579
     - 4,117
     - 4,117
     - 4,117
     - 2,444
     - 2,448
     - 2,441
   * - ``ccu_inflight``
     - 1,310
     - 1,319
     - 1,302
     - 622
     - 622
     - 622
     - 260
     - 260
     - 260
   * - ``ccu_depth_test``
     - 931
     - 955
     - 950
     - 222
     - 222
     - 222
     - 144
     - 146
     - 145
   * - ``ccu_append``
     - 2,357
     - 3,894
     - 5,432
     - 807
     - 1,351
     - 1,895
     - 404
     - 676
     - 947
   * - ``ccu_regs``
     - 3,968
     - 5,442
     - 6,653
     - 1,546
     - 2,058
     - 2,570
     - 729
     - 1,002
     - 1,253
   * - ``ccu_apb``
     - 163
     - 165
     - 163
     - 78
     - 78
     - 78
     - 31
     - 32
     - 31
   * - ``ccu_cdc_bridge``
     - 195
     - 204
     - 206
     - 89
     - 89
     - 89
     - 38
     - 38
     - 38
   * - ``ccu``
     - 1,596
     - 1,574
     - 1,608
     - 4
     - 4
     - 4
     - 128
     - 128
     - 129
   * - total
     - 72,317
     - 75,744
     - 78,042
     - 14,846
     - 15,902
     - 16,958
     - 10,295
     - 10,869
     - 11,354

Only the append unit and the registers follow the slot count. Each slot adds
32 to 34 flops to each of them, and 16 more slots add 2,300 to 3,400 cells,
3 to 5% of the block. Everything else stays within the spread of one
synthesis to the next.

.. list-table::
   :header-rows: 1

   * - figure
     - 16 slots
     - 32 slots
     - 48 slots
   * - cells
     - 72,317
     - 75,744
     - 78,042
   * - SLVT cells
     - 18.2%
     - 18.4%
     - 15.7%
   * - worst setup slack, synthesis estimate
     - -9 ps
     - -48 ps
     - -37 ps
   * - cell area after the scan swap
     - 11,377 um2
     - 12,029 um2
     - 12,591 um2
   * - placed cells, estimated
     - 80,600
     - 84,500
     - 87,000
   * - L area at 53%
     - 32,100 um2
     - 33,300 um2
     - 34,400 um2

The worst path at every slot count runs from the output skid buffer's read
pointer in ``ccu_append`` to ``disp_data``. The pointer selects one of two
entries for all 64 data bits, so its buffer tree and the selection must fit
in the 471 ps that the dispatch port leaves inside the block. Driving ``disp_data`` straight
from a register would clear it. The latest path between registers has 17, 8
and -3 ps at 16, 32 and 48 slots, in product and sum stages of ``ccu_view``,
``ccu_project`` and ``ccu_cone``.

The scan swap replaces every DFFHQNx1 (0.2916 um2) by an SDFHx1
(0.3645 um2). Placed cells are estimated from the first placement of a
32-slot netlist, which had 85,488 instances for 76,664 synthesized cells
(taps and repair buffers included, 11.5% more). The clock tree and the hold
buffers at the fast corner come on top of that estimate.

Recommendation
--------------

No setting in the allowed range comes near 50,000 placed cells. The slot
count moves the block by only 3 to 5% a step, while the units themselves came
out larger than planned, above all the tile tags (15,700 cells against 7,500
planned), the cone test and the view transform, and the flops number 14,800
to 17,000 against about 14,000.

``DRAW_SLOTS = 16`` is recommended. It comes nearest, at about 80,600 placed
cells, and also gives the append loop and the dispatch path their shortest
select. The planned size is then corrected from this count to about 81,000
placed cells and 11,400 um2 of cells after scan, which makes the L about
32,100 um2 (a box of about 179 by 239 um) at 53%.
