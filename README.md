# Quetta-CCU

Quetta-CCU is the meshlet cone and depth cull unit of a desktop GPU's task
stage. It takes 256-bit cluster descriptors, drops clusters whose normal cone
faces away from the camera or whose bounding sphere lies behind last frame's
depth pyramid, and appends the survivors, in arrival order, to per-draw
dispatch lists. It is hardened as one flat ASAP7 macro with six SRAMs, on an
L-shaped outline whose notch holds the L1 texture cache, at 943 ps (1.06 GHz)
at SS.

![routed layout](runs/ccu_routed.png)

The routed design gives **SIGNOFF PASS** in the whole sign-off run of commit
`1395a3a`, which recorded the figures below (runs/signoff.rst, Closure run).
The RTL is frozen at `175a3c6`. Release 1.1 adds the constant bank in bit 56
of the dispatch entry as a metal-only change on that layout, signed off as
its own level `ccu_eco1` (SIGNOFF PASS in the run of commit `c1f1046` and
in the release 1.1 run of both levels, see Release 1.1). Release 1.2 is a
speed grade of release 1.1 at 870 ps (1.15 GHz), laid out anew on the same
outline and pins and signed off as the level `ccu_1150` (SIGNOFF PASS in the
run of commit `81a32ec` and in the release 1.2 run of all three levels, see
Release 1.2). Release 1.3 is release 1.1's function at 943 ps on 85% of
the box, laid out anew as the level `ccu_compact` (SIGNOFF PASS in the run
of commit `7660596` and in the release 1.3 run of all four levels, see
Release 1.3). Release 1.4 is release 1.1's function at 943 ps with its
power on the sustained workload cut from 60.6 to 49.8 mW, laid out anew on
release 1.1's outline, pins and grid as the level `ccu_lp` (SIGNOFF PASS in
the run of commit `89a0827` and in the release 1.4 run of all five levels,
see Release 1.4). Releases 1.0, 1.0.1, 1.1, 1.2, 1.3 and 1.4 are described
under Releases.

## Targets and results

Figures come from the whole sign-off run of commit `1395a3a` at 16 draw
slots, unless a row names another source. Power and IR drop rest on the
SRAMs' typical-only models and are estimates.

| target | specification | result | from |
|---|---|---|---|
| core clock at SS, both modes | 943 ps | +35.6 ps setup slack | sign-off slack |
| hold at FF, both modes | 0 | +7.6 ps | sign-off slack |
| hit throughput | 1.0 cluster a cycle | 1.0000 | bench run test=all_hits |
| sustained throughput | 0.8 cluster a cycle | 0.9989, at 0.012 misses a cluster | bench run test=workload |
| miss-path throughput | | 0.730 at 0.092 misses a cluster, against the bank bound 1 / (1 + 4m) = 0.732 | bench run test=misses |
| cells | about 50,000 planned, 100,000 locked | 73,293 synthesized, 84,916 routed with 1,176 spare cells | sign-off size, scripts/measure.py |
| SLVT share | at most 35% of cells | 15.2% | scripts/measure.py on the routed DEF |
| utilization over the L | 53% at the floorplan | 53.03% at the floorplan, 57.42% routed with taps and macros | layout check, scripts/measure.py |
| outline | L, notch a quarter of the box, box frozen at 45,118 um2 | box 184.032 x 245.160 um (45,117 um2), notch 92.016 x 122.580 um | layout check, sign-off goals |
| region density, routed | | 56.6% northwest, 55.6% southwest, 46.0% southeast | scripts/measure.py |
| clock skew and latency, `clk` at SS | 25 ps in the tree stage | 23.4 ps skew, 244.6 to 268.0 ps | scripts/clock_report.py |
| clock-network slew, every pin, SS, TT, FF, both modes | 50 ps, the flow's limit | 47.0 ps worst, at SS | scripts/clock_report.py |
| hold buffers | | 3,344 (6,752 before the chains were ordered by clock leaf) | runs/closure.rst |
| router markers, final check | 0 | 0 | route and ECO stages |
| static IR drop | 2% per rail | 0.69% `VDD`, 0.62% `VSS` (estimate) | sign-off ir |
| power, sustained workload | | 60.6 mW, 32.0 mW of it in the SRAMs (estimate) | sign-off power |
| scan | full scan, 16 chains | 15 `clk` chains of 983 or 984 flops, one `pclk` chain of 86, all shifted through | scan shift simulation |
| unknowns after reset | none on control outputs | none, RTL and routed netlist | four-state reset simulation |
| coverage | 90% of lines and branches | 99.1% lines, 97.5% branches | sign-off coverage |
| mutants | 85% of all, 70% of control | 97% and 100% (29 of 30, 20 of 20); seed 2: 30 of 30 and 20 of 20 after the release; seed 3: 29 of 30 and 19 of 20, also after the edge-case change | sign-off mutants, runs/mutants.rst |
| DRC, LVS, routing | clean | clean; DRC over 322 of the 367 windows of the L in 30 draws, the other 45 drawn by none of 45 seeds; LVS traced to cell pins | sign-off, runs/drc.rst, runs/signoff.rst |

The design is one flat level, so no flat timing across a hierarchy is
needed. The miss-path figure reaches the bound of the bank organization
(Quetta-CCU specification, Tile cache): each fill holds the four banks for
four beats, so at m misses a cluster the rate cannot pass 1 / (1 + 4m), and
0.8 is lost above 0.0625 misses a cluster. The sustained workload stays below
that and its 0.9989 says little about the miss path.

