Release history
===============

Quetta-CCU is the meshlet cone and depth cull unit of a desktop GPU's task
stage, hardened as one flat ASAP7 macro with six SRAMs on an L-shaped
outline whose notch holds the L1 texture cache. The design is one flat
level, so no flat timing across a hierarchy is needed, and every release is
signed off as a level of its own from the RTL frozen at ``175a3c6``.

Release 1.0
-----------

Release 1.0 is the level ``ccu`` at 943 ps (1.06 GHz at SS) with 16 draw
slots. Its figures come from the whole sign-off run of commit ``1395a3a``
(run record Whole sign-off runs, Closure run), unless a row names another
source. Release 1.0.1 keeps that layout and renews its timing views. Power
and IR drop rest on the SRAMs' typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - result
     - from
   * - core clock at SS, both modes
     - 943 ps
     - +35.6 ps setup slack
     - sign-off slack
   * - hold at FF, both modes
     - 0
     - +7.6 ps
     - sign-off slack
   * - hit throughput
     - 1.0 cluster a cycle
     - 1.0000
     - bench run test=all_hits
   * - sustained throughput
     - 0.8 cluster a cycle
     - 0.9989, at 0.012 misses a cluster
     - bench run test=workload
   * - miss-path throughput
     -
     - 0.730 at 0.092 misses a cluster, against the bank bound 1 / (1 + 4m) =
       0.732
     - bench run test=misses
   * - cells
     - about 50,000 planned, 100,000 locked
     - 73,293 synthesized, 84,916 routed with 1,176 spare cells
     - sign-off size, scripts/measure.py
   * - SLVT share
     - at most 35% of cells
     - 15.2%
     - scripts/measure.py on the routed DEF
   * - utilization over the L
     - 53% at the floorplan
     - 53.03% at the floorplan, 57.42% routed with taps and macros
     - layout check, scripts/measure.py
   * - outline
     - L, notch a quarter of the box, box frozen at 45,118 um2
     - box 184.032 x 245.160 um (45,117 um2), notch 92.016 x 122.580 um
     - layout check, sign-off goals
   * - region density, routed
     -
     - 56.6% northwest, 55.6% southwest, 46.0% southeast
     - scripts/measure.py
   * - clock skew and latency, ``clk`` at SS
     - 25 ps in the tree stage
     - 23.4 ps skew, 244.6 to 268.0 ps
     - scripts/clock_report.py
   * - clock-network slew, every pin, SS, TT, FF, both modes
     - 50 ps, the flow's limit
     - 47.0 ps worst, at SS
     - scripts/clock_report.py
   * - hold buffers
     -
     - 3,344 (6,752 before the chains were ordered by clock leaf)
     - run record Closure of the routed layout
   * - router markers, final check
     - 0
     - 0
     - route and ECO stages
   * - static IR drop
     - 2% per rail
     - 0.69% ``VDD``, 0.62% ``VSS`` (estimate)
     - sign-off ir
   * - power, sustained workload
     -
     - 60.6 mW, 32.0 mW of it in the SRAMs (estimate)
     - sign-off power
   * - scan
     - full scan, 16 chains
     - 15 ``clk`` chains of 983 or 984 flops, one ``pclk`` chain of 86, all
       shifted through
     - scan shift simulation
   * - unknowns after reset
     - none on control outputs
     - none, RTL and routed netlist
     - four-state reset simulation
   * - coverage
     - 90% of lines and branches
     - 99.1% lines, 97.5% branches
     - sign-off coverage
   * - mutants
     - 85% of all, 70% of control
     - 97% and 100% (29 of 30, 20 of 20), seed 2 30 of 30 and 20 of 20 after
       the release, seed 3 29 of 30 and 19 of 20, also after the edge-case
       change
     - sign-off mutants, run record Mutant draws
   * - DRC, LVS, routing
     - clean
     - clean, DRC over 322 of the 367 windows of the L in 30 draws, the other
       45 drawn by none of 45 seeds, LVS traced to cell pins
     - sign-off, run records DRC over every window and Whole sign-off runs

The miss-path figure reaches the bound of the bank organization
(Quetta-CCU specification, Tile cache). Each fill holds the four banks for
four beats, so at m misses a cluster the rate cannot pass 1 / (1 + 4m), and
0.8 is lost above 0.0625 misses a cluster. The sustained workload stays
below that, so its 0.9989 says little about the miss path.

Release 1.1
-----------

Mesh launch reads from bit 56 of each dispatch entry the constant bank that
culled its cluster (Quetta-CCU interface, Dispatch entry). The base layers
of 1.0 are kept. ``make eco1-layout`` connects 32 spare cells of the
released routed database in M1 to M7, and nothing else changes (Quetta-CCU
specification, Release 1.1 change). The RTL, model, testbench and unit test
of 1.1 are one patch, ``eco/ccu_eco1.patch``, which ``make eco-tree``
applies to a copy of the frozen tree, and the frozen tree still builds the
released database. The sign-off level is ``ccu_eco1``, with the same locked
limits, a frozen table that starts from the released routed DEF, and goals
of no cell added, removed, moved or resized.

.. image:: ../runs/ccu_eco1.png
   :alt: nets of release 1.1

