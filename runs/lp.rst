Release 1.4 low-power version
=============================

The low-power version lays release 1.1's RTL with the power patch
(``eco/ccu_lp.patch``) out anew at 943 ps on release 1.1's outline, pins and
grid, under the settings file ``flow/ccu_lp.mk`` and in ``build/ccu_lp``
(Quetta-CCU specification, Release 1.4 low-power version). Every layout
below used four layout threads. Power is sign-off's power check alone
(``signoff run signoff/ccu_lp.toml --only power``, or ``make lp-power``),
read by ``scripts/power_breakdown.py``. All power and IR figures rest on the
SRAMs' typical-only models and are estimates.

Release 1.1's breakdown
-----------------------

Sign-off's power check alone on the release 1.1 layout (ECO DEF
``4c2e01807ff6a2df``), at commit ``8bd21fc``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 517 s
           pass total: 60.59 mW on the run test=workload,cases=cases, mode func, corner TT
   figures: power_mw=60.587 internal_power_mw=35.93 switching_power_mw=9.6831 leakage_power_mw=0.97387 clock_power_mw=9.1165 sequential_power_mw=11.922 combinational_power_mw=7.5891 macro_power_mw=31.959
   kind: sram                 6    17.96
   kind: flop             14955    11.92
   kind: clock tree        1213     8.70
   kind: logic            58336     6.25
   kind: repair buffer     6871     1.09
   kind: clock gate         197     0.41
   kind: hold buffer       3344     0.25
   sram: u_inflight0.u_macro    fakeram_256x128    3.02  0.129  49.4 %
   sram: u_tile_bank0.u_macro   fakeram_256x64     2.98  0.129  52.7 %
   gate: u_datapath.g_gate[*].u_gate                                    32   68.3 %   68.3 %   68.3 %

The instance table holds 46.59 mW, and sign-off adds 14.00 mW of SRAM
estimates per instance. Of the SRAMs' 17.96 mW from Liberty, 0.77 mW is
leakage and 17.19 mW their pins, almost all the clock pin's 1.345 pJ on
each edge. The SRAM enables are open in 52.7% (tile banks) and 49.4%
(in-flight pair) of the workload's cycles, because descriptors enter the
datapath in 68.3% of cycles. The plan had assumed every cycle, and so
expected 4.2 mW from gating the SRAM clocks; the tables give 8.3 mW.

By unit (mW; the top row holds the clock tree, repair and hold buffers):

.. code-block:: text

   unit:                                       flop    clock gate         logic repair buffer   hold buffer    clock tree     total
   unit: (top and repair)                      0.15          0.00          0.06          1.09          0.25          8.70     10.25
   unit: u_datapath.u_project                  3.38          0.00          2.78          0.00          0.00          0.00      6.16
   unit: u_datapath.u_cone                     1.73          0.00          1.31          0.00          0.00          0.00      3.04
   unit: u_tile_tags                           2.03          0.05          0.21          0.00          0.00          0.00      2.29
   unit: u_datapath.u_view                     1.01          0.00          1.11          0.00          0.00          0.00      2.12
   unit: u_datapath                            1.25          0.23          0.05          0.00          0.00          0.00      1.52
   unit: u_datapath.u_camera_sub               0.32          0.00          0.39          0.00          0.00          0.00      0.72
   unit: u_intake                              0.58          0.02          0.04          0.00          0.00          0.00      0.64
   unit: u_append                              0.39          0.02          0.03          0.00          0.00          0.00      0.44
   unit: u_datapath.u_rect                     0.31          0.00          0.11          0.00          0.00          0.00      0.42

First layout: both levers
-------------------------

The power patch gated each SRAM's clock with an ICGx8DC and closed the
data registers of stages 17 to 32 for a cone-culled cluster. The tree stage
hung each SRAM gate on the input net of the nearest ungated leaf buffer,
halfway to the SRAM's clock pin, where release 1.1's twin buffer stood. The
ECO stage's hold margin was 10 ps. Commit ``866905b``; sign-off's power,
slack, electrical and clock checks alone:

.. code-block:: text

   figures: power_mw=50.388 internal_power_mw=26.181 switching_power_mw=9.2545 leakage_power_mw=0.95272 clock_power_mw=8.2536 sequential_power_mw=11.202 combinational_power_mw=7.2559 macro_power_mw=23.677
   PASS  slack        36 of 36 items passed, 334 s
   PASS  clocks       16 of 16 items passed, 2451 s
   figures: period_ns=0.943 setup_slack_ns=0.02455 hold_slack_ns=0.009741
   hold margin: the flow reads at most 3.79 ps more than sign-off (at u_inflight0.u_macro/wd_in[54]); with the aim of 5 ps the ECO stage's hold margin is 9 ps