## Release 1.1

Mesh launch reads from bit 56 of each dispatch entry the constant bank that
culled its cluster (Quetta-CCU interface, Dispatch entry). The base layers
of 1.0 are kept: `make eco1-layout` connects 32 spare cells of the released
routed database in M1 to M7, and nothing else changes (Quetta-CCU
specification, Release 1.1 change). The RTL, model, testbench and unit test
of 1.1 are one patch, `eco/ccu_eco1.patch`, that `make eco-tree` applies to a
copy of the frozen tree; the frozen tree still builds the released
database. Its sign-off level is `ccu_eco1` with the same locked limits, a
frozen table that starts from the released routed DEF, and goals of no cell
added, removed, moved or resized.

![nets of release 1.1](runs/ccu_eco1.png)

The picture shows the nets that the change routed, with the used spare
groups in orange and the SRAMs in grey.

| target | specification | 1.0 (`ccu`) | 1.1 (`ccu_eco1`) | from |
|---|---|---|---|---|
| core clock at SS, both modes | 943 ps | +35.6 ps | +22.4 ps, the released worst path `disp_ready` to `u_append.out_main[35]` with the new load | sign-off slack |
| hold at FF, both modes | 0 | +7.6 ps | +7.6 ps; new flops +14.5 ps, new scan links +43.8 ps or more | sign-off slack, ECO stage's timing |
| cells added, removed, moved, resized | 0 | | 0, 0, 0, 0 | sign-off frozen and goals |
| nets rerouted | | | 50 (47 with changed pins) | sign-off goals, ECO stage |
| unchanged layers and views | ports, placement, base layers, clock tree, pins, outline, M8, M9 | | all unchanged, also V7 and V8 | sign-off frozen |
| equivalence with the RTL | proved | placed netlist | ECO netlist with the patched RTL, in about a minute | `make eco1-equiv` |
| scan | full scan, chains 0 to 14 within one flop | 983 or 984 | 984, chain 14 983; both new flops shifted through | scan shift simulation, layout check |
| coverage | 90% of lines and branches | 99.1%, 97.5% | 99.1%, 97.5% | sign-off coverage |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20; seed 2 30 and 20 of 20; seed 3 29 of 30 and 19 of 20 | sign-off mutants, runs/mutants.rst |
| power, sustained workload | | 60.6 mW (estimate) | 60.6 mW (estimate) | sign-off power |
| timing views | within 5 ps of sign-off | views check passed | views check passed, every port 2.0 ps pessimistic but two | `make eco1-views-check` |

Figures of 1.1 come from the sign-off run of `ccu_eco1` at commit `c1f1046`
(runs/signoff.rst, Release 1.1 level) and the ECO stage's record
(runs/eco1.rst).

## Release 1.2

Release 1.2 is a speed grade of release 1.1 for a core clock of 1.15 GHz,
870 ps at SS, that drops into the same place in the cluster. It is release
1.1's RTL (the frozen tree with the patch) laid out anew through the same
flow scripts, under its own settings file `flow/ccu_1150.mk`, constraint
files and build folder, on the outline, pins and supply grid of release 1.1
(Quetta-CCU specification, Release 1.2 speed grade). Its sign-off level is
`ccu_1150`, whose frozen table holds the ports, pins, pin order, outline
and M8 to M9 of the release 1.1 layout. Every interface keeps its fraction
of the period: 348 ps for descriptors, 304.5 ps for tiles and 435 ps for
dispatch.

![routed layout of the speed grade](runs/ccu_1150.png)

| target | specification | 1.0 (`ccu`, 943 ps) | 1.1 (`ccu_eco1`, 943 ps) | 1.2 (`ccu_1150`, 870 ps) | from |
|---|---|---|---|---|---|
| core clock at SS, both modes | the level's period | +35.6 ps | +22.4 ps | +21.4 ps | sign-off slack |
| hold at FF, both modes | 0 | +7.6 ps | +7.6 ps | +7.1 ps | sign-off slack |
| hit throughput | 1.0 cluster a cycle | 1.0000 | 1.0000 | 1.0000 | bench run test=all_hits |
| sustained throughput | 0.8 cluster a cycle | 0.9989 | 0.9989 | 0.9989 | bench run test=workload |
| cells, locked at 100,000 | | 84,916 routed | 84,916 routed | 88,961 routed, 77,270 synthesized | scripts/measure.py, sign-off size |
| SLVT share | at most 35% of cells | 15.2% | 15.2% | 12.1% placed, 17.4% after the tree, 17.1% routed | flow stages, scripts/measure.py |
| hold buffers | | 3,344 | 3,344 | 2,916 | routed DEF |
| utilization over the L, routed | | 57.42% | 57.42% | 58.58% | scripts/measure.py |
| clock skew and latency, `clk` at SS | | 23.4 ps, 244.6 to 268.0 ps | | 23.0 ps, 251.3 to 274.3 ps | scripts/clock_report.py |
| clock-network slew, every pin, SS, TT, FF, both modes | 50 ps | 47.0 ps | | 45.8 ps, at SS | scripts/clock_report.py |
| outline, pins, supply straps | those of 1.1 | | | unchanged, also M8, V8, M9 | sign-off frozen, `make grade-lef-check` |
| static IR drop | 2% per rail | 0.69% `VDD`, 0.62% `VSS` (estimate) | | 0.75% `VDD`, 0.77% `VSS` (estimate) | sign-off ir |
| power, sustained workload | | 60.6 mW (estimate) | 60.6 mW (estimate) | 64.8 mW, 34.6 mW of it in the SRAMs (estimate) | sign-off power |
| equivalence with the RTL | proved | placed netlist | ECO netlist | placed and final netlists, with the patched RTL | `make grade-equiv-placed grade-equiv` |
| scan | full scan, chains 0 to 14 within one flop | 983 or 984 | 984, chain 14 983 | 984, chain 14 983; 86 on `pclk` | scan shift simulation, layout check |
| coverage | 90% of lines and branches | 99.1%, 97.5% | 99.1%, 97.5% | 99.1%, 97.5% | sign-off coverage |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| timing views | within 5 ps of sign-off | views check passed | views check passed | views check passed, every port 2.0 ps pessimistic | `make grade-views-check` |