The picture shows the nets that the change routed, with the used spare
groups in orange and the SRAMs in grey.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.0 (``ccu``)
     - 1.1 (``ccu_eco1``)
     - from
   * - core clock at SS, both modes
     - 943 ps
     - +35.6 ps
     - +22.4 ps, the released worst path ``disp_ready`` to
       ``u_append.out_main[35]`` with the new load
     - sign-off slack
   * - hold at FF, both modes
     - 0
     - +7.6 ps
     - +7.6 ps, new flops +14.5 ps, new scan links +43.8 ps or more
     - sign-off slack, ECO stage's timing
   * - cells added, removed, moved, resized
     - 0
     -
     - 0, 0, 0, 0
     - sign-off frozen and goals
   * - nets rerouted
     -
     -
     - 50 (47 with changed pins)
     - sign-off goals, ECO stage
   * - unchanged layers and views
     - ports, placement, base layers, clock tree, pins, outline, M8, M9
     -
     - all unchanged, also V7 and V8
     - sign-off frozen
   * - equivalence with the RTL
     - proved
     - placed netlist
     - ECO netlist with the patched RTL, in about a minute
     - ``make eco1-equiv``
   * - scan
     - full scan, chains 0 to 14 within one flop
     - 983 or 984
     - 984, chain 14 983, both new flops shifted through
     - scan shift simulation, layout check
   * - coverage
     - 90% of lines and branches
     - 99.1%, 97.5%
     - 99.1%, 97.5%
     - sign-off coverage
   * - mutants
     - 85% of all, 70% of control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20, seed 2 30 of 30 and 20 of 20, seed 3 29 of 30 and 19
       of 20
     - sign-off mutants, run record Mutant draws
   * - power, sustained workload
     -
     - 60.6 mW (estimate)
     - 60.6 mW (estimate)
     - sign-off power
   * - timing views
     - within 5 ps of sign-off
     - views check passed
     - views check passed, every port 2.0 ps pessimistic but two
     - ``make eco1-views-check``

Figures of 1.1 come from the sign-off run of ``ccu_eco1`` at commit
``c1f1046`` (run record Whole sign-off runs, Release 1.1 level) and from the
ECO stage's record (run record Release 1.1 change on the released layout).

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1 for a core clock of 1.15 GHz,
870 ps at SS, that drops into the same place in the cluster. It is release
1.1's RTL (the frozen tree with the patch) laid out anew through the same
flow scripts, under its own settings file ``flow/ccu_1150.mk``, constraint
files and build folder, on the outline, pins and supply grid of release 1.1
(Quetta-CCU specification, Release 1.2 speed grade). Its sign-off level is
``ccu_1150``, whose frozen table holds the ports, pins, pin order, outline
and M8 to M9 of the release 1.1 layout. Every interface keeps its fraction
of the period, which gives 348 ps for descriptors, 304.5 ps for tiles and
435 ps for dispatch.

.. image:: ../runs/ccu_1150.png
   :alt: routed layout of the speed grade

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.0 (``ccu``, 943 ps)
     - 1.1 (``ccu_eco1``, 943 ps)
     - 1.2 (``ccu_1150``, 870 ps)
     - from
   * - core clock at SS, both modes
     - the level's period
     - +35.6 ps
     - +22.4 ps
     - +21.4 ps
     - sign-off slack
   * - hold at FF, both modes
     - 0
     - +7.6 ps
     - +7.6 ps
     - +7.1 ps
     - sign-off slack
   * - hit throughput
     - 1.0 cluster a cycle
     - 1.0000
     - 1.0000
     - 1.0000
     - bench run test=all_hits
   * - sustained throughput
     - 0.8 cluster a cycle
     - 0.9989
     - 0.9989
     - 0.9989
     - bench run test=workload
   * - cells, locked at 100,000
     -
     - 84,916 routed
     - 84,916 routed
     - 88,961 routed, 77,270 synthesized
     - scripts/measure.py, sign-off size
   * - SLVT share
     - at most 35% of cells
     - 15.2%
     - 15.2%
     - 12.1% placed, 17.4% after the tree, 17.1% routed
     - flow stages, scripts/measure.py
   * - hold buffers
     -
     - 3,344
     - 3,344
     - 2,916
     - routed DEF
   * - utilization over the L, routed
     -
     - 57.42%
     - 57.42%
     - 58.58%
     - scripts/measure.py
   * - clock skew and latency, ``clk`` at SS
     -
     - 23.4 ps, 244.6 to 268.0 ps
     -
     - 23.0 ps, 251.3 to 274.3 ps
     - scripts/clock_report.py
   * - clock-network slew, every pin, SS, TT, FF, both modes
     - 50 ps
     - 47.0 ps
     -
     - 45.8 ps, at SS
     - scripts/clock_report.py
   * - outline, pins, supply straps
     - those of 1.1
     -
     -
     - unchanged, also M8, V8, M9
     - sign-off frozen, ``make grade-lef-check``
   * - static IR drop
     - 2% per rail
     - 0.69% ``VDD``, 0.62% ``VSS`` (estimate)
     -
     - 0.75% ``VDD``, 0.77% ``VSS`` (estimate)
     - sign-off ir
   * - power, sustained workload
     -
     - 60.6 mW (estimate)
     - 60.6 mW (estimate)
     - 64.8 mW, 34.6 mW of it in the SRAMs (estimate)
     - sign-off power
   * - equivalence with the RTL
     - proved
     - placed netlist
     - ECO netlist
     - placed and final netlists, with the patched RTL
     - ``make grade-equiv-placed grade-equiv``
   * - scan
     - full scan, chains 0 to 14 within one flop
     - 983 or 984
     - 984, chain 14 983
     - 984, chain 14 983, 86 on ``pclk``
     - scan shift simulation, layout check
   * - coverage
     - 90% of lines and branches
     - 99.1%, 97.5%
     - 99.1%, 97.5%
     - 99.1%, 97.5%
     - sign-off coverage
   * - mutants
     - 85% of all, 70% of control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - sign-off mutants
   * - timing views
     - within 5 ps of sign-off
     - views check passed
     - views check passed
     - views check passed, every port 2.0 ps pessimistic
     - ``make grade-views-check``