.. list-table::
   :header-rows: 1

   * - part (mW)
     - release 1.1
     - first layout
     - change
   * - SRAMs from Liberty
     - 17.96
     - 9.68
     - -8.28
   * - clock tree buffers
     - 8.70 (1,213)
     - 7.67 (1,090)
     - -1.03
   * - clock gates
     - 0.41 (197)
     - 0.58 (219)
     - +0.17
   * - ``u_datapath.u_project``
     - 6.16
     - 5.23
     - -0.93
   * - ``u_datapath.u_rect``
     - 0.42
     - 0.30
     - -0.12
   * - total
     - 60.59
     - 50.39
     - -10.20

The SRAM gates saved 8.28 mW against 8.3 expected, and the tree lost the
six twin buffers. The data gates of stages 17 to 32 are open in 49.3% of
cycles against 68.3% for the stage gates, and saved 1.05 mW in the
projection and rectangle stages. The two levers touch different instances,
so each saving was first read from this one run. A layout with the SRAM
gates alone followed (The SRAM gates alone, below).

The same layout with the ECO stage's hold margin at the 9 ps derived
there (commit ``bf06e72``) failed the clock report at SS in both modes: the
output pins of the gates of tile banks 0 and 2 drove their SRAMs with 50.5
and 51.4 ps of slew, over the 50 ps limit. Its whole sign-off run was
stopped, and the first layout's own clock report was not run.

The SRAM gates' place
---------------------

Three placements of the gate were tried on this layout, each judged by the
clock report:

.. list-table::
   :header-rows: 1

   * - gate
     - worst clock-pin slew at SS
     - tile banks' clock against the registers' mean at SS
   * - on a leaf buffer's input net, halfway to the SRAM (first layout)
     - 51.4 ps, gate outputs
     - not read
   * - on a leaf buffer's input net, at most 8 um from the SRAM
     - 56.9 ps, gate inputs 33 um down the leaf's input net
     - +20.5 to +29.1 ps
   * - on the nearest register leaf, at most 8 um from the SRAM
     - 73.0 ps, 92 pins of the loaded leaves
     - +41.9 to +65.8 ps
   * - left on its SRAM through the tree stage, clocked by the tree as the
       registers' gates are
     - 52.0 ps, at three tree buffers that the intake's output gate drives
     - -8.7 to +4.8 ps

The tile banks face a channel with few registers, so the nearest leaf is 20
to 41 um away, and a gate hung on it after the tree loads either its input
or its output wire too far. The tree builder, which sees the gate as a sink
when the SRAM stays on it, places a leaf beside it and clocks the SRAMs
within 9 ps of the registers, closer than release 1.1's twin buffers
(+14 ps). The remaining misses were elsewhere: the intake's output gate, an
ICGx1, drove three tree buffers 87 um apart to 52.0 ps. Built to 45 ps in
place of 50 (``LEVEL_CLOCK_SLEW_TARGET``), the tree holds every pin within
43.2 ps.

The SRAM gates alone
--------------------

To measure each lever from a layout of its own, ``make lp-sram-power``
builds the power patch's tree with release 1.1's datapath in its place, so
that the SRAM gates are the only change, lays it out under the level's
settings (tree built to 45 ps, ECO hold margin 9 ps) in a folder of its own
and runs sign-off's power check alone on it. The layout (routed DEF
``c7713073271b9859``, 12,798 um2 of cells, 11.2% SLVT) met timing in the
flow with +25.4 ps of setup and +9.2 ps of hold, and its router check left
no marker. The data gates'
saving is then the difference from the level's final layout, which has
both levers under the same settings.

.. code-block:: text

   PASS  power        4 of 4 items passed, 631 s
           pass total: 51.79 mW on the run test=workload,cases=cases, mode func, corner TT
   figures: power_mw=51.786 internal_power_mw=27.345 switching_power_mw=9.5063 leakage_power_mw=0.93451 clock_power_mw=8.5403 sequential_power_mw=11.85 combinational_power_mw=7.7199 macro_power_mw=23.676
   kind: clock tree        1334     8.32
   kind: clock gate         203     0.22
   unit: u_datapath.u_project    flop 3.38, logic 2.86, total 6.24
   unit: u_datapath.u_rect       flop 0.32, logic 0.11, total 0.42

