Test mode at the hand-off
=========================

Release 1.4.1 adds a timing model of the shift mode at SS and FF to the views
of all five levels and times the scan-enable network, which sign-off holds
constant (Quetta-CCU specification, Release 1.4.1 test mode at the
hand-off). No layout, RTL or constraint file changed. The figures below come
from the views and scan-enable stages of commit ``e231c2c`` (``63a09dd`` for
``make scan-enable``), run in the working build on the released layouts,
and from the views checks against each level's last whole sign-off run.
The release 1.4.1 run rebuilt the same views, to the recorded sums, and the
same ``scan_en`` figures from a clean checkout, and its views checks of both
modes passed on every level (run record Whole sign-off runs, Release 1.4.1
run).

Shift-mode port slack
---------------------

The views' timing session was first run in the shift mode with the kit's
libraries as the functional session reads them. On the low-power layout at
SS, ``desc_data[0]`` and ``tile_fill_data[3]`` had no slack at all, where
sign-off gives them 5,701.8 and 5,739.4 ps. Their registers stand behind
clock gates, and the kit's gates condition their falling clock arc on
``(ENA) + (!ENA * SE)``, with which the timer passed no clock once
``scan_en`` was held at 1. The shift sessions now read a run-time copy of the
sequential libraries without that condition (``flow/shift_liberty.tcl``).

The next run still read every input 5.2 ps above sign-off at setup and
1.3 ps below at hold (``desc_data[0]`` 5,707.0 against 5,701.8 ps). The same
session in the functional mode gave the same offsets against the functional
target, and the only difference from the functional session was that it
read the parasitics once, after the constraints. Read also before them, as
the functional session does, the figures equalled sign-off's to 0.01 ps
(``desc_data[0]`` 5,701.81, ``scan_in[0]`` 5,765.38 and 70.91, ``rst_n``
5,189.27 and 123.19 ps). The cause inside the timer was not traced.

Calibration
-----------

The first calibration of the low-power level stopped: ``presetn hold rise: a
move of -69.8 ps is beyond 60 ps``. The router's model gave ``presetn`` a
hold slack of 58.7 ps at the black box against the block's 130.5 ps. With
the reset exceptions taken out, the block's own timing gives ``presetn``
42.6 ps of hold, to ``u_prst_sync.stage1`` (``rst_n`` 66.5 ps to
``u_rst_sync.stage1``), so the router's model times the resets into the
synchronizers' first stage, whose hold check the constraints remove. A reset
arc may now move up to 120 ps, any other arc up to 60 ps. On the low-power
level at SS the calibration then moved 1,048 input arcs by -69.8 to
+26.4 ps at hold and +6.6 to +23.1 ps at setup, and 298 output arcs by
-8.1 to +9.3 ps, and the written model gave every port the block's slack
less 2 ps within 0.001 ps.

Read-back
---------

The first shift views check of the low-power level failed once:

::

   FAIL ss hold: 1 port slacks differ from sign-off's by over 5 ps, worst presetn at 100.5 against 107.4

The port's worst hold path (102.5 ps) ends beside a worse path from another
start point, so sign-off's report by endpoint shows only ``presetn``'s
107.4 ps path. The check already accepts a model at the port's own worst
where that worst lies more than 5 ps below sign-off's figure. Here it lay
4.9 ps below, and the model's 2 ps margin put it 6.9 ps below sign-off. The
check now accepts any such port whose own worst lies below sign-off's shown
figure and whose model is within 5 ps of that worst, and lists it.

Every level then read back against its last whole sign-off run with no port
over 5 ps in either mode. Liberty less sign-off, shift mode:

.. list-table::
   :header-rows: 1

   * - level
     - port checks compared at each corner
     - median
     - least, SS
     - least, FF
     - ports listed as hidden by sign-off's report
   * - ``ccu``
     - 1,296
     - -2.0
     - -8.2
     - -29.1
     - ``tile_fill_valid`` setup SS, ``rst_n`` hold FF
   * - ``ccu_eco1``
     - 1,298
     - -2.0
     - -8.2
     - -29.2
     - ``tile_fill_valid`` setup SS, ``rst_n`` hold FF
   * - ``ccu_1150``
     - 1,298
     - -2.0
     - -89.0
     - -34.0
     - ``desc_valid`` setup SS and FF
   * - ``ccu_compact``
     - 1,298
     - -2.0
     - -121.7
     - -45.4
     - ``desc_valid`` setup SS and FF, ``presetn`` hold SS, ``rst_n`` hold
       SS and FF
   * - ``ccu_lp``
     - 1,298
     - -2.0
     - -150.2
     - -51.1
     - ``desc_valid`` setup SS and FF, ``presetn`` hold SS

Every difference beyond the 5 ps tolerance is a listed port, where the model
lies at the port's own worst path and below sign-off's report. A few ports
lie 2 to 5 ps below sign-off (down to -4.3 ps on the speed grade), which the
check accepts without listing them. The reset pins were
compared at setup and hold on every level (``rst_n`` on the low-power level:
5,187.3 against 5,189.3 ps setup and 121.2 against 123.2 ps hold at SS). In
each mode 70 port bits, 71 in ``ccu``, have no figure in sign-off or the
models: ``scan_en``, ``test_mode``, 56 reserved descriptor bits, the
constant ``disp_data`` bits, two bits of ``apb_paddr`` and ``apb_penable``.
The functional views of every level equal their recorded sums, and their
checks passed as before.

In the working build the views checks of ``ccu``, ``ccu_eco1``, ``ccu_1150``
and ``ccu_compact`` also reported that the GDS differs from the one their
last sign-off run read. Those GDS files were merged again after those runs,
and equal the recorded sums once their dates are left out. That identity is
checked in the release run, where the views and sign-off come from one
build, and it passed there on every level.

``make views-check-selftest`` on the low-power level failed both edited
copies, as it must:

::

   FAIL ss setup: 1 port slacks differ from sign-off's by over 5 ps, worst scan_in[0] at 5757.4 against 5765.4
   FAIL ss setup: 1 port slacks differ from sign-off's by over 5 ps, worst rst_n at 5210.1 against 5189.3
   FAIL ss hold: 1 port slacks differ from sign-off's by over 5 ps, worst rst_n at 86.2 against 123.2

The first copy has the setup arcs of ``scan_in[0]`` moved 6 ps, the second
the router's uncalibrated ``rst_n`` arcs.

Scan enable
-----------

``make scan-enable`` on each routed layout, shift mode with the constant on
``scan_en`` lifted and its budget counted from both clocks' mean arrivals.
Delay from the pin in ps, slew against the 320 ps limit of the pins, worst
slack in ps:

.. list-table::
   :header-rows: 1

   * - level, corner
     - pins
     - delay
     - worst slew
     - worst setup
     - worst hold
   * - ``ccu`` SS
     - 14,757 ``clk`` flops, 197 gates, 86 ``pclk`` flops
     - 101.7 to 278.5, 68.5 to 235.2, 53.6 to 120.6
     - 141.5, 123.7, 47.5
     - 5,600.4, 5,580.7, 5,797.6
     - 43.1, 122.4, 32.3
   * - ``ccu`` FF
     -
     - 62.4 to 171.9, 41.8 to 140.7, 31.2 to 73.0
     - 77.7, 68.9, 27.8
     - 5,755.1, 5,748.8, 5,871.2
     - 26.2, 77.0, 13.9
   * - ``ccu_eco1`` SS
     - 14,759, 197, 86
     - 101.7 to 280.4, 68.5 to 235.2, 53.6 to 120.6
     - 209.3, 132.4, 47.5
     - 5,582.9, 5,581.8, 5,797.6
     - 44.2, 123.5, 32.3
   * - ``ccu_eco1`` FF
     -
     - 62.4 to 176.3, 41.8 to 140.7, 31.2 to 73.0
     - 133.4, 80.8, 27.8
     - 5,743.3, 5,748.9, 5,871.2
     - 26.3, 77.1, 13.9
   * - ``ccu_1150`` SS
     - 14,759, 197, 86
     - 94.3 to 239.8, 90.8 to 194.9, 44.6 to 99.2
     - 110.3, 86.2, 43.8
     - 5,637.7, 5,617.0, 5,818.3
     - 37.1, 108.3, 18.0
   * - ``ccu_1150`` FF
     -
     - 59.5 to 153.9, 56.9 to 124.3, 28.0 to 55.1
     - 59.3, 55.3, 25.6
     - 5,768.1, 5,758.7, 5,885.8
     - 19.1, 62.3, 8.1
   * - ``ccu_compact`` SS
     - 14,759, 197, 86
     - 116.9 to 248.9, 73.1 to 207.0, 45.1 to 101.5
     - 130.1, 109.4, 33.2
     - 5,628.5, 5,591.8, 5,814.3
     - 57.2, 111.9, 17.4
   * - ``ccu_compact`` FF
     -
     - 66.5 to 156.6, 46.1 to 127.6, 28.2 to 63.6
     - 71.1, 65.0, 23.6
     - 5,764.5, 5,740.3, 5,877.0
     - 26.4, 65.8, 8.3
   * - ``ccu_lp`` SS
     - 14,759, 219, 86
     - 109.2 to 273.3, 79.0 to 246.8, 42.4 to 109.4
     - 151.5, 125.0, 44.6
     - 5,586.6, 5,575.1, 5,790.5
     - 48.3, 117.9, 13.0
   * - ``ccu_lp`` FF
     -
     - 66.3 to 166.7, 51.4 to 148.0, 26.0 to 67.8
     - 85.0, 69.8, 25.6
     - 5,749.9, 5,748.8, 5,870.3
     - 28.3, 73.3, 7.0