Figures of 1.2 come from the whole sign-off run of ``ccu_1150`` at commit
``81a32ec`` (run record Whole sign-off runs, Release 1.2 level) and from the
grade's record (run record Release 1.2 speed grade). Power and IR drop rest
on the SRAMs' typical-only models, scaled to 3.25 and 2.17 mW for the
faster clock, and are estimates.

Release 1.3
-----------

Release 1.3 is release 1.1's function at 943 ps (1.06 GHz at SS) for a
cluster that leaves the unit 85% of its box, an L of 169.56 x 225.72 um
(38,273 um2, at most 38,350) with the L1 in the notch and every interface
on its edge in release 1.1's order. It is the patched RTL of release 1.1,
synthesized anew in LVT and laid out anew under its own settings file
``flow/ccu_compact.mk`` through the shared flow scripts, as the level
``ccu_compact`` (Quetta-CCU specification, Release 1.3 compact derivative).
The west in-flight SRAM stands flush with the west core edge so that the
pair's channel holds rows, and the west pins below the descriptors keep
release 1.1's place against the notch pins. It does not drop into release
1.1's place. The level above gives it the smaller place and reconnects its
pins and straps (integration notes, Compact derivative).

.. image:: ../runs/ccu_compact.png
   :alt: routed layout of the compact derivative

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.0 (``ccu``)
     - 1.1 (``ccu_eco1``)
     - 1.2 (``ccu_1150``, 870 ps)
     - 1.3 (``ccu_compact``)
     - from
   * - core clock at SS, both modes
     - the level's period
     - +35.6 ps
     - +22.4 ps
     - +21.4 ps
     - +35.7 ps
     - sign-off slack
   * - hold at FF, both modes
     - 0
     - +7.6 ps
     - +7.6 ps
     - +7.1 ps
     - +4.4 ps
     - sign-off slack
   * - box
     - at most 38,350 um2 for 1.3
     - 45,117 um2
     - 45,117 um2
     - 45,117 um2
     - 38,273 um2, 169.56 x 225.72 um
     - sign-off goals
   * - utilization over the L
     - 53% for 1.0, the box's own for 1.3
     - 53.03% at the floorplan
     -
     -
     - 62.82% at the floorplan against 63%, 68.11% routed
     - layout check
   * - density per quadrant, routed
     - under 70%
     - 56.6%, 55.6%, 46.0%
     -
     -
     - 69.5%, 66.3%, 52.4% (69.99%, 67.0%, 53.1% with taps)
     - scripts/measure.py, layout check
   * - hit throughput
     - 1.0 cluster a cycle
     - 1.0000
     - 1.0000
     - 1.0000
     - 1.0000
     - bench run test=all_hits
   * - sustained throughput
     - 0.8 cluster a cycle
     - 0.9989
     - 0.9989
     - 0.9989
     - 0.9989
     - bench run test=workload
   * - cells, locked at 100,000
     -
     - 84,916 routed
     - 84,916 routed
     - 88,961 routed
     - 85,600 routed, 76,573 synthesized
     - scripts/measure.py, sign-off size
   * - SLVT share
     - at most 35% of cells
     - 15.2%
     - 15.2%
     - 17.1%
     - 9.5% placed, 10.5% after the tree, 10.3% routed
     - flow stages, scripts/measure.py
   * - hold buffers
     -
     - 3,344
     - 3,344
     - 2,916
     - 3,062
     - routed DEF
   * - clock skew and latency, ``clk`` at SS
     -
     - 23.4 ps, 244.6 to 268.0 ps
     -
     - 23.0 ps
     - 24.4 ps, 249.1 to 273.5 ps
     - scripts/clock_report.py
   * - clock-network slew, every pin, SS, TT, FF, both modes
     - 50 ps
     - 47.0 ps
     -
     - 45.8 ps
     - 48.3 ps, at SS
     - scripts/clock_report.py
   * - static IR drop
     - 2% per rail
     - 0.69% ``VDD``, 0.62% ``VSS`` (estimate)
     -
     - 0.75%, 0.77% (estimate)
     - 0.81% ``VDD``, 0.80% ``VSS`` (estimate)
     - sign-off ir
   * - power, sustained workload
     -
     - 60.6 mW (estimate)
     - 60.6 mW (estimate)
     - 64.8 mW (estimate)
     - 59.5 mW, 32.0 mW of it in the SRAMs (estimate)
     - sign-off power
   * - interface
     - release 1.1's ports and pin order
     -
     -
     -
     - unchanged, checked against release 1.1
     - sign-off frozen, ``make compact-lef-check``
   * - equivalence with the RTL
     - proved
     - placed netlist
     - ECO netlist
     - placed and final netlists
     - placed and final netlists, with the patched RTL
     - ``make compact-equiv-placed compact-equiv``
   * - scan
     - full scan, chains 0 to 14 within one flop
     - 983 or 984
     - 984, chain 14 983
     - 984, chain 14 983
     - 984, chain 14 983, 86 on ``pclk``
     - scan shift simulation, layout check
   * - coverage
     - 90% of lines and branches
     - 99.1%, 97.5%
     - 99.1%, 97.5%
     - 99.1%, 97.5%
     - 99.1%, 97.5%
     - sign-off coverage
   * - mutants
     - 85% of all, 70% of control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - sign-off mutants