.. list-table::
   :header-rows: 1

   * - part (mW)
     - release 1.1
     - SRAM gates alone
     - both levers (final layout)
   * - SRAMs from Liberty
     - 17.96
     - 9.68
     - 9.68
   * - flops
     - 11.92
     - 11.85
     - 11.21
   * - clock tree buffers
     - 8.70 (1,213)
     - 8.32 (1,334)
     - 7.39 (1,063)
   * - clock gates
     - 0.41 (197)
     - 0.22 (203)
     - 0.30 (219)
   * - logic, repair and hold buffers
     - 7.59
     - 7.72
     - 7.26
   * - ``u_datapath.u_project`` and ``u_datapath.u_rect``
     - 6.58
     - 6.66
     - 5.52
   * - total
     - 60.59
     - 51.79
     - 49.84

The SRAM gates alone saved 8.80 mW: 8.28 mW in the SRAMs, as on the first
layout, and 0.57 mW in the tree and gates, where the six twin buffers are
gone. The data gates then saved 1.95 mW: 1.14 mW in the projection and
rectangle stages, which their instances account for, and 0.93 mW in the
tree, whose buffers fell from 1,334 to 1,063 with one level fewer. The
tree's share is larger than the data gates' own sinks explain (release
1.1's tree under 50 ps had 1,213 buffers), and its cause was not traced, so
that part of the figure may differ from layout to layout.

Final layout
------------

Built at commit ``89a0827`` (routed DEF ``f8abb8829c2a0d84``), with the
tree built to 45 ps and the ECO stage's hold margin of 9 ps. The trial's
global route of the placed design (``make lp-trial``) ended with no
overflow and no failing setup endpoint:

.. code-block:: text

   place: 80762 cells, 8.3 % of them SLVT
   route_trial: WNS 17.3 ps, TNS 0.0 ps, 0 failing setup endpoints at global route
   congestion: northwest M2 21 %, M3 38 %, M4 24 %, M5 16 %, M6 9 %, M7 16 %; fullest tile 72 % on M3 at (8, 132) um
   congestion: southwest M2 12 %, M3 28 %, M4 23 %, M5 10 %, M6 17 %, M7 10 %; fullest tile 74 % on M3 at (72, 122) um
   congestion: southeast M2 12 %, M3 28 %, M4 24 %, M5 12 %, M6 13 %, M7 12 %; fullest tile 89 % on M3 at (168, 28) um

The whole sign-off run (``signoff run signoff/ccu_lp.toml --record``) took
40 minutes and passed every check; it wrote the level's rows of
runs/signoff.csv (commit ``df17a61``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 576 s
   PASS  power        4 of 4 items passed, 1330 s
   PASS  ir           2 of 2 items passed, 1640 s
   PASS  clocks       16 of 16 items passed, 2377 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... synth_cells=76640 die_area_um2=45117 core_area_um2=43282 cell_area_um2=12801 wire_length_um=4.3779e+05 power_mw=49.837 period_ns=0.943 setup_slack_ns=0.032929 hold_slack_ns=0.009052 ...
   SIGNOFF PASS ccu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its power breakdown (``scripts/power_breakdown.py``):

.. code-block:: text

   figures: internal 26.00, switching 8.89, leakage 0.94, clock 7.69, sequential 11.21, combinational 7.26, macro 23.68 mW
   kind: flop             14957    11.21
   kind: sram                 6     9.68
   kind: clock tree        1063     7.39
   kind: logic            60401     5.92
   kind: repair buffer     7567     1.07
   kind: clock gate         219     0.30
   kind: hold buffer       3174     0.27
   sram: u_inflight0.u_macro    fakeram_256x128    1.58  0.129  49.4 %
   sram: u_tile_bank0.u_macro   fakeram_256x64     1.64  0.129  52.7 %
   unit: u_datapath.u_project    flop 2.85, logic 2.37, total 5.22
   unit: u_datapath.u_rect       flop 0.22, logic 0.08, total 0.30
   gate: u_datapath.g_data_gate[*].u_gate                               16   49.3 %   49.3 %   49.3 %
   gate: u_tile_bank0.u_clock_gate                                       1   52.7 %   52.7 %   52.7 %
   gate: u_inflight0.u_clock_gate                                        1   49.4 %   49.4 %   49.4 %

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - first layout
     - final layout
   * - power (estimate)
     - 60.59 mW
     - 50.39 mW
     - 49.84 mW
   * - clock tree buffers
     - 8.70 mW, 1,213
     - 7.67 mW, 1,090
     - 7.39 mW, 1,063
   * - hold buffers
     - 0.25 mW, 3,344
     - 0.26 mW, 3,814
     - 0.27 mW, 3,174
   * - setup at SS, hold at FF (sign-off)
     - +22.4 ps, +7.6 ps
     - +24.6 ps, +9.7 ps
     - +32.9 ps, +9.1 ps
   * - worst clock-pin slew at SS (clock report)
     - 47.0 ps
     - 51.4 ps, at a hold margin of 9 ps
     - 43.2 ps
   * - SLVT share, routed
     - 15.2%
     - not measured
     - 11.8%
   * - wire length
     - 435,819 um
     - not measured
     - 437,792 um
   * - static IR drop, ``VDD`` and ``VSS`` (estimate)
     - 0.69%, 0.62% (release 1.0)
     - not run
     - 0.63%, 0.53%

The project's own checks on the final layout passed: the layout check
(57.55% placed over the L, quadrants at 58.0, 56.6 and 47.2% of their rows,
spares in the four regions, chains of 984 and 983 flops and one of 86), the
measurements (11.8% SLVT), the clock report (every pin within 43.2 ps, skew
25.8 ps at SS), the scan shift through all 16 chains and the four-state
reset simulation of the RTL and the routed netlist. The placed and final
netlists are equivalent to the power patch's RTL, and the final netlist
passes the cycle-by-cycle comparison with release 1.1's RTL on all twelve
runs. ``make lp-hold-margin`` on this layout derives 9 ps again (the flow
3.4 ps above sign-off at ``u_tile_bank2.u_macro/wd_in[50]``). The views
check passed (0 failures) and the LEF comparison with release 1.1 found
the same size, pins and supply pins.

The tree's skew over all registers, 25.8 ps at SS, is 0.8 ps over the tree
stage's aim; sign-off's port skew is at most 8.3 ps in ``func``. Equivalence
of release 1.1's RTL with the power patch's netlist was not decided (tools
notes, Equivalence). Memory in use on the machine peaked at 31 GB during
the whole run, with the level's views and own checks running beside it and
the run's largest process at 12.2 GB, so two whole runs do not fit in its
47 GB side by side.

Settings file. With a comment line added to ``flow/ccu_lp.mk``,
``make lp-place`` ran the level's floorplan, scan swap, grid and placement
again, while ``make layout-place grade-place compact-place eco1-layout``
found every stage of releases 1.0 to 1.3 up to date. With the file
restored, the level's placement ran once more and every later stage was up
to date, with the routed DEF still ``f8abb8829c2a0d84``:

.. code-block:: text

   level: flow/ccu_lp.mk: clk 943 ps in constraints/ccu_func.sdc, build folder build/ccu_lp
   layout: floorplan took 1 s
   layout: place took 39 s
   layout: place is up to date
   level: flow/ccu_1150.mk: clk 870 ps in constraints/ccu_1150_func.sdc, build folder build/ccu_1150
   layout: place is up to date
   level: flow/ccu_compact.mk: clk 943 ps in constraints/ccu_func.sdc, build folder build/ccu_compact
   layout: place is up to date
   eco1: the ECO layout is up to date

Released views. The shared scripts that this release changed
(``flow/cts.tcl``, ``flow/settings.tcl``) made ``make handoff eco1-handoff
grade-handoff compact-handoff`` rebuild every stage of releases 1.0, 1.2
and 1.3 from the floorplan on and release 1.1's views, and
``make released-check`` then found all 48 recorded views and routed DEFs
unchanged in this checkout.

Clean checkout. The build half of ``make signoff`` (``make eco-tree``,
``make lp-tree`` and the three side-by-side makes of four threads) ran on a
clean checkout of commit ``45a73b9`` in 28.4 minutes with exit 0. It built
all five levels with their views and own checks, the cycle-by-cycle
comparison of the final netlist among them (12 of 12 runs), and gave the
routed DEFs ``9fc7d255c2a9ab1b``, ``4c2e01807ff6a2df``,
``a217f2e0d821343d``, ``f006e75e00850ba8`` and ``f8abb8829c2a0d84``, so the
low-power layout rebuilds exactly; ``scripts/view_checksums.py --check``
found all 48 released files as recorded there. In the same checkout, with
the locked files beside it, ``make signoff-run-lp SIGNOFF_FLAGS="--release
-j 12"`` then gave SIGNOFF PASS for ``ccu_lp`` under the release bars in 30
minutes, the lock and the record passing (its figures equal the recorded
ones):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 355 s
   PASS  power        4 of 4 items passed, 900 s
   PASS  clocks       16 of 16 items passed, 1786 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ccu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release-bar runs of the other four levels that followed in that
checkout stopped when the machine's disk filled, and were not run again.
The release run of all five levels, made later on a clean checkout of
``01ee9f4``, is recorded in the sign-off record (Release 1.4 run).

.. image:: ccu_lp.png
