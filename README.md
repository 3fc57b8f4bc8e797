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
`175a3c6`, and again in `make signoff` from a clean checkout of commit
`5b49b41`, which rebuilt everything to GDS (runs/signoff.rst). The RTL is
frozen at `175a3c6`.

## Targets and results

Figures come from the whole sign-off run of commit `175a3c6` at 16 draw
slots, unless a row names another source. Power and IR drop rest on the
SRAMs' typical-only models and are estimates.

| target | specification | result | from |
|---|---|---|---|
| core clock at SS, both modes | 943 ps | +34.1 ps setup slack | sign-off slack |
| hold at FF, both modes | 0 | +8.7 ps | sign-off slack |
| hit throughput | 1.0 cluster a cycle | 1.0000 | bench run test=all_hits |
| sustained throughput | 0.8 cluster a cycle | 0.9989 | bench run test=workload |
| cells | about 50,000 planned, 100,000 locked | 73,293 synthesized, 86,574 placed | sign-off size and placement |
| SLVT share | at most 35% of cells | 14.9% | scripts/measure.py on the routed DEF |
| utilization over the L | 53% at the floorplan | 53.03% at the floorplan, 57.66% routed with taps and macros | layout check, scripts/measure.py |
| outline | L, notch a quarter of the box | box 184.032 x 245.160 um (45,117 um2), notch 92.016 x 122.580 um | layout check |
| region density, routed | | 57.7% northwest, 55.3% southwest, 45.7% southeast | scripts/measure.py |
| clock skew and latency, `clk` at SS | | 24.1 ps skew, 269.8 to 293.9 ps | scripts/clock_report.py |
| clock-pin slew | 60 ps at TT | 55.5 ps at TT, 61.5 ps at SS | scripts/clock_report.py |
| static IR drop | 2% per rail | 0.69% (estimate) | sign-off ir |
| power, sustained workload | | 59.7 mW (estimate) | sign-off power |
| scan | full scan, 16 chains | 15 `clk` chains of 983 or 984 flops, one `pclk` chain of 86, all shifted through | scan shift simulation |
| unknowns after reset | none on control outputs | none, RTL and routed netlist | four-state reset simulation |
| coverage | 90% of lines and branches | 98.8% lines, 97.2% branches | sign-off coverage |
| mutants | 85% of all, 70% of control | 90% and 90% | sign-off mutants |
| DRC, LVS, routing | clean | clean (DRC on a fifth of the windows, LVS traced to cell pins) | sign-off |

The design is one flat level, so no flat timing across a hierarchy is
needed. The clock-pin slew limit of the SDC is not set, so the clock report
reads every clock-tree pin's slew at each corner and mode and reports it
without judging it.

## Status

Closed: the specification (doc/), the reference model and rounding check,
the protocol models, the RTL at 16 draw slots (frozen at `175a3c6`), the
testbench with 12 runs, constraints for both modes, synthesis, the L
floorplan, power grid, scan, placement, clock tree, routing, fill, GDS, the
hand-off views and the whole sign-off run.

Open: the sustained workload touches few tiles (0.012 misses a cluster), so
its figure says little about the miss path; the router's own checker leaves
600 markers where the notch pins meet the notch edge, which sign-off's
routing check and DRC do not count.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks (lock, design, bench, coverage, mutants),
the rounding check and the unit tests, the flow through placement with its
gate checks, the layout check, equivalence of the placed netlist with the
RTL, the early sign-off run on the placed DEF, and the reset and scan
simulations. It takes about 10 minutes.

`make signoff` rebuilds synthesis, layout, clock tree, routing, ECO, fill,
GDS and the hand-off views (`make handoff`: GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC), runs the clock report, the layout measurements, the
reset and scan simulations on the routed netlist, and the whole sign-off,
which takes about 50 minutes. Other targets: `make synth`, `make sizes`,
`make layout`, `make equiv`, `make cases`, `make unit`, `make model`
(Murphi models, outside CI).

## Tools

`signoff` (version 1.6d) is the project's sign-off and a required tool. The
synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each runs are in tools/README.rst. Verilator,
OpenROAD, KLayout, Python 3 and rumur (for `make model`) are also used.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `ccu` |
| tb/ | the top-level testbench and the SRAM and clock-gate models |
| model/ | the reference model, case generator, rounding check and Murphi models |
| tests/ | cases from the model, unit tests, scan and reset simulations |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO, finish and view scripts |
| scripts/ | the layout check, measurements, clock report and layout picture |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, arithmetic, workload, protocol models, review, integration notes |
| runs/ | the run table, run records and the sign-off figures |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