Figures of 1.3 come from the whole sign-off run of ``ccu_compact`` at
commit ``7660596`` (run record Whole sign-off runs, Release 1.3 level),
whose layout the release run of commit ``9df50ac`` rebuilt unchanged
(routed DEF SHA-256 ``f006e75e00850ba8``), and from the derivative's record
(run record Release 1.3 compact derivative). Power and IR drop rest on the
SRAMs' typical-only models and are estimates.

Release 1.4
-----------

Release 1.4 is release 1.1's function at 943 ps (1.06 GHz at SS) for a die
that leaves each unit 54.5 mW on the sustained workload, 10% below release
1.1's 60.6 mW, and it drops into release 1.1's place with the same outline,
pins, pin order and supply grid. It is release 1.1's RTL with a power patch,
``eco/ccu_lp.patch``, applied after release 1.1's to a copy of the frozen
tree, synthesized in LVT and laid out anew under its own settings file
``flow/ccu_lp.mk`` as the level ``ccu_lp`` (Quetta-CCU specification,
Release 1.4 low-power version). The patch puts a strong clock gate in front
of each SRAM's clock pin, open only in a cycle with an access and held open
in scan shift, and closes the data registers of datapath stages 17 to 32 for
a cluster that failed the cone test. Every port shows in every cycle what
release 1.1 shows, which ``make lp-lockstep`` checks on the RTL and ``make
lp-lockstep-netlist`` on the final netlist.

.. image:: ../runs/ccu_lp.png
   :alt: routed layout of the low-power version

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.0 (``ccu``)
     - 1.1 (``ccu_eco1``)
     - 1.2 (``ccu_1150``, 870 ps)
     - 1.3 (``ccu_compact``)
     - 1.4 (``ccu_lp``)
     - from
   * - power, sustained workload
     - at most 54.5 mW for 1.4
     - 60.6 mW
     - 60.6 mW
     - 64.8 mW
     - 59.5 mW
     - 49.8 mW
     - sign-off power (estimate)
   * - core clock at SS, both modes
     - the level's period
     - +35.6 ps
     - +22.4 ps
     - +21.4 ps
     - +35.7 ps
     - +32.9 ps
     - sign-off slack
   * - hold at FF, both modes
     - 0
     - +7.6 ps
     - +7.6 ps
     - +7.1 ps
     - +4.4 ps
     - +9.1 ps
     - sign-off slack
   * - hit throughput
     - 1.0 cluster a cycle
     - 1.0000
     - 1.0000
     - 1.0000
     - 1.0000
     - 1.0000
     - bench run test=all_hits
   * - sustained throughput
     - 0.8 cluster a cycle
     - 0.9989
     - 0.9989
     - 0.9989
     - 0.9989
     - 0.9989
     - bench run test=workload
   * - every output in every cycle
     - release 1.1's
     -
     -
     -
     -
     - equal on all 12 runs, RTL and final netlist
     - ``make lp-lockstep lp-lockstep-netlist``
   * - outline, pins, supply straps
     - those of 1.1
     -
     -
     - unchanged
     -
     - unchanged, also M8, V8, M9
     - sign-off frozen, ``make lp-lef-check``
   * - cells, locked at 100,000
     -
     - 84,916 routed
     - 84,916 routed
     - 88,961 routed
     - 85,600 routed
     - 87,381 routed, 76,640 synthesized
     - scripts/measure.py, sign-off size
   * - SLVT share
     - at most 35% of cells
     - 15.2%
     - 15.2%
     - 17.1%
     - 10.3%
     - 8.3% placed, 12.1% after the tree, 11.8% routed
     - flow stages, scripts/measure.py
   * - hold buffers
     -
     - 3,344
     - 3,344
     - 2,916
     - 3,062
     - 3,174
     - routed DEF
   * - clock skew and latency, ``clk`` at SS
     -
     - 23.4 ps, 244.6 to 268.0 ps
     -
     - 23.0 ps
     - 24.4 ps
     - 25.8 ps, 244.7 to 270.5 ps, SRAMs -4.7 to +9.4 ps from the registers'
       mean
     - scripts/clock_report.py
   * - clock-network slew, every pin, SS, TT, FF, both modes
     - 50 ps
     - 47.0 ps
     -
     - 45.8 ps
     - 48.3 ps
     - 43.2 ps, at SS
     - scripts/clock_report.py
   * - static IR drop
     - 2% per rail
     - 0.69% ``VDD``, 0.62% ``VSS``
     -
     - 0.75%, 0.77%
     - 0.81%, 0.80%
     - 0.63% ``VDD``, 0.53% ``VSS``
     - sign-off ir (estimate)
   * - equivalence with the RTL
     - proved
     - placed netlist
     - ECO netlist
     - placed and final netlists
     - placed and final netlists
     - placed and final netlists, with the power patch's RTL
     - ``make lp-equiv-placed lp-equiv``
   * - scan
     - full scan, chains 0 to 14 within one flop
     - 983 or 984
     - 984, chain 14 983
     - 984, chain 14 983
     - 984, chain 14 983
     - 984, chain 14 983, 86 on ``pclk``
     - scan shift simulation, layout check
   * - coverage
     - 90% of lines and branches
     - 99.1%, 97.5%
     - 99.1%, 97.5%
     - 99.1%, 97.5%
     - 99.1%, 97.5%
     - 98.8%, 97.2%
     - sign-off coverage
   * - mutants
     - 85% of all, 70% of control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20, seed 2 30 of 30 and 20 of 20, seed 3 29 of 30 and 19
       of 20
     - sign-off mutants

