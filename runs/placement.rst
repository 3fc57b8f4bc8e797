First placements of the full netlist
====================================

The first full netlist (32 slots, before the fixes below) was placed on the
L outline with timing-driven global placement, scan stitching, design repair
and detailed placement, and timed at SS with placement parasitics and ideal
clocks. It missed the 943 ps clock by 240 ps.

.. code-block:: text

   worst slack max -239.6
   tns max -27637.6
   rst_n ... disp_valid        -239.6
   rst_n ... desc_ready        -178.7
   u_datapath.u_cone.u_cd.product_q[22]   -194.3

Two causes were found in the paths. The reset pin reached the four handshake
outputs through the test-mode reset select, which synthesis had merged with
the output gate into one complex cell, so case analysis on ``test_mode`` no
longer cut the path. The datapath stages were timed straight after
placement, with no timing repair, so their unbuffered operand fanout and
minimum-size cells set the slack.

The outputs are now gated by the synchronizer outputs themselves, so no
reset pin reaches an output, and the placement stage runs setup repair after
design repair. Later the append unit's output skid was rebuilt to drive
``disp_data`` from a register, after synthesis estimated that path 48 ps
short, and ``DRAW_SLOTS`` was set to 16 from the size counts.

.. list-table::
   :header-rows: 1

   * - run
     - slots
     - placed cells
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - first placement, no setup repair
     - 32
     - 85,488
     - -239.6
     - -27,637.6
     - 7.1%
   * - setup repair at placement
     - 32
     - 78,884
     - +14.1
     - 0
     - 17.8%
   * - outputs from the synchronizers, register-driven ``disp_data``
     - 16
     - 76,055
     - +20.4
     - 0
     - 11.6%

The worst paths of the last run are multiply product stages in the view
transform, the projection and the cone test, all at about +20 ps:

.. code-block:: text

   u_datapath.u_view.g_row[1].g_column[0].u_product.product_q[23]$_DFF_P_/D  897.0  876.5  20.4 (MET)
   u_datapath.u_project.g_axis[1].u_h_square.product_q[23]$_DFF_P_/D        896.6  876.1  20.5 (MET)
   u_datapath.u_cone.g_kd[2].u_kd.product_q[22]$_DFF_P_/D                   872.6  851.7  20.9 (MET)

Hold, the clock tree and routing were not part of these runs. The layout
check passed all eight items on the last placement: utilization over the L
53.93%, region density 53.6% northwest, 52.2% southwest and 41.2%
southeast, and 16 chains of 984 or 983 ``clk`` flops and 86 ``pclk`` flops.
