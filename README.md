# Quetta-CCU

Quetta-CCU is the meshlet cone and depth cull unit of a desktop GPU's task
stage. It takes 256-bit cluster descriptors, drops clusters whose normal cone
faces away from the camera or whose bounding sphere lies behind last frame's
depth pyramid, and appends the survivors, in arrival order, to per-draw
dispatch lists. It is hardened as one flat ASAP7 macro with six SRAMs, on an
L-shaped outline whose notch holds the L1 texture cache, at 943 ps (1.06 GHz)
at SS.

![placed layout](runs/ccu_placed.png)

The design is **not signed off**. It has been placed, not yet routed, and no
whole sign-off run has been made.

## Targets and results

Figures come from commit `0080100` (16 draw slots) unless a row says
otherwise. Figures that rest on the SRAMs' typical-only models are estimates.

| target | specification | result | from |
|---|---|---|---|
| core clock at SS | 943 ps | +20.4 ps worst setup slack, TNS 0, after placement with ideal clocks | placement, runs/placement.rst |
| hit throughput | 1.0 cluster a cycle | 1.0000 | bench run test=all_hits |
| sustained throughput | 0.8 cluster a cycle | 0.9989 | bench run test=workload |
| cells | about 50,000 planned, 100,000 bound | 72,327 synthesized, 76,055 placed | synthesis and placement |
| SLVT share | at most 35% of cells | 11.6% | placement |
| utilization over the L | 53% at the floorplan | 53.03% at the floorplan, 53.93% placed | layout check |
| outline | L, notch a quarter of the box | 184.0 x 245.2 um box, notch 92.0 x 122.6 um | layout check |
| region density | | 53.6% northwest, 52.2% southwest, 41.2% southeast | layout check |
| scan | full scan, 16 chains | 15 `clk` chains of 983 or 984 flops, one `pclk` chain of 86 | layout check, scan shift |
| coverage | 90% of lines and branches | 98.3% lines, 96.0% branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | 22 of 30 and 18 of 20 (open) | sign-off mutants |
| equivalence | placed netlist equal to the RTL | proved | equivalence check |
| hold, clock tree, routing, IR drop, DRC, LVS | | not run yet | |

## Status

Closed: the specification (doc/), the reference model and rounding check,
the protocol models, the full RTL at 16 draw slots, the testbench with 11
runs, constraints for both modes, synthesis, the L floorplan with its power
grid, scan insertion and placement within the clock.

Open: clock tree, routing, GDS, the whole sign-off run in both modes, the
hand-off views, RTL freeze, and the mutation score. Each open sign-off item
stands in signoff/pending.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks (lock, design, bench, coverage, mutants),
the rounding check and the unit tests, the flow through placement with its
gate checks, the layout check, equivalence of the placed netlist with the
RTL, the early sign-off run on the placed DEF, and the reset and scan
simulations.

Other targets: `make synth`, `make sizes`, `make layout`, `make equiv`,
`make cases`, `make unit`, `make model` (Murphi models, outside CI),
`make x-reset`, `make scan-shift`.

## Tools

`signoff` (version 1.6d) is the project's sign-off and a required tool. The
synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each runs are in tools/README.rst. Verilator,
OpenROAD, Python 3 and rumur (for `make model`) are also used.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `ccu` |
| tb/ | the top-level testbench and the SRAM and clock-gate models |
| model/ | the reference model, case generator, rounding check and Murphi models |
| tests/ | cases from the model, unit tests, scan and reset simulations |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | floorplan, power grid, scan and placement scripts |
| scripts/ | the layout check and the layout picture |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, arithmetic, review, integration notes |
| runs/ | the run table and records |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