No figure is negative. The pins that set the windows of the integration
notes (Quetta-CCU integration, Test mode):

.. list-table::
   :header-rows: 1

   * - level
     - ``clk`` setup, SS
     - ``clk`` hold, FF
     - ``pclk`` setup, SS
     - ``pclk`` hold, FF
   * - ``ccu``
     - ``u_datapath.g_gate[8].u_gate.u_cell/SE``
     - ``u_cdc_bridge.resp_rdata[0]/SE``
     - ``u_apb.req_wdata[23]/SE``
     - ``u_apb.req_wdata[7]/SE``
   * - ``ccu_eco1``
     - ``u_datapath.g_gate[8].u_gate.u_cell/SE``
     - ``u_cdc_bridge.resp_rdata[0]/SE``
     - ``u_apb.req_wdata[23]/SE``
     - ``u_apb.req_wdata[7]/SE``
   * - ``ccu_1150``
     - ``u_datapath.g_gate[9].u_gate.u_cell/SE``
     - ``u_datapath.g_meta[2].meta[36]/SE``
     - ``u_apb.apb_prdata[22]/SE``
     - ``u_apb.req_wdata[18]/SE``
   * - ``ccu_compact``
     - ``u_datapath.g_gate[1].u_gate.u_cell/SE``
     - ``u_regs.g_bank[0].g_capacity[10].value[2]/SE``
     - ``u_apb.apb_prdata[7]/SE``
     - ``u_apb.req_wdata[4]/SE``
   * - ``ccu_lp``
     - ``u_datapath.g_gate[32].u_gate.u_cell/SE``
     - ``u_datapath.u_view.g_row[1].g_column[2].u_product.exponent_q[5]/SE``
     - ``u_apb.apb_pready/SE``
     - ``u_apb.apb_prdata[23]/SE``

Flop names are given without the synthesis suffix (``$_DFF_P_`` and the
like). In ``ccu_eco1`` the worst slew of the ``clk`` flops, 209.3 ps at SS
against 141.5 ps in ``ccu``, is at ``spare_southeast_01_scan_flop_0``, the
spare flop that the release 1.1 change took into a chain and joined to the
scan-enable net in metal alone. Its setup at FF is also that group's worst
(5,743.3 ps).

Not checked
-----------

- The shift models were compared only at the hand-off constraints' drivers
  and loads, not over the BUFx2 to BUFx12f and 3 to 30 fF range of the
  functional models.
- The capture rule (one clock per capture edge) is a requirement on the
  tester in the integration notes. No simulation or timing run holds it.
- ``scan_en`` is not timed in sign-off. These figures come from the
  project's own session with the views' extraction.