Figures of 1.2 come from the whole sign-off run of `ccu_1150` at commit
`81a32ec` (runs/signoff.rst, Release 1.2 level) and the grade's record
(runs/grade.rst). Power and IR drop rest on the SRAMs' typical-only models,
scaled to 3.25 and 2.17 mW for the faster clock, and are estimates.

## Release 1.3

Release 1.3 is release 1.1's function at 943 ps (1.06 GHz at SS) for a
cluster that leaves the unit 85% of its box: an L of 169.56 x 225.72 um
(38,273 um2, at most 38,350) with the L1 in the notch, every interface on
its edge in release 1.1's order. It is the patched RTL of release 1.1,
synthesized anew in LVT and laid out anew under its own settings file
`flow/ccu_compact.mk` through the shared flow scripts, as the level
`ccu_compact` (Quetta-CCU specification, Release 1.3 compact derivative).
The west in-flight SRAM stands flush with the west core edge so that the
pair's channel holds rows, and the west pins below the descriptors keep
release 1.1's place against the notch pins. It does not drop into release
1.1's place: the level above gives it the smaller place and reconnects its
pins and straps (integration notes, Compact derivative).

![routed layout of the compact derivative](runs/ccu_compact.png)

| target | specification | 1.0 (`ccu`) | 1.1 (`ccu_eco1`) | 1.2 (`ccu_1150`, 870 ps) | 1.3 (`ccu_compact`) | from |
|---|---|---|---|---|---|---|
| core clock at SS, both modes | the level's period | +35.6 ps | +22.4 ps | +21.4 ps | +35.7 ps | sign-off slack |
| hold at FF, both modes | 0 | +7.6 ps | +7.6 ps | +7.1 ps | +4.4 ps | sign-off slack |
| box | at most 38,350 um2 for 1.3 | 45,117 um2 | 45,117 um2 | 45,117 um2 | 38,273 um2, 169.56 x 225.72 um | sign-off goals |
| utilization over the L | 53% for 1.0, the box's own for 1.3 | 53.03% at the floorplan | | | 62.82% at the floorplan against 63%, 68.11% routed | layout check |
| density per quadrant, routed | under 70% | 56.6%, 55.6%, 46.0% | | | 69.5%, 66.3%, 52.4% (69.99%, 67.0%, 53.1% with taps) | scripts/measure.py, layout check |
| hit throughput | 1.0 cluster a cycle | 1.0000 | 1.0000 | 1.0000 | 1.0000 | bench run test=all_hits |
| sustained throughput | 0.8 cluster a cycle | 0.9989 | 0.9989 | 0.9989 | 0.9989 | bench run test=workload |
| cells, locked at 100,000 | | 84,916 routed | 84,916 routed | 88,961 routed | 85,600 routed, 76,573 synthesized | scripts/measure.py, sign-off size |
| SLVT share | at most 35% of cells | 15.2% | 15.2% | 17.1% | 9.5% placed, 10.5% after the tree, 10.3% routed | flow stages, scripts/measure.py |
| hold buffers | | 3,344 | 3,344 | 2,916 | 3,062 | routed DEF |
| clock skew and latency, `clk` at SS | | 23.4 ps, 244.6 to 268.0 ps | | 23.0 ps | 24.4 ps, 249.1 to 273.5 ps | scripts/clock_report.py |
| clock-network slew, every pin, SS, TT, FF, both modes | 50 ps | 47.0 ps | | 45.8 ps | 48.3 ps, at SS | scripts/clock_report.py |
| static IR drop | 2% per rail | 0.69% `VDD`, 0.62% `VSS` (estimate) | | 0.75%, 0.77% (estimate) | 0.81% `VDD`, 0.80% `VSS` (estimate) | sign-off ir |
| power, sustained workload | | 60.6 mW (estimate) | 60.6 mW (estimate) | 64.8 mW (estimate) | 59.5 mW, 32.0 mW of it in the SRAMs (estimate) | sign-off power |
| interface | release 1.1's ports and pin order | | | | unchanged, checked against release 1.1 | sign-off frozen, `make compact-lef-check` |
| equivalence with the RTL | proved | placed netlist | ECO netlist | placed and final netlists | placed and final netlists, with the patched RTL | `make compact-equiv-placed compact-equiv` |
| scan | full scan, chains 0 to 14 within one flop | 983 or 984 | 984, chain 14 983 | 984, chain 14 983 | 984, chain 14 983; 86 on `pclk` | scan shift simulation, layout check |
| coverage | 90% of lines and branches | 99.1%, 97.5% | 99.1%, 97.5% | 99.1%, 97.5% | 99.1%, 97.5% | sign-off coverage |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |

Figures of 1.3 come from the whole sign-off run of `ccu_compact` at commit
`7660596` (runs/signoff.rst, Release 1.3 level), whose layout the release
run of commit `9df50ac` rebuilt unchanged (routed DEF SHA-256
`f006e75e00850ba8`), and from the derivative's record (runs/compact.rst).
Power and IR drop rest on the SRAMs' typical-only models and are
estimates.

## Release 1.4

Release 1.4 is release 1.1's function at 943 ps (1.06 GHz at SS) for a die
that leaves each unit 54.5 mW on the sustained workload, 10% below release
1.1's 60.6 mW, and it drops into release 1.1's place: the same outline,
pins, pin order and supply grid. It is release 1.1's RTL with a power patch,
`eco/ccu_lp.patch`, applied after release 1.1's to a copy of the frozen
tree, synthesized in LVT and laid out anew under its own settings file
`flow/ccu_lp.mk` as the level `ccu_lp` (Quetta-CCU specification, Release
1.4 low-power version). The patch puts a strong clock gate in front of
each SRAM's clock pin, open only in a cycle with an access and held open in
scan shift, and closes the data registers of datapath stages 17 to 32 for a
cluster that failed the cone test. Every port shows in every cycle what
release 1.1 shows, which `make lp-lockstep` checks on the RTL and
`make lp-lockstep-netlist` on the final netlist.

![routed layout of the low-power version](runs/ccu_lp.png)

| target | specification | 1.0 (`ccu`) | 1.1 (`ccu_eco1`) | 1.2 (`ccu_1150`, 870 ps) | 1.3 (`ccu_compact`) | 1.4 (`ccu_lp`) | from |
|---|---|---|---|---|---|---|---|
| power, sustained workload | at most 54.5 mW for 1.4 | 60.6 mW | 60.6 mW | 64.8 mW | 59.5 mW | 49.8 mW | sign-off power (estimate) |
| core clock at SS, both modes | the level's period | +35.6 ps | +22.4 ps | +21.4 ps | +35.7 ps | +32.9 ps | sign-off slack |
| hold at FF, both modes | 0 | +7.6 ps | +7.6 ps | +7.1 ps | +4.4 ps | +9.1 ps | sign-off slack |
| hit throughput | 1.0 cluster a cycle | 1.0000 | 1.0000 | 1.0000 | 1.0000 | 1.0000 | bench run test=all_hits |
| sustained throughput | 0.8 cluster a cycle | 0.9989 | 0.9989 | 0.9989 | 0.9989 | 0.9989 | bench run test=workload |
| every output in every cycle | release 1.1's | | | | | equal on all 12 runs, RTL and final netlist | `make lp-lockstep lp-lockstep-netlist` |
| outline, pins, supply straps | those of 1.1 | | | unchanged | | unchanged, also M8, V8, M9 | sign-off frozen, `make lp-lef-check` |
| cells, locked at 100,000 | | 84,916 routed | 84,916 routed | 88,961 routed | 85,600 routed | 87,381 routed, 76,640 synthesized | scripts/measure.py, sign-off size |
| SLVT share | at most 35% of cells | 15.2% | 15.2% | 17.1% | 10.3% | 8.3% placed, 12.1% after the tree, 11.8% routed | flow stages, scripts/measure.py |
| hold buffers | | 3,344 | 3,344 | 2,916 | 3,062 | 3,174 | routed DEF |
| clock skew and latency, `clk` at SS | | 23.4 ps, 244.6 to 268.0 ps | | 23.0 ps | 24.4 ps | 25.8 ps, 244.7 to 270.5 ps; SRAMs -4.7 to +9.4 ps from the registers' mean | scripts/clock_report.py |
| clock-network slew, every pin, SS, TT, FF, both modes | 50 ps | 47.0 ps | | 45.8 ps | 48.3 ps | 43.2 ps, at SS | scripts/clock_report.py |
| static IR drop | 2% per rail | 0.69% `VDD`, 0.62% `VSS` | | 0.75%, 0.77% | 0.81%, 0.80% | 0.63% `VDD`, 0.53% `VSS` | sign-off ir (estimate) |
| equivalence with the RTL | proved | placed netlist | ECO netlist | placed and final netlists | placed and final netlists | placed and final netlists, with the power patch's RTL | `make lp-equiv-placed lp-equiv` |
| scan | full scan, chains 0 to 14 within one flop | 983 or 984 | 984, chain 14 983 | 984, chain 14 983 | 984, chain 14 983 | 984, chain 14 983; 86 on `pclk` | scan shift simulation, layout check |
| coverage | 90% of lines and branches | 99.1%, 97.5% | 99.1%, 97.5% | 99.1%, 97.5% | 99.1%, 97.5% | 98.8%, 97.2% | sign-off coverage |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20; seed 2 30 of 30 and 20 of 20; seed 3 29 of 30 and 19 of 20 | sign-off mutants |

Where the power went, from sign-off's per-instance table (runs/lp.rst):

| part | 1.1 | 1.4 |
|---|---|---|
| SRAM estimates of 3 and 2 mW, per instance | 14.00 mW | 14.00 mW |
| SRAMs from Liberty, almost all clock-pin energy | 17.96 mW | 9.68 mW, enables open 52.7% (tile banks) and 49.4% (in-flight) of cycles |
| flops | 11.92 mW | 11.21 mW |
| clock tree buffers and clock gates | 9.11 mW | 7.69 mW |
| other logic, repair and hold buffers | 7.59 mW | 7.26 mW |
| total | 60.59 mW | 49.84 mW |