The table below shows where the power went, from sign-off's per-instance
table (run record Release 1.4 low-power version).

.. list-table::
   :header-rows: 1

   * - part
     - 1.1
     - 1.4
   * - SRAM estimates of 3 and 2 mW, per instance
     - 14.00 mW
     - 14.00 mW
   * - SRAMs from Liberty, almost all clock-pin energy
     - 17.96 mW
     - 9.68 mW, enables open 52.7% (tile banks) and 49.4% (in-flight) of cycles
   * - flops
     - 11.92 mW
     - 11.21 mW
   * - clock tree buffers and clock gates
     - 9.11 mW
     - 7.69 mW
   * - other logic, repair and hold buffers
     - 7.59 mW
     - 7.26 mW
   * - total
     - 60.59 mW
     - 49.84 mW

The SRAM saving is the kit's SRAM models' clock-pin energy, which they
charge on every edge that reaches them. A compiled SRAM's own model would
give a different figure. Figures of 1.4 come from the whole sign-off run of
``ccu_lp`` at commit ``89a0827`` (run record Whole sign-off runs, Release
1.4 level, routed DEF SHA-256 ``f8abb8829c2a0d84``), those of 1.1's
breakdown from sign-off's power check alone on the release 1.1 layout, and
the rest from the level's record (run record Release 1.4 low-power
version). Power and IR drop rest on the SRAMs' typical-only models and are
estimates.

Release 1.4.1
-------------

Release 1.4.1 completes the hand-off of all five levels for the test mode
and changes no layout, RTL or constraint file that the flow or sign-off
reads, so every routed DEF and every functional view keeps its release sum
(Quetta-CCU specification, Release 1.4.1 test mode at the hand-off).

Each level's views gain ``ccu_shift_ss.lib`` and ``ccu_shift_ff.lib``, timing
models of the shift mode with the functional models' cell name, built and
calibrated from the shift constraints in every session. The reset pins are
calibrated in them, since in test they reach every reset register through
the reset selects. The shift hand-off SDCs carry the lines that keep a level
above from derating the model again, and keep the reset exceptions ending
at the synchronizers' first stage. Each level's views check reads the shift
models back against its sign-off's shift mode within 5 ps, and passed on
every level with every port at the block's slack less 2 ps, or at a worse
path of the port that sign-off's report by endpoint does not show.

``make scan-enable`` times ``scan_en``, which sign-off holds constant in both
modes, on every routed layout. No figure is negative, and the window in
which ``scan_en`` must not change spans 383.0 to 424.9 ps before a ``clk``
edge and 181.7 to 209.5 ps before a ``pclk`` edge on the five levels
(integration notes, Test mode, and the run record Test mode at the
hand-off). The README became a summary, and the per-release sections moved
here.

Release 1.5
-----------

Release 1.5 mends two faults against the interface. A frame start tested
the lock and chose its bank when it left the two-entry intake buffer, so
behind a stalled datapath it took a commit written after its handshake, and
a commit written while a committed frame start waited there was lost. The
reference model reset ``PYRAMID``'s size fields to 1, where the RTL resets
the register to 0 and keeps every cluster that reaches the depth test until
the first ``PYRAMID`` write. The mend is a patch of its own,
``eco/ccu_bank.patch``, applied after release 1.1's to a copy of the frozen
tree (``make bank-tree``), and the power patch follows it on the low-power
version (Quetta-CCU specification, Release 1.5 bank choice at the
handshake). ``ccu_1150``, ``ccu_compact`` and ``ccu_lp`` are laid out anew
from it under their own settings, which are unchanged. ``ccu_eco1`` takes
it as a second metal-only change on release 1.1's routed database, with 32
spare cells and no cell added, removed, moved or resized (run record Bank
choice in metal on release 1.1's layout). ``ccu`` is the frozen design from
which both metal changes start, so it keeps release 1.0's layout and rule,
which the integration notes list under Known limitations.

.. image:: ../runs/ccu_eco1_bank.png
   :alt: nets of the release 1.5 change of ccu_eco1

The picture shows the nets that the change of ``ccu_eco1`` routed against
release 1.1's layout, with the used spare groups in orange and the SRAMs in
grey (``make eco1-bank-picture``).

The four levels keep their settings, outline, pins and supply straps, so
their abstracts equal those of release 1.4.1. Their figures on the new
layouts, against release 1.4.1's (sign-off, with the run named in the
README's target table):

.. list-table::
   :header-rows: 1

   * - figure
     - ``ccu_eco1``
     - ``ccu_1150`` (870 ps)
     - ``ccu_compact``
     - ``ccu_lp``
   * - setup at SS, both modes
     - +20.7 ps (+22.4)
     - +21.0 ps (+21.4)
     - +29.1 ps (+35.7)
     - +33.4 ps (+32.9)
   * - hold at FF, both modes
     - +7.6 ps (+7.6)
     - +7.0 ps (+7.1)
     - +8.0 ps (+4.4)
     - +8.8 ps (+9.1)
   * - power, sustained workload (estimate)
     - 60.6 mW (60.6)
     - 65.3 mW (64.8)
     - 59.3 mW (59.5)
     - 50.4 mW (49.8, goal 54.5)
   * - cells, synthesized and routed
     - 73,163 and 84,916 (73,860 and 84,916)
     - 78,457 and 90,841 (77,270 and 88,961)
     - 75,329 and 85,319 (76,573 and 85,600)
     - 76,237 and 89,417 (76,640 and 87,381)
   * - routed DEF, SHA-256
     - ``aadc644904075e45``
     - ``11025fa29331727e``
     - ``2a062f6bedbc58fc``
     - ``cd9e4495524d2632``

The routed cell count of ``ccu_eco1`` does not move, since its change
connects spare cells, and its synthesized count is that of the RTL with
both patches, which sign-off's equivalence compares with its netlist.

Throughput is release 1.4.1's on every level (1.0000, 0.9989 and 0.7295 or
0.730 clusters a cycle), since the change moves no beat at any port.

