R9 trial: two-stage multiply and add at SS
==========================================

A 20-bit multiply or add does not fit one 943 ps stage at SS, so each takes
two: product or align-and-add, then normalize and round. This trial placed
one ``ccu_fp_mul`` and one ``ccu_fp_add`` from the RTL before the rest of the
datapath was written, to see whether each stage of the pair fits.

Both modules were put in a trial top of their own, with registers on every
input and output, and clocked straight from ``clk`` without the stage clock
gates. The trial constraints had the block's clock (943 ps), uncertainty (28
ps setup, 8 ps hold), 5% early and late derates on cells and nets, the port
driver and load, and half the period on every port. Synthesis ran at SS
twice, once with LVT and SLVT cells and once with LVT cells alone. Each
netlist was placed on a square die at 50% utilization with timing-driven
global placement, design repair and detailed placement, and timed at SS with
placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints
     - slack, LVT and SLVT
     - slack, LVT only
   * - multiply, product
     - ``u_mul.*_q*``
     - 44.2 ps
     - 78.1 ps
   * - multiply, normalize and round
     - ``u_mul.y*``
     - 43.9 ps
     - 110.1 ps
   * - add, align and add
     - ``u_add.*_q*``
     - 41.9 ps
     - 71.1 ps
   * - add, normalize and round
     - ``u_add.y*``
     - 108.1 ps
     - 108.0 ps

Every stage meets the clock, the tightest by 42 ps. The LVT build has more
slack than the mixed one because synthesis spends spare time on area. With
SLVT available it reached the clock with smaller cells (1,244 placed cells,
12% of them SLVT, against 1,290 in LVT), so SLVT is not needed for these two
operations. The two-stage split stands.

Report lines after detailed placement, LVT and SLVT:

.. code-block:: text

   u_mul.product_q[23]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  894.4  850.2   44.2 (MET)
   u_mul.y[8]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  896.2  852.3   43.9 (MET)
   u_add.sum_q[14]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  896.8  854.9   41.9 (MET)
   u_add.y[13]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  892.8  784.7  108.1 (MET)

LVT only:

.. code-block:: text

   u_mul.product_q[19]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  894.4  816.3   78.1 (MET)
   u_mul.y[3]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  898.5  788.3  110.1 (MET)
   u_add.sum_q[11]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  896.3  825.1   71.1 (MET)
   u_add.y[5]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  906.3  798.3  108.0 (MET)

The trial leaves out the clock tree, the stage clock gates, routing, the scan
flops and the fanout of operands that several operations share. The first
placement of the full netlist, with scan flops and before timing repair,
missed the clock by up to 194 ps at product stages of ``ccu_cone`` and
``ccu_project``, so placed timing and the SLVT share are checked again at the
first full placement with repair.