The SRAM saving is the kit's SRAM models' clock-pin energy, which they
charge on every edge that reaches them; a compiled SRAM's own model would
give a different figure. Figures of 1.4 come from the whole sign-off run of
`ccu_lp` at commit `89a0827` (runs/signoff.rst, Release 1.4 level; routed
DEF SHA-256 `f8abb8829c2a0d84`), those of 1.1's breakdown from sign-off's
power check alone on the release 1.1 layout, and the rest from the level's
record (runs/lp.rst). Power and IR drop rest on the SRAMs' typical-only
models and are estimates.

## Status

Closed: the specification (doc/), the reference model and rounding check,
the protocol models, the RTL at 16 draw slots (frozen at `175a3c6`), the
testbench with 12 runs, constraints for both modes, synthesis, the L
floorplan, power grid, scan with chains ordered by clock leaf, placement
with spare cells, clock tree, routing with no router marker, fill, GDS, the
hand-off views, read back against sign-off by `make views-check` (every
timed port 2 ps pessimistic at SS and FF, but two whose worst path sign-off's
report by endpoint does not show; runs/views.rst), and the whole sign-off.
Release 1.1: the patch with its directed bank-swap run and unit test (both
seen to fail on the frozen RTL), the ECO stage, its equivalence (seen to
fail on a copy whose pin reads the flop's complement), the scan shift and
layout checks that take the used spare flops (seen to fail without them),
the reset simulation, clock report and measurements on the ECO layout, the
1.1 views and their check, the whole sign-off of `ccu_eco1`, and the
release 1.1 run of both levels from a clean checkout.

Release 1.2: the grade's settings file, constraints, design file and
sign-off configuration; the shared stages that take each level's
constraint files and settings (the 1.0 and 1.1 views and routed DEFs,
rebuilt with them, equal the sums recorded from a build of `d7227cb`); the
SLVT limit at the placement and tree stages; the trial, the grade's layout
with its hold repair in the ECO stage, its equivalence (placed and final
netlists), views, views check and own checks; the LEF comparison with 1.1
(seen to fail on four edited copies); and the whole sign-off of
`ccu_1150`.

Release 1.3: the scan reorder's fault on a clock inverter in a scan link,
fixed in the reorder, with the 840 ps grade build passing the tree stage
(`make grade-840-cts`, runs/scan_reorder.rst); the release 1.2 views and
routed DEF added to the released record; the derivative's settings file
with its box, utilization target, placement density, in-flight arrangement
and pin anchor, shown to rerun only the derivative's stages when edited;
its design file and sign-off configuration; the trial with its congestion
map; the layout with its ECO stage; equivalence of the placed and final
netlists; views; own checks (layout check, measurements, clock report,
reset and scan simulations); the LEF comparison with 1.1 (seen to fail on
ten edited copies); review rows H1 to H6; and the whole sign-off of
`ccu_compact`.

Release 1.4: the release 1.3 views and routed DEF added to the released
record; release 1.1's power breakdown from sign-off's power check alone;
the power patch with its assertion in each gated SRAM wrapper, its unit
test of the gated SRAMs (seen to fail on copies whose gate misses fill
writes, in-flight reads or the test enable) and the patched tree's cache
unit tests; the cycle-by-cycle comparison with release 1.1 (seen to fail on
a copy with `disp_valid` a cycle late), passing on the RTL and the final
netlist, and on the RTL its count of each data gate's edges against the
gate's enable (seen to fail on a copy whose gates stay open for culled
clusters); the layout with the SRAM gates alone, which measured each
lever on a layout of its own (8.80 and 1.95 mW); the level's settings file, make rules, design file and sign-off
configuration; the tree stage's handling of gated SRAM clocks; the trial,
the layout with its ECO stage and a hold margin of 9 ps derived on it;
equivalence of the placed and final netlists; views, views check and the
LEF comparison with 1.1; own checks (layout check, measurements, clock
report, reset and scan simulations); review rows I1 to I5; the whole
sign-off of `ccu_lp` at 49.84 mW; and the release 1.4 run of all five
levels from a clean checkout with the lock beside it.

Open, each with its record:

- Three mutant survivors over the three draws, each listed with the reason
  why no test can reach it (runs/mutants.rst). The near-tie of a rounding
  margin that survived seed 2 is caught since the release, by a searched
  frame of the `edges` case.
- Sign-off's DRC checks windows drawn at random. 30 draws checked all 322
  windows of the L that any of 45 seeds draws, clean; 45 windows, inside the
  SRAMs or in the filled channels beside them, were drawn by none
  (runs/drc.rst). ASAP7's LVS traces metal only, without device extraction.
  The SRAMs are drawn from their LEF.
- The timing models are moved to the block's own slack at the hand-off
  SDC's drivers and loads. Between BUFx2 and BUFx12f drivers and 3 and 30 fF
  loads they gave 0.2 to 3.6 ps less slack than the block; outside that
  range they were not compared. The shift mode has no model.
- The 32- and 48-slot variants are tested in unit tests and model cases, not
  in the top testbench, which cannot override parameters.
- Release 1.1: the level's testbench holds sign-off's largest number of
  runs, 12, so `random +seed=1` runs only at the `ccu` level, on the frozen
  RTL; no caught mutant of the three draws depends on it alone. No drawn
  mutant fell in the new logic. Of ten made by hand, seven were caught; two
  change bit 56 only while `disp_valid` is low, which the interface leaves
  undefined, and one changes nothing at the ports (runs/mutants.rst).