Closed work by release
----------------------

The work closed in each release is listed below.

Release 1.0
   The specification (doc/), the reference model and rounding check, the
   protocol models, the RTL at 16 draw slots (frozen at ``175a3c6``), the
   testbench with 12 runs, constraints for both modes, synthesis, the L
   floorplan, power grid, scan with chains ordered by clock leaf, placement
   with spare cells, clock tree, routing with no router marker, fill, GDS,
   the hand-off views and the whole sign-off. ``make views-check`` reads the
   views back against sign-off, and every timed port is 2 ps pessimistic at
   SS and FF, but two whose worst path sign-off's report by endpoint does
   not show (run record Hand-off views read back).

Release 1.1
   The patch with its directed bank-swap run and unit test (both seen to
   fail on the frozen RTL), the ECO stage, its equivalence (seen to fail on
   a copy whose pin reads the flop's complement), the scan shift and layout
   checks that take the used spare flops (seen to fail without them), the
   reset simulation, clock report and measurements on the ECO layout, the
   1.1 views and their check, the whole sign-off of ``ccu_eco1``, and the
   release 1.1 run of both levels from a clean checkout.

Release 1.2
   The grade's settings file, constraints, design file and sign-off
   configuration, and the shared stages that take each level's constraint
   files and settings. The 1.0 and 1.1 views and routed DEFs, rebuilt with
   those stages, equal the sums recorded from a build of ``d7227cb``. The
   SLVT limit at the placement and tree stages, the trial, the grade's
   layout with its hold repair in the ECO stage, its equivalence (placed and
   final netlists), views, views check and own checks, the LEF comparison
   with 1.1 (seen to fail on four edited copies), and the whole sign-off of
   ``ccu_1150``.

Release 1.3
   The scan reorder's fault on a clock inverter in a scan link, fixed in the
   reorder, with the 840 ps grade build passing the tree stage
   (``make grade-840-cts``, run record Scan reorder on a clock inverter).
   The release 1.2 views and routed DEF added to the released record. The
   derivative's settings file with its box, utilization target, placement
   density, in-flight arrangement and pin anchor, shown to rerun only the
   derivative's stages when edited, its design file and sign-off
   configuration. The trial with its congestion map, the layout with its
   ECO stage, equivalence of the placed and final netlists, views, own
   checks (layout check, measurements, clock report, reset and scan
   simulations), the LEF comparison with 1.1 (seen to fail on ten edited
   copies), review rows H1 to H6, and the whole sign-off of
   ``ccu_compact``.

Release 1.4
   The release 1.3 views and routed DEF added to the released record, and
   release 1.1's power breakdown from sign-off's power check alone. The
   power patch with its assertion in each gated SRAM wrapper, its unit test
   of the gated SRAMs (seen to fail on copies whose gate misses fill writes,
   in-flight reads or the test enable) and the patched tree's cache unit
   tests. The cycle-by-cycle comparison with release 1.1 (seen to fail on a
   copy with ``disp_valid`` a cycle late), passing on the RTL and the final
   netlist, and on the RTL its count of each data gate's edges against the
   gate's enable (seen to fail on a copy whose gates stay open for culled
   clusters). The layout with the SRAM gates alone, which measured each
   lever on a layout of its own (8.80 and 1.95 mW). The level's settings
   file, make rules, design file and sign-off configuration, and the tree
   stage's handling of gated SRAM clocks. The trial, the layout with its
   ECO stage and a hold margin of 9 ps derived on it, equivalence of the
   placed and final netlists, views, views check and the LEF comparison
   with 1.1, own checks (layout check, measurements, clock report, reset
   and scan simulations), review rows I1 to I5, the whole sign-off of
   ``ccu_lp`` at 49.84 mW, and the release 1.4 run of all five levels from
   a clean checkout with the lock beside it.

Release 1.5
   The patch that chooses the bank at the frame start's handshake and
   resets ``PYRAMID`` to 0 in the model, with its bench case, intake unit
   test and model check, each seen to fail on release 1.1's tree (``make
   bank-selftest``). The interface and integration notes on ports,
   registers, resets and the bank rule. The second metal change of
   ``ccu_eco1`` on release 1.1's layout, its equivalence (seen to fail on
   two edited copies), own checks, views and ``scan_en`` timing. The
   layouts of ``ccu_1150``, ``ccu_compact`` and ``ccu_lp`` on the patched
   tree, their equivalence,
   views, own checks and ``scan_en`` timing, the cycle-by-cycle comparison of
   the low-power version's RTL and final netlist, the released record of the
   new views and DEFs, and the whole sign-offs named in the README.

Release runs
------------

A release run is ``make signoff`` under the release bars on a clean
checkout. Each one rebuilt everything from the checkout to the routed DEF
that the closure run of ``1395a3a`` signed off, and compared its figures
with runs/signoff.csv, which that run wrote. Sign-off does not record in a
release run. The table gives each run's command, verdicts, check counts,
DEF sums and times, and names each release by the full hash of the commit
that records its run.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - release run
     - checks passed afterwards
   * - 1.0
     - ``ba0e7be79466689aa4efffe3589ef9929191b6e6``
     - ``make signoff SIGNOFF_FLAGS="--release -j 12"`` on a clean checkout of ``d99328d4dd73205a9b20c2d32410df1583803bc0`` gave SIGNOFF PASS, 29 checks passed with lock, goals and record among them, routed DEF SHA-256 9fc7d255c2a9ab1b, in 38 minutes with the rebuild
     - ``make ci`` on another fresh clone, in about 5 minutes
   * - 1.0.1
     - ``da15dfee8d7f0682c7f1ee3f0799fc9f9c4a108c``
     - ``make signoff SIGNOFF_FLAGS="--release"`` on a clean checkout of ``b294e191258dfa05c0c38706697879cc6e4944a6`` gave SIGNOFF PASS, 29 checks passed, routed DEF SHA-256 9fc7d255c2a9ab1b, in 52 minutes with the rebuild
     - ``make views-check``
   * - 1.1
     - ``d7227cb8ee7178c4e5372ff6b115f293d8569726``
     - ``make signoff SIGNOFF_FLAGS="--release"`` on a clean checkout of ``ca28d24aa12dfea0a4b4f0ee90a152d17f7652ab`` gave SIGNOFF PASS for ``ccu`` (29 checks, routed DEF SHA-256 9fc7d255c2a9ab1b unchanged) and ``ccu_eco1`` (30 checks, record included), with the project's checks on both layouts passed, in 85 minutes with the rebuild
     - ``make views-check``, ``make eco1-views-check``
   * - 1.2
     - ``83e23fbc8898007ae0d3914d5edc7cff0e571dff``
     - ``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean checkout of ``24d970364d892a7e8ae47998f359b7888c05d2bb`` gave SIGNOFF PASS for ``ccu`` (28 checks, routed DEF SHA-256 9fc7d255c2a9ab1b), ``ccu_eco1`` (29 checks, ECO DEF 4c2e01807ff6a2df) and ``ccu_1150`` (29 checks, routed DEF a217f2e0d821343d), with the project's checks on all three layouts passed, in 153 minutes with the rebuild
     - ``make released-check views-check eco1-views-check grade-views-check grade-lef-check``, the 1.0 and 1.1 views and DEFs equal to all 24 recorded sums
   * - 1.3
     - ``892146d0bda1d3531a5c38394ee056e1f08c72d0``
     - ``make signoff SIGNOFF_FLAGS="--release -j 12"`` on a clean checkout of ``9df50ace57ddb345966e722015d86d2af718c0d3`` with the lock beside it gave SIGNOFF PASS for ``ccu`` (29 checks, routed DEF SHA-256 9fc7d255c2a9ab1b), ``ccu_eco1`` (30 checks, ECO DEF 4c2e01807ff6a2df), ``ccu_1150`` (30 checks, routed DEF a217f2e0d821343d) and ``ccu_compact`` (30 checks, routed DEF f006e75e00850ba8), lock included, with the project's checks on all four layouts passed, in 197 minutes with the rebuild
     - ``make released-check views-check eco1-views-check grade-views-check compact-views-check grade-lef-check compact-lef-check compact-lef-selftest``, the 1.0, 1.1 and 1.2 views and DEFs equal to all 36 recorded sums
   * - 1.4
     - ``a280568ccab4d77a0dfb717520eb80231aef6e73``
     - ``make signoff SIGNOFF_FLAGS="--release -j 12"`` on a clean checkout of ``01ee9f431f0845a374744607e1fb3afa535093bc`` with the lock beside it gave SIGNOFF PASS for ``ccu`` (29 checks, routed DEF SHA-256 9fc7d255c2a9ab1b), ``ccu_eco1`` (30 checks, ECO DEF 4c2e01807ff6a2df), ``ccu_1150`` (30 checks, routed DEF a217f2e0d821343d), ``ccu_compact`` (30 checks, routed DEF f006e75e00850ba8) and ``ccu_lp`` (30 checks, routed DEF f8abb8829c2a0d84, 49.84 mW), lock included, with the project's checks on all five layouts passed, in 240 minutes with the rebuild
     - ``make released-check views-check eco1-views-check grade-views-check compact-views-check lp-views-check grade-lef-check compact-lef-check compact-lef-selftest lp-lef-check``, the 1.0 to 1.3 views and DEFs equal to all 48 recorded sums
   * - 1.4.1
     - the commit that adds its row to ``7313fad2921ece6e0977d94a8233b7dae10c2957``
     - ``make signoff SIGNOFF_FLAGS="--release -j 12"`` on a clean checkout of ``7313fad2921ece6e0977d94a8233b7dae10c2957`` with the lock beside it gave SIGNOFF PASS for ``ccu`` (29 checks), ``ccu_eco1``, ``ccu_1150``, ``ccu_compact`` and ``ccu_lp`` (30 checks each, 49.84 mW), lock included, routed DEFs ``9fc7d255c2a9ab1b``, ``4c2e01807ff6a2df``, ``a217f2e0d821343d``, ``f006e75e00850ba8`` and ``f8abb8829c2a0d84`` unchanged, with the project's checks and ``scan_en`` timing on all five layouts passed, in 262 minutes with the rebuild, at a peak of 30.8 GB in use
     - ``make views-check eco1-views-check grade-views-check compact-views-check lp-views-check`` (both modes each) as each sign-off ended, then ``make released-check grade-lef-check compact-lef-check compact-lef-selftest lp-lef-check views-check-selftest lp-views-check-selftest``, all 70 recorded sums equal