- Release 1.1: bit 56 cannot tell apart the frames on either side of a frame
  that appends no entry (integration notes, Known limitations). The
  equivalence of the ECO netlist needs the ECO's register map, and without
  it ended with no answer (tools/README.rst, Equivalence). The layout check
  lets a used spare gate keep an input tied where its other inputs still
  change its output.

- Release 1.2: the grade's bench is `ccu_eco1`'s twelve runs, so
  `random +seed=1` runs only at the `ccu` level. The mutant that survives is
  the one of releases 1.0 and 1.1 (a clock gate's clock inverted). The grade
  was laid out once. The levers that the plan held for `disp_ready` to
  `u_append.out_main` (entry registers and enables at the dispatch pins,
  a strong `disp_ready` tree, the select at the last gate) and for the
  constant banks to the camera subtraction (their placement) were not
  made, because both paths meet 870 ps with +53.1 and +33.8 ps
  (runs/grade.rst). The ECO stage's hold margin of 7 ps rests on the 2 ps
  by which sign-off read four descriptor inputs below the flow's
  extraction on this layout; it was not derived for other layouts.
- Release 1.3: the northwest quadrant is at the layout check's 70% limit
  (69.99% with taps) and above the plan's aim of about 65% routed. The hold
  margin script derives 14 ps on the final layout, but the hold buffers of
  14 ps take the northwest to 70.0%, over the limit, so the ECO stage keeps
  the 10 ps derived on the first layout and sign-off reads +4.4 ps of hold.
  Moving logic out of the northwest was not tried (runs/compact.rst). The
  congestion map is an estimate from the global route's guides without the
  supply grid. The derivative's bench is `ccu_eco1`'s twelve runs, and its
  surviving mutant is the clock-gate inversion of the other levels.
- Release 1.4: equivalence of release 1.1's RTL with the power patch's
  netlist ends NOT-EQUIVALENT at the six gated SRAM clock pins, which the
  check compares as box pins. The lockstep comparison, the wrappers'
  assertions and the gated-SRAM unit test stand in (tools/README.rst,
  Equivalence). The data gates' saving is the difference between the
  layout with the SRAM gates alone and the level's layout, and 0.93 mW of
  its 1.95 mW lies in a clock tree with 271 fewer buffers, for a cause that
  was not traced. The levers not needed for the goal (enable flops, the
  clock tree, hold cells, sizing) were not built. The tree's skew over all
  registers is 25.8 ps at SS, 0.8 ps over the tree stage's aim. The level's
  bench is `ccu_eco1`'s twelve runs, and its mutant survivors over the
  three draws are those of the frozen RTL. The data gates' edge count,
  which catches a gate held open for culled clusters, reads RTL names and
  so runs on the RTL alone (runs/mutants.rst).

## Releases

| release | commit | release run | contents |
|---|---|---|---|
| 1.0 | tag `v1.0`, `ba0e7be79466689aa4efffe3589ef9929191b6e6` | `make signoff SIGNOFF_FLAGS="--release -j 12"` on a clean checkout of `d99328d4dd73205a9b20c2d32410df1583803bc0`: SIGNOFF PASS, 29 checks passed with lock, goals and record among them, in 38 minutes with the rebuild | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC (rebuilt by `make handoff`), the RTL at 16 draw slots with its reference model, the testbench, constraints, flow scripts, documents and run records |
| 1.0.1 | tag `v1.0.1`, the commit that adds this row to `b294e191258dfa05c0c38706697879cc6e4944a6` | `make signoff SIGNOFF_FLAGS="--release"` on a clean checkout of `b294e191258dfa05c0c38706697879cc6e4944a6`: SIGNOFF PASS, 29 checks passed, in 52 minutes with the rebuild; `make views-check` then passed | the same layout (routed DEF SHA-256 9fc7d255c2a9ab1b) with new timing views: each port's Liberty arcs moved to the block's own slack less 2 ps, the output arcs' load dependence derated, one stand-alone SDC for each mode and corner carrying the mean clock arrivals, the LEF's clocks USE CLOCK; the views' extraction and port timing now run as sign-off's |
| 1.1 | tag `v1.1`, the commit that adds this row to `ca28d24aa12dfea0a4b4f0ee90a152d17f7652ab` | `make signoff SIGNOFF_FLAGS="--release"` on a clean checkout of `ca28d24aa12dfea0a4b4f0ee90a152d17f7652ab`: SIGNOFF PASS for `ccu` (29 checks, routed DEF SHA-256 9fc7d255c2a9ab1b unchanged) and for `ccu_eco1` (30 checks, record included), the project's checks on both layouts passed, in 85 minutes with the rebuild; `make views-check` and `make eco1-views-check` then passed | bit 56 of the dispatch entry carries the constant bank, made on the 1.0 layout with 32 spare cells in metal (M1 to M7) alone; the patch to the frozen tree with its tests; the ECO stage and its own checks; the views of 1.1 (`make eco1-handoff`) |
| 1.2 | tag `v1.2`, the commit that adds this row to `24d970364d892a7e8ae47998f359b7888c05d2bb` | `make signoff SIGNOFF_FLAGS="--release -j 8"` on a clean checkout of `24d970364d892a7e8ae47998f359b7888c05d2bb`: SIGNOFF PASS for `ccu` (28 checks, routed DEF SHA-256 9fc7d255c2a9ab1b), `ccu_eco1` (29 checks, ECO DEF 4c2e01807ff6a2df) and `ccu_1150` (29 checks, routed DEF a217f2e0d821343d), the project's checks on all three layouts passed, in 153 minutes with the rebuild; `make released-check views-check eco1-views-check grade-views-check grade-lef-check` then passed (the 1.0 and 1.1 views and DEFs equal all 24 recorded sums) | the 1.15 GHz speed grade `ccu_1150`: release 1.1's RTL laid out anew at 870 ps on the same outline, pins and supply grid, with its settings file, constraints, sign-off level, views and their check, the LEF comparison with 1.1; the shared stages that take each level's constraint files and settings |
| 1.3 | tag `v1.3`, the commit that adds this row to `9df50ace57ddb345966e722015d86d2af718c0d3` | `make signoff SIGNOFF_FLAGS="--release -j 12"` on a clean checkout of `9df50ace57ddb345966e722015d86d2af718c0d3` with the lock beside it: SIGNOFF PASS for `ccu` (29 checks, routed DEF SHA-256 9fc7d255c2a9ab1b), `ccu_eco1` (30 checks, ECO DEF 4c2e01807ff6a2df), `ccu_1150` (30 checks, routed DEF a217f2e0d821343d) and `ccu_compact` (30 checks, routed DEF f006e75e00850ba8), lock included, the project's checks on all four layouts passed, in 197 minutes with the rebuild; `make released-check views-check eco1-views-check grade-views-check compact-views-check grade-lef-check compact-lef-check compact-lef-selftest` then passed (the 1.0, 1.1 and 1.2 views and DEFs equal all 36 recorded sums) | the compact derivative `ccu_compact`: release 1.1's RTL laid out anew at 943 ps on 85% of the box, with its settings file, sign-off level, views and their check, the LEF comparison for a derivative; the scan reorder's fix for clock inverters in scan links; levels built side by side in `make signoff` and CI parts three at a time |
| 1.4 | tag `v1.4`, the commit that adds this row to `01ee9f431f0845a374744607e1fb3afa535093bc` | `make signoff SIGNOFF_FLAGS="--release -j 12"` on a clean checkout of `01ee9f431f0845a374744607e1fb3afa535093bc` with the lock beside it: SIGNOFF PASS for `ccu` (29 checks, routed DEF SHA-256 9fc7d255c2a9ab1b), `ccu_eco1` (30 checks, ECO DEF 4c2e01807ff6a2df), `ccu_1150` (30 checks, routed DEF a217f2e0d821343d), `ccu_compact` (30 checks, routed DEF f006e75e00850ba8) and `ccu_lp` (30 checks, routed DEF f8abb8829c2a0d84, 49.84 mW), lock included, the project's checks on all five layouts passed, in 240 minutes with the rebuild; `make released-check views-check eco1-views-check grade-views-check compact-views-check lp-views-check grade-lef-check compact-lef-check compact-lef-selftest lp-lef-check` then passed (the 1.0 to 1.3 views and DEFs equal all 48 recorded sums) | the low-power version `ccu_lp`: release 1.1's RTL with the power patch (SRAM clock gates, late data gates), laid out anew at 943 ps on release 1.1's outline, pins and grid at 49.84 mW, with its settings file, sign-off level, views and their check, the LEF comparison with 1.1, the cycle-by-cycle comparison with release 1.1; the tree stage's handling of gated SRAM clocks |

Each release run rebuilt everything from the checkout to the routed DEF that
the closure run of `1395a3a` signed off, and compared its figures with
runs/signoff.csv, which that run wrote; sign-off does not record in a
release run. `v1.0` adds to the commit of its release run only this table,
run records and one paragraph of the specification, and `v1.0.1` only this
table and run records. The 1.1 run rebuilt both levels and compared each
with its own rows of runs/signoff.csv; `v1.1` adds to the commit of its
release run this row, run records, documentation and a comment in the ECO
level's configuration. The 1.2 run rebuilt all three levels from the
checkout and compared each with its own rows of runs/signoff.csv; the
lock check is not applicable in a clone that has no locked files beside
it, and passes in the working checkout. `v1.2` adds to the commit of its
release run this row, run records and documentation. The 1.3 run was made
in a clean clone with the locked files beside it, so its lock check passed
on every level, rebuilt all four levels and compared each with its own rows
of runs/signoff.csv. `v1.3` adds to the commit of its release run this row,
run records and documentation. The 1.4 run was made the same way with all
five levels, and `v1.4` adds to the commit of its release run this row, run
records and documentation (runs/signoff.rst, Release 1.4 run). What stays
open is listed under Status.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks (lock, design, bench, coverage, mutants)
at both levels, `ccu` and `ccu_eco1`, the rounding check and the unit tests,
the flow through placement with its gate checks, the layout check,
equivalence of the placed netlist with the RTL, the early sign-off run on
the placed DEF, and the reset and scan simulations. For the speed grade
`ccu_1150` and the compact derivative `ccu_compact` it runs sign-off's lock
and design checks, each level's synthesis and placement, the layout check,
equivalence of its placed netlist with the patched RTL and the early
sign-off run on its placed DEF. For the low-power version `ccu_lp`, whose
RTL differs from release 1.1's, it runs sign-off's lock, design, bench,
coverage and mutants, the patched tree's unit tests with the gated-SRAM
test (`make lp-unit`), the cycle-by-cycle comparison with release 1.1 on
the RTL with the data gates' edge count (`make lp-lockstep`), synthesis and placement, the layout check,
equivalence of the placed netlist and the early sign-off run. The parts run
three at a time, each in its own build folder, once the patched trees are
built. With `.ci/run` and an empty HOME it passed in 16.4 minutes on a
fresh clone of `32e6f43` with the machine otherwise idle, and in 19.9
minutes on `df17a61` beside two mutant draws and a rebuild of the released
views, so no part moved to `make signoff`.

`make signoff` rebuilds and checks the five levels side by side, three
makes of four threads each with the low-power version after the compact
derivative, and then runs their whole sign-offs one after another. One
whole sign-off of `ccu_lp` took 40 minutes with up to 31 GB in use on the
machine (other builds ran beside it, and its largest process held 12.2 GB),
so two do not fit side by side in its 47 GB. Release 1.0: synthesis,
layout, clock tree, routing, ECO, fill, GDS and the hand-off views
(`make handoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, and a
stand-alone SDC for each mode and corner), the clock report, the layout
measurements and the reset and scan simulations on the routed netlist.
Release 1.1, after it: the patched tree and its synthesis, the ECO stage on
the released database, equivalence of the ECO netlist, the 1.1 views
(`make eco1-handoff`) and the project's checks on the ECO layout
(`make eco1-checks`). The speed grade: its synthesis and flow under
`flow/ccu_1150.mk`, equivalence of its final netlist, its views
(`make grade-handoff`) and its own checks (`make grade-checks`). The
compact derivative: its synthesis and flow under `flow/ccu_compact.mk`,
equivalence of its final netlist, its views (`make compact-handoff`) and its
own checks (`make compact-checks`: clock report, measurements, reset and
scan simulations, layout check). The low-power version: the power patch's
tree (`make lp-tree`), its synthesis and flow under `flow/ccu_lp.mk`,
equivalence of its final netlist, its views (`make lp-handoff`), its own
checks (`make lp-checks`) and the cycle-by-cycle comparison of its final
netlist with release 1.1's RTL (`make lp-lockstep-netlist`). Then come the
whole sign-offs of `ccu`, `ccu_eco1`, `ccu_1150`, `ccu_compact` and
`ccu_lp`.
`make signoff SIGNOFF_FLAGS=--release` is the release run, and
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv after a change that moves
the figures. `make views-check` reads the hand-off LEF, Liberty and
per-corner SDC back as a black box against the last sign-off run, and
`make eco1-views-check`, `make grade-views-check`,
`make compact-views-check` and `make lp-views-check` the views of the other
levels against their last runs. `make grade-lef-check` compares the grade's abstract with
1.1's, `make compact-lef-check` the derivative's with 1.1's by pin edges
and order and supply straps, `make lp-lef-check` the low-power version's
with 1.1's, and `make released-check` the 1.0 to 1.3 views and routed DEFs
with the sums in runs/released_views.sha256.
Other targets: `make synth`, `make sizes`, `make layout`, `make equiv`,
`make cases`, `make unit`, `make model` (Murphi models, outside CI),
`make eco-tree`, `make eco-unit`, `make eco-selftest`, `make grade-kinds`,
`make grade-picture`, `make grade-lef-selftest`, `make grade-840-cts`,
`make compact-kinds`, `make compact-trial` (global route of the placed
design and its congestion map), `make compact-trial-picture`,
`make compact-picture`, `make compact-hold-margin`,
`make compact-lef-selftest`, `make released-check-selftest`,
`make eco1-equiv-selftest`, `make eco1-layout-check`, `make eco1-picture`,
`make lp-power` (sign-off's power check alone), `make lp-trial`,
`make lp-kinds`, `make lp-picture`, `make lp-hold-margin`,
`make lp-unit-selftest`, `make lp-lockstep-selftest`,
`make lp-lockstep-gate-selftest`, `make lp-sram-power` (the layout with
the SRAM gates alone and sign-off's power check on it) and
`make lp-equiv-release` (release 1.1's RTL against the power patch's
netlist, which ends NOT-EQUIVALENT at the gated SRAM clock pins). The power
breakdown of any run with the power check is
`python3 scripts/power_breakdown.py build/signoff/NAME --units`.

## Tools

`signoff` (version 1.6d) is the project's sign-off and a required tool. The
synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each runs are in tools/README.rst. Verilator,
OpenROAD, KLayout, Python 3, rumur (for `make model`) and ImageMagick (for
the speed grade's picture) are also used.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `ccu` |
| tb/ | the top-level testbench and the SRAM and clock-gate models |
| model/ | the reference model, case generator, rounding check and Murphi models |
| tests/ | cases from the model, unit tests, scan and reset simulations, the cycle-by-cycle comparison with release 1.1 |
| constraints/ | SDC for the modes `func` and `shift`, of release 1.0 and of the speed grade |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO, finish and view scripts; the settings of the speed grade, the compact derivative and the low-power version (`ccu_1150.mk`, `ccu_compact.mk`, `ccu_lp.mk`) and their rules |
| scripts/ | the layout check, measurements, clock report, power breakdown and layout picture |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, arithmetic, workload, protocol models, review, integration notes |
| eco/ | release 1.1: the patch to the frozen tree, the level's design file and its make rules; the design files of the speed grade and the compact derivative; release 1.4: the power patch, applied after release 1.1's, its design file and the rules of its tree and unit tests |
| runs/ | the run table, run records and the sign-off figures |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