The commit of release 1.0 adds to the commit of its release run only the
Releases table, run records and one paragraph of the specification, and
that of release 1.0.1 only the table and run records. The 1.1 run rebuilt
both levels and compared each with its own rows of runs/signoff.csv, and
the commit of release 1.1 adds to the commit of its release run its row,
run records, documentation and a comment in the ECO level's configuration.
The 1.2 run rebuilt all three levels from the checkout and compared each
with its own rows of runs/signoff.csv. The lock check is not applicable in
a clone that has no locked files beside it, and it passes in the working
checkout. The commit of release 1.2 adds its row, run records and
documentation. The 1.3 run was made in a clean clone with the locked files
beside it, so its lock check passed on every level, and it rebuilt all four
levels and compared each with its own rows of runs/signoff.csv. The commit
of release 1.3 adds its row, run records and documentation. The 1.4 run was
made the same way with all five levels, and the commit of release 1.4 adds
its row, run records and documentation (run record Whole sign-off runs,
Release 1.4 run). The 1.4.1 run was made the same way, and the commit of
release 1.4.1 adds its row, run records and documentation (Release 1.4.1
run). Release 1.5 has no row. Its run, on a clean checkout of ``494b808``,
rebuilt all five levels to the 71 recorded sums of views and DEFs and gave
SIGNOFF PASS on ``ccu`` and ``ccu_eco1``, and was stopped during the
sign-off of ``ccu_1150`` (run record Whole sign-off runs, Release 1.5
run). What stays open is listed in the README, section Status.

Each release delivers the following.

.. list-table::
   :header-rows: 1

   * - release
     - contents
   * - 1.0
     - GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC (rebuilt by
       ``make handoff``), the RTL at 16 draw slots with its reference
       model, the testbench, constraints, flow scripts, documents and run
       records.
   * - 1.0.1
     - The same layout (routed DEF SHA-256 9fc7d255c2a9ab1b) with new timing
       views. Each port's Liberty arcs are moved to the block's own slack
       less 2 ps, the output arcs' load dependence is derated, one
       stand-alone SDC for each mode and corner carries the mean clock
       arrivals, and the LEF's clocks are USE CLOCK. The views' extraction
       and port timing now run as sign-off's.
   * - 1.1
     - Bit 56 of the dispatch entry carries the constant bank, made on the
       1.0 layout with 32 spare cells in metal (M1 to M7) alone. The patch
       to the frozen tree with its tests, the ECO stage and its own checks,
       and the views of 1.1 (``make eco1-handoff``).
   * - 1.2
     - The 1.15 GHz speed grade ``ccu_1150``, release 1.1's RTL laid out
       anew at 870 ps on the same outline, pins and supply grid, with its
       settings file, constraints, sign-off level, views and their check,
       and the LEF comparison with 1.1. The shared stages that take each
       level's constraint files and settings.
   * - 1.3
     - The compact derivative ``ccu_compact``, release 1.1's RTL laid out
       anew at 943 ps on 85% of the box, with its settings file, sign-off
       level, views and their check, and the LEF comparison for a
       derivative. The scan reorder's fix for clock inverters in scan
       links. Levels built side by side in ``make signoff`` and CI parts
       three at a time.
   * - 1.4
     - The low-power version ``ccu_lp``, release 1.1's RTL with the power
       patch (SRAM clock gates, late data gates), laid out anew at 943 ps on
       release 1.1's outline, pins and grid at 49.84 mW, with its settings
       file, sign-off level, views and their check, the LEF comparison with
       1.1, and the cycle-by-cycle comparison with release 1.1. The tree
       stage's handling of gated SRAM clocks.
   * - 1.4.1
     - Timing models of the shift mode at SS and FF for all five levels,
       shift SDCs that keep the reset exceptions' end and carry the model's
       derate lines, the ``scan_en`` figures and windows of every level in
       the integration notes, and the README as a summary with this
       release history.
