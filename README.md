# Quetta-CCU

Quetta-CCU is the meshlet cone and depth cull unit of a desktop GPU's task
stage. It takes 256-bit cluster descriptors, drops clusters whose normal
cone faces away from the camera or whose bounding sphere lies behind last
frame's depth pyramid, and appends the survivors, in arrival order, to
per-draw dispatch lists. It is hardened as one flat ASAP7 macro with six
SRAMs, on an L-shaped outline whose notch holds the L1 texture cache, at
943 ps (1.06 GHz) at SS. The RTL is frozen at `175a3c6`, and each release
is signed off as a level of its own. `ccu` is release 1.0 at 16 draw slots,
whose views release 1.0.1 renews. `ccu_eco1` is release 1.1, which carries
the constant bank in bit 56 of the dispatch entry as a metal-only change
on the 1.0 layout. `ccu_1150` is release 1.2, a speed grade of release 1.1
at 870 ps (1.15 GHz), laid out anew on the same outline and pins.
`ccu_compact` is release 1.3, release 1.1's function at 943 ps on 85% of
the box. `ccu_lp` is release 1.4, release 1.1's function at 943 ps on
release 1.1's outline, pins and grid, with the power on the sustained
workload cut from 60.6 to 49.8 mW (estimates). Release 1.4.1 adds timing
models of the shift mode and the figures of the scan-enable network to the
hand-off of all five levels, with no change to any layout. Release 1.5
chooses the constant bank at the frame start's descriptor handshake and
corrects the reference model's reset value of `PYRAMID`. It lays out
`ccu_1150`, `ccu_compact` and `ccu_lp` anew, and `ccu_eco1` takes it as a
second metal-only change on release 1.1's layout. `ccu`, the frozen design
from which both metal changes start, keeps release 1.0's bank choice.

![routed layout](runs/ccu_routed.png)

## Status

`ccu` gives SIGNOFF PASS in its own whole sign-off run and again in the
release 1.4.1 run of all five levels (runs/signoff.rst, Release 1.4.1 run),
and its routed DEF and views are unchanged since its release (`make
released-check` on the build of `2bc81f1`). `ccu_1150`, `ccu_compact` and
`ccu_lp` are laid out anew for release 1.5 (runs/bank.rst), `ccu_eco1` is
changed in metal on release 1.1's layout (runs/eco1_bank.rst), and each of
the four gives SIGNOFF PASS in its whole sign-off run on the new layout.
The release run of release 1.5 on a clean checkout of `494b808` rebuilt
all five levels to the recorded sums and gave SIGNOFF PASS on `ccu` and
`ccu_eco1`, and was stopped before the sign-offs of the other three ended
(runs/signoff.rst, Release 1.5 run).
The closed work is listed in full in Release history, section Closed work
by release. Each open item below names the record that holds it.

### `ccu` (releases 1.0 and 1.0.1)

Closed: specification, models, RTL, testbench of 12 runs, the flow to GDS,
hand-off views with their read-back check, and the whole sign-off in the run
of `1395a3a`.

Open items:

- Three mutant survivors over the three draws, each listed with the reason
  why no test can reach it (runs/mutants.rst, Remaining survivors). The
  near-tie of a rounding margin that survived seed 2 is caught since the
  release by a searched frame of the `edges` case.
- Sign-off's DRC checks windows drawn at random. 30 draws checked all 322
  windows of the L that any of 45 seeds draws, clean, and 45 windows inside
  the SRAMs or in the filled channels beside them were drawn by none
  (runs/drc.rst). ASAP7's LVS traces metal only, without device extraction
  (runs/signoff.rst, Second run). The SRAMs are drawn from their LEF
  (runs/closure.rst, DRC at the SRAM pins).
- A frame start tests the lock and takes its bank when it leaves the
  intake buffer, not at its handshake. `ccu` is the frozen design from
  which the metal changes of `ccu_eco1` start, so its layout keeps that
  rule, and the integration notes give it with the software rule that
  avoids it (Known limitations). The corrected rule is
  simulated on release 1.0's RTL (runs/bank.rst, Software rule for release
  1.0).
- The timing models are moved to the block's own slack at the hand-off
  SDC's drivers and loads. Between BUFx2 and BUFx12f drivers and 3 and
  30 fF loads the functional models gave 0.2 to 3.6 ps less slack than the
  block, and they were not compared outside that range (runs/views.rst,
  Away from the operating point and Not checked). The shift models of
  release 1.4.1 were compared at the hand-off drivers and loads only
  (runs/test_mode.rst, Not checked).
- The 32- and 48-slot variants are tested in unit tests and model cases,
  not in the top testbench, which cannot override parameters
  (tests/unit/control, runs/sizes.rst).

### `ccu_eco1` (releases 1.1 and 1.5)

Closed: the patch and its tests, the ECO stage, its equivalence, scan and
layout checks, the 1.1 views, the whole sign-off in the run of `c1f1046`,
and the release 1.1 run. For release 1.5, the second metal change on
release 1.1's layout, its equivalence with the RTL with both patches (seen
to fail on two edited copies), own checks, views and views check, and the
whole sign-off at `2bc81f1` (runs/eco1_bank.rst).

Open items:

- The level's testbench holds sign-off's largest number of runs, 12, so
  `random +seed=1` runs only at the `ccu` level, on the frozen RTL. No
  caught mutant of the three draws depends on it alone. No drawn mutant fell
  in the new logic. Of ten made by hand, seven were caught, two change bit
  56 only while `disp_valid` is low, which the interface leaves undefined,
  and one changes nothing at the ports (runs/mutants.rst, Release 1.1).
- Bit 56 cannot tell apart the frames on either side of a frame that
  appends no entry (integration notes, Known limitations).
- The equivalence of the ECO netlist needs the ECO's register map, and
  without it ended with no answer (tools/README.rst, Equivalence).
- The layout check lets a used spare gate keep an input tied where its
  other inputs still change its output (runs/eco1.rst, Checks on the ECO
  layout).
- The two spare flops that hold the intake entries' banks since release
  1.5 hang on the entries' gated clocks, 33 um from their leaves. The
  latest `clk` register then arrives at 272.2 ps at SS and the spread over
  all registers is 27.4 ps, over the tree stage's aim of 25 ps
  (runs/eco1_bank.rst).

### `ccu_1150` (release 1.2)

Closed: settings, constraints and sign-off configuration, the shared stages,
the layout, equivalence, views, the LEF comparison with 1.1, and the whole
sign-off in the run of `81a32ec`. For release 1.5, the layout on the bank
choice's tree, its equivalence, views and views check, the LEF comparison,
own checks, and the whole sign-off at `fc54c37` (runs/bank.rst).

Open items:

- The grade's bench is `ccu_eco1`'s twelve runs, so `random +seed=1` runs
  only at the `ccu` level. The surviving mutant is that of releases 1.0 and
  1.1, a clock gate's clock inverted (runs/signoff.rst, Release 1.2 level).
- The grade's layout was made by the same settings for release 1.5. The
  levers that the plan held for
  `disp_ready` to `u_append.out_main` (entry registers and enables at the
  dispatch pins, a strong `disp_ready` tree, the select at the last gate)
  and for the constant banks to the camera subtraction (their placement)
  were not made, because both paths met 870 ps with +53.1 and +33.8 ps in
  the trial of release 1.2 (runs/grade.rst, Trial and Not run or not
  checked).
- The ECO stage's hold margin of 7 ps rests on the 2 ps by which sign-off
  read four descriptor inputs below the flow's extraction on release 1.2's
  layout, and it was not derived again for release 1.5's, where sign-off
  reads +7.0 ps of hold (runs/grade.rst, What failed first).

### `ccu_compact` (release 1.3)

Closed: the scan reorder's fix, settings and sign-off configuration, the
trial, the layout, equivalence, views, own checks, the LEF comparison with
1.1, review rows H1 to H6, and the whole sign-off in the run of `7660596`.
For release 1.5, the layout on the bank choice's tree, its equivalence,
views, own checks, and the whole sign-off at `fc54c37` with SIGNOFF PASS
at 59.33 mW, its views check and LEF comparison (runs/bank.rst).

Open items (runs/compact.rst, Final layout and Figures, and runs/bank.rst):

- The northwest quadrant is at 69.5% with taps on release 1.5's layout,
  under the layout check's 70% limit and above the plan's aim of about 65%
  routed. Moving logic out of the northwest was not tried.
- On release 1.3's layout the hold margin script derived 14 ps, but hold
  buffers of 14 ps took the northwest to 70.0%, over the limit. The ECO
  stage therefore keeps the 10 ps derived on the first layout. Sign-off
  read +4.4 ps of hold on release 1.3's layout and reads +8.0 ps on release
  1.5's, where the script was not run again.
- The congestion map is an estimate from the global route's guides without
  the supply grid.
- The derivative's bench is `ccu_eco1`'s twelve runs, and its surviving
  mutant is the clock-gate inversion of the other levels (runs/signoff.rst,
  Release 1.3 level).

### `ccu_lp` (release 1.4)

Closed: the power patch and its tests, the cycle-by-cycle comparison with
release 1.1, each lever measured on a layout of its own (8.80 and 1.95 mW),
the layout, equivalence, views, the LEF comparison with 1.1, own checks,
review rows I1 to I5, the whole sign-off at 49.84 mW in the run of
`89a0827`, and the release 1.4 run. For release 1.5, the power patch on the
bank choice's tree, the layout, its equivalence, views, own checks, and the
cycle-by-cycle comparison of the RTL and the final netlist with the RTL
without the power patch on all 12 runs, and the whole sign-off at
`fc54c37` with SIGNOFF PASS at 50.44 mW, its views check and LEF comparison
(runs/bank.rst).

Open items:

- Equivalence of release 1.1's RTL with the power patch's netlist ended
  NOT-EQUIVALENT at the six gated SRAM clock pins, which the check compares
  as box pins. The lockstep comparison, the wrappers' assertions and the
  gated-SRAM unit test stand in (tools/README.rst, Equivalence). On
  release 1.5's trees it ended the same way, at the same six pins.
- The data gates' saving is the difference between the layout with the
  SRAM gates alone and release 1.4's layout. 0.93 mW of its 1.95 mW lies in
  a clock tree with 271 fewer buffers, for a cause that was not traced
  (runs/lp.rst, The SRAM gates alone). Neither was measured again on
  release 1.5's layout.
- The levers not needed for the goal (enable flops, the clock tree, hold
  cells, sizing) were not built (Quetta-CCU specification, Release 1.4
  low-power version).
- The tree's skew over all registers was 25.8 ps at SS on release 1.4's
  layout, 0.8 ps over the tree stage's aim (runs/lp.rst, Final layout). On
  release 1.5's layout it is 22.5 ps.
- The level's bench is `ccu_eco1`'s twelve runs, and its mutant survivors
  over the three draws are those of the frozen RTL. The data gates' edge
  count, which catches a gate held open for culled clusters, reads RTL
  names and so runs on the RTL alone (runs/mutants.rst, Release 1.4 draws).

### Release 1.5, `ccu_eco1`, `ccu_1150`, `ccu_compact` and `ccu_lp`

Closed: the bank choice at the frame start's handshake and the model's
`PYRAMID` reset, as a patch after release 1.1's (`eco/ccu_bank.patch`);
its bench case, unit test and model check, each seen to fail on release
1.1's tree (`make bank-selftest`, also in CI); the interface and
integration notes on the ports, registers, resets and the bank rule; the
three layouts and the metal change of `ccu_eco1`, their views and own
checks, and the released record of their views and DEFs (runs/bank.rst,
runs/eco1_bank.rst); review rows K1 to K7, from a review made after the
change was built, whose fixes are to the plan and the interface; row K8,
the software rule for release 1.0, with its three cases on release 1.0's,
release 1.1's and the patched RTL (`make bank-rule-selftest`, also in
CI); the interface's bounds for an APB access around a core reset,
measured on the RTL over five clock pairs (`make apb-reset` and its
self-test, also in CI; runs/apb_reset.rst).

Open items:

- The release run of release 1.5 rebuilt the new layouts and views from a
  clean checkout of `494b808` to their recorded sums and signed off `ccu`
  and `ccu_eco1`. It was stopped during the sign-off of `ccu_1150`, so
  `ccu_1150`, `ccu_compact` and `ccu_lp` have no release sign-off
  (runs/signoff.rst, Release 1.5 run).
- The hold margins of the three settings files (7, 10 and 9 ps) were kept.
  Derived afterwards on the new layouts, the script gives 9, 13 and 9 ps,
  and sign-off met hold on all three, so the layouts were not made again
  (runs/bank.rst, Not run or not checked).
- `ccu` keeps release 1.0's bank choice (above).
- The four levels were changed for the bank choice alone, so `scan_en` is
  still held constant in both sign-off modes (release 1.4.1, below).

### Release 1.4.1, all five levels

Closed: release 1.4's views and routed DEF in the released record; a timing
model of the shift mode at SS and FF for every level, with the reset pins
calibrated, read back against each level's shift mode within 5 ps and seen
to fail on two edited copies; shift SDCs that carry the model's derate lines
and keep the reset exceptions ending at the synchronizers' first stage; the
scan-enable figures and windows of every level; the capture rules; review
rows J1 to J5; this summary with the release history; and the release
1.4.1 run of all five levels, in which every views check of both modes,
every LEF comparison and the released record passed.

Open items:

- Sign-off times `scan_en` in neither mode, because the constraint files
  that would time it are read by every layout stage of every level. Its
  figures come from the project's own session (runs/test_mode.rst, Scan
  enable, and runs/bank.rst for the layouts of release 1.5). Timing it in
  sign-off was left out of release 1.5, which changes the bank choice
  alone.
- The capture rule, one clock per capture edge, is a requirement on the
  tester in the integration notes (Test mode). No simulation or timing run
  checks it, and capture is not constrained as a mode of its own.
- The shift models were compared with sign-off at the hand-off drivers and
  loads only. The views' timing session read every port 5.2 ps off at setup
  until it read the parasitics before the constraints as well, for a cause
  inside the timer that was not traced (runs/test_mode.rst).

## Targets and results

Each column's figures come from the run in its note. Slack comes from
sign-off's slack check and throughput from the bench runs named. Cell
counts, SLVT share and densities come from scripts/measure.py and the
layout check, and clock figures from scripts/clock_report.py. Power and IR
drop rest on the SRAMs' typical-only models and are estimates. A dash marks
a figure that the level's records do not give.

| target | specification | `ccu` (a) | `ccu_eco1` (b) | `ccu_1150` (c) | `ccu_compact` (d) | `ccu_lp` (e) |
|---|---|---|---|---|---|---|
| clock period at SS | | 943 ps | 943 ps | 870 ps | 943 ps | 943 ps |
| setup WNS at SS, both modes | at least 0 | +35.6 ps | +20.7 ps | +21.0 ps | +29.1 ps | +33.4 ps |
| setup TNS at SS | 0 | 0 | 0 | 0 | 0 | 0 |
| hold WNS at FF, both modes | at least 0 | +7.6 ps | +7.6 ps | +7.0 ps | +8.0 ps | +8.8 ps |
| hit throughput, test=all_hits | 1.0 cluster a cycle | 1.0000 | 1.0000 | 1.0000 | 1.0000 | 1.0000 |
| sustained throughput, test=workload | 0.8 cluster a cycle | 0.9989 at 0.012 misses a cluster | 0.9989 | 0.9989 | 0.9989 | 0.9989 |
| miss-path throughput, test=misses | | 0.730 at 0.092 misses a cluster | 0.73 at 0.0917 | 0.7295 at 0.0924 | 0.73 at 0.0917 | 0.73 at 0.0917 |
| power, sustained workload (estimate) | at most 54.5 mW for 1.4 | 60.6 mW | 60.6 mW | 65.3 mW | 59.3 mW | 50.4 mW |
| static IR drop, `VDD` and `VSS` (estimate) | 2% per rail | 0.69%, 0.62% | 0.69%, 0.62% | 0.76%, 0.66% | 0.80%, 0.74% | 0.62%, 0.61% |
| cells, synthesized and routed | 100,000 locked | 73,293, 84,916 | 73,163, 84,916 | 78,457, 90,841 | 75,329, 85,319 | 76,237, 89,417 |
| SLVT share, routed | at most 35% of cells | 15.2% | 15.2% | 15.8% | 12.3% | 13.4% |
| box of the L | 45,118 um2, 38,350 um2 for 1.3 | 45,117 um2 | 45,117 um2 | 45,117 um2 | 38,273 um2 | 45,117 um2 |
| utilization over the L | 53% at the floorplan, 63% for 1.3 | 53.03% at the floorplan, 57.42% routed | 57.42% routed | 53.03% at the floorplan, 59.10% routed | 62.82% at the floorplan, 68.14% routed | 53.03% at the floorplan, 58.58% routed |
| density, northwest, southwest, southeast | under 70% | 56.6%, 55.6%, 46.0% routed | 57.1%, 56.2%, 46.6% without filler | 58.7%, 58.4%, 48.1% of the rows | 69.0%, 65.7%, 51.8% of the rows | 58.8%, 56.7%, 47.0% of the rows |
| hold buffers | | 3,344 | 3,344 | 3,788 | 2,651 | 3,362 |
| `clk` skew at SS | 25 ps in the tree stage | 23.4 ps | 27.4 ps | 23.3 ps | 18.3 ps | 22.5 ps |
| `clk` latency at SS | | 244.6 to 268.0 ps | 244.8 to 272.2 ps | 271.3 to 294.6 ps | 261.9 to 280.1 ps | 274.5 to 297.0 ps |
| clock-network slew, worst pin | 50 ps | 47.0 ps | 47.0 ps | 47.1 ps | 46.3 ps | 41.2 ps |
| router markers, final check | 0 | 0 | 0 | 0 | 0 | 0 |
| DRC, LVS | clean | clean | clean | clean | clean | clean |
| equivalence with the RTL | proved | placed netlist | final netlist | placed and final netlists | placed and final netlists | placed and final netlists |
| ports in every cycle against release 1.1 | equal, for 1.4 | - | - | - | - | equal on all 12 runs |
| scan chains | 16, chains 0 to 14 within one flop | 15 of 983 or 984 flops on `clk`, one of 86 on `pclk` | 15 of 984 or 985 on `clk`, one of 86 on `pclk` | as `ccu` | as `ccu` | as `ccu` |
| unknowns after reset | none on control outputs | none | none | none | none | none |
| coverage, lines and branches | 90% | 99.1%, 97.5% | 99.3%, 98.2% | 99.3%, 98.2% | 99.3%, 98.2% | 99.1%, 97.9% |
| mutants caught, all and control, default draw | 85%, 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| timing views, functional (f) | within 5 ps of sign-off | passed | passed | passed | passed | passed |
| timing views, shift mode (g) | within 5 ps of sign-off | passed | passed | passed | passed | passed |
| `scan_en` window around a `clk` edge, before and after (g) | figure for the level above | 419.3, -26.2 ps | 419.9, -26.1 ps | 386.3, -24.1 ps | 408.6, -25.4 ps | 415.1, -21.9 ps |
| `scan_en` window around a `pclk` edge, before and after (g) | figure for the level above | 202.4, -13.9 ps | 202.4, -13.9 ps | 163.9, -11.7 ps | 172.4, -5.5 ps | 194.5, -10.5 ps |

- (a) Whole sign-off run of commit `1395a3a` at 16 draw slots
  (runs/signoff.rst, Closure run). Every release run since rebuilt its
  routed DEF exactly (SHA-256 `9fc7d255c2a9ab1b`).
- (b) Release 1.5's layout (routed DEF SHA-256 `aadc644904075e45`): the
  whole sign-off run of `ccu_eco1` at commit `2bc81f1` with `--record`, its
  own checks, views check and `make scan-enable` stage
  (runs/eco1_bank.rst, and runs/signoff.rst, Release 1.5 levels). Release
  1.1's figures are in runs/eco1.rst and runs/signoff.rst, Release 1.1
  level.
- (c) Release 1.5's layout: the whole sign-off run of `ccu_1150` at commit
  `fc54c37` with `--record`, its own checks, its views check and its
  `make scan-enable` stage (runs/bank.rst, which also gives release 1.2's
  figures, and runs/signoff.rst, Release 1.5 levels).
- (d) Release 1.5's layout (routed DEF SHA-256 `2a062f6bedbc58fc`): the
  whole sign-off run of `ccu_compact` at commit `fc54c37` with `--record`,
  its own checks, views check and `make scan-enable` stage (runs/bank.rst,
  and runs/signoff.rst, Release 1.5 levels). Release 1.3's figures are in
  runs/compact.rst and runs/signoff.rst, Release 1.3 level.
- (e) Release 1.5's layout (routed DEF SHA-256 `cd9e4495524d2632`): the
  whole sign-off run of `ccu_lp` at commit `fc54c37` with `--record`, its
  own checks, views check and `make scan-enable` stage (runs/bank.rst, and
  runs/signoff.rst, Release 1.5 levels). Release 1.4's figures are in
  runs/lp.rst and runs/signoff.rst, Release 1.4 level.
- (f) For the levels of release 1.5, the views checks against their
  release 1.5 sign-offs (runs/bank.rst, runs/eco1_bank.rst). For the others, the views checks
  after the release 1.4 run (runs/signoff.rst, Release 1.4 run).
- (g) For the levels of release 1.5, that release's views and scan-enable
  stages and views checks (runs/bank.rst, runs/eco1_bank.rst). For the others, the views and
  scan-enable stages of commits `e231c2c` and `63a09dd` on the released
  layouts, and the shift views checks against each level's
  last whole sign-off run (runs/test_mode.rst), repeated to the same figures
  by the release 1.4.1 run (runs/signoff.rst, Release 1.4.1 run). The window is the time
  before and after each edge, counted from the clock's mean arrival, in
  which `scan_en` must not change at the block's pin (integration notes,
  Test mode).

The figures behind each column (seeds of the mutant draws, SLVT share
by stage, SRAM power, chain lengths) and the reason why the miss-path figure
sits at the bank bound are given in Release history, sections Release 1.0
to Release 1.4.

## Releases

Each release is named by the full hash of the commit that records its
release run and adds its row to this table. Tags made in earlier clones did
not reach later clones, so no tag is claimed. Every release run was made
with `make signoff` under the release bars on a clean checkout of the
commit given, rebuilt every level from the checkout and compared each with
its own rows of runs/signoff.csv (Release history, section Release runs).

| release | commit | release run | contents |
|---|---|---|---|
| 1.0 | `ba0e7be79466689aa4efffe3589ef9929191b6e6` | clean checkout of `d99328d4dd73205a9b20c2d32410df1583803bc0`: SIGNOFF PASS on 1 level, 38 minutes | the first hand-off of `ccu` |
| 1.0.1 | `da15dfee8d7f0682c7f1ee3f0799fc9f9c4a108c` | clean checkout of `b294e191258dfa05c0c38706697879cc6e4944a6`: SIGNOFF PASS on 1 level, 52 minutes | new timing views on the same layout |
| 1.1 | `d7227cb8ee7178c4e5372ff6b115f293d8569726` | clean checkout of `ca28d24aa12dfea0a4b4f0ee90a152d17f7652ab`: SIGNOFF PASS on 2 levels, 85 minutes | `ccu_eco1`, bit 56 of the dispatch entry |
| 1.2 | `83e23fbc8898007ae0d3914d5edc7cff0e571dff` | clean checkout of `24d970364d892a7e8ae47998f359b7888c05d2bb`: SIGNOFF PASS on 3 levels, 153 minutes | `ccu_1150`, the 1.15 GHz speed grade |
| 1.3 | `892146d0bda1d3531a5c38394ee056e1f08c72d0` | clean checkout of `9df50ace57ddb345966e722015d86d2af718c0d3`: SIGNOFF PASS on 4 levels, 197 minutes | `ccu_compact`, the compact derivative |
| 1.4 | `a280568ccab4d77a0dfb717520eb80231aef6e73` | clean checkout of `01ee9f431f0845a374744607e1fb3afa535093bc`: SIGNOFF PASS on 5 levels, 240 minutes | `ccu_lp`, the low-power version |
| 1.4.1 | the commit that adds this row to `7313fad2921ece6e0977d94a8233b7dae10c2957` | clean checkout of `7313fad2921ece6e0977d94a8233b7dae10c2957`: SIGNOFF PASS on 5 levels, 262 minutes, 30.8 GB peak | shift-mode timing models and `scan_en` figures for all five levels, the README as a summary |

Release 1.5 has no row: its four changed levels were signed off one at a
time in the working build (runs/signoff.rst, Release 1.5 levels). Its
release run rebuilt every level from a clean checkout of `494b808` to the
recorded sums, but signed off only `ccu` and `ccu_eco1` before it was
stopped (runs/signoff.rst, Release 1.5 run).

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs its parts three at a time, each in its own build folder, once the
patched trees are built. With `.ci/run` and an empty HOME it passed in 16.4
minutes on a fresh clone of `32e6f43` with the machine otherwise idle, in
19.9 minutes on `df17a61` beside two mutant draws and a rebuild of the
released views, and in 18.0 minutes on `7313fad` beside the build half of
the release 1.4.1 run, so no part moved to `make signoff`. For release 1.5
it passed in 37.1 minutes on `9093caf` beside a whole sign-off, with the two
patched trees built one after the other, and in 21.5 minutes on `23110d8`,
which builds them side by side, at a lower priority beside the whole
sign-off of `ccu_lp`, and in 39.5 minutes on `99c91a8` beside the power,
simulation and DRC checks of the whole sign-off of `ccu_compact`. On
`473b189`, with the machine otherwise idle, it passed in 20.4 minutes, and
in 30.6 minutes on `2bc81f1` beside the whole sign-off of `ccu_eco1`, and
in 21.0 minutes on `a7b34ab` with the machine otherwise idle. It passed
in 28.9 minutes on `494b808` and in 23.9 minutes on `df4c64f`, each beside
the level builds of the release 1.5 run.

| level | parts of `make ci` |
|---|---|
| `ccu`, `ccu_eco1` | sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, the rounding check and the unit tests, the flow through placement with its gate checks, the layout check, equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, and the reset and scan simulations |
| `ccu_1150`, `ccu_compact` | sign-off's lock and design checks, each level's synthesis and placement, the layout check, equivalence of its placed netlist with the patched RTL and the early sign-off run on its placed DEF |
| `ccu_lp` | sign-off's lock, design, bench, coverage and mutants (its RTL differs from release 1.1's), the patched tree's unit tests with the gated-SRAM test (`make lp-unit`), the cycle-by-cycle comparison with the same RTL without the power patch, on the RTL with the data gates' edge count (`make lp-lockstep`), synthesis and placement, the layout check, equivalence of the placed netlist and the early sign-off run |
| release 1.5 | `make bank-selftest`: the intake unit test at 16, 32 and 48 slots on the bank choice's tree, and the `bank_swap` bench case, its second stalled sequence alone, the intake unit test and the model check of `PYRAMID` passing on that tree and failing on release 1.1's |

`make signoff` builds and checks the five levels side by side, three makes
of four threads each with the low-power version after the compact
derivative, and then runs the whole sign-offs of `ccu`, `ccu_eco1`,
`ccu_1150`, `ccu_compact` and `ccu_lp` one after another. One whole
sign-off of `ccu_lp` took 40 minutes with up to 31 GB in use on the machine
(other builds ran beside it, and its largest process held 12.2 GB), so two
do not fit side by side in its 47 GB.

| level | built and checked by `make signoff` |
|---|---|
| `ccu` | synthesis, layout, clock tree, routing, ECO, fill, GDS, the hand-off views (`make handoff`: GDS, LEF, Liberty at SS and FF for the functional and the shift mode, netlist, SPEF, and a stand-alone SDC for each mode and corner), the `scan_en` timing, the clock report, the layout measurements and the reset and scan simulations on the routed netlist |
| `ccu_eco1` | after `ccu`, the bank choice's tree and its synthesis, release 1.1's ECO stage on the released database and release 1.5's on its result, equivalence of the level's netlist, its views (`make eco1-handoff`), the checks on its layout (`make eco1-checks`) and the `scan_en` timing |
| `ccu_1150`, `ccu_compact` | the bank choice's tree (`make bank-tree`), synthesis and flow under `flow/ccu_1150.mk` or `flow/ccu_compact.mk`, equivalence of the final netlist, views (`make grade-handoff`, `make compact-handoff`), own checks (`make grade-checks`, `make compact-checks`: clock report, measurements, reset and scan simulations, layout check) and the `scan_en` timing |
| `ccu_lp` | the power patch's tree (`make lp-tree`), synthesis and flow under `flow/ccu_lp.mk`, equivalence of the final netlist, views (`make lp-handoff`), own checks (`make lp-checks`), the `scan_en` timing and the cycle-by-cycle comparison of the final netlist with the RTL without the power patch (`make lp-lockstep-netlist`) |

`make signoff SIGNOFF_FLAGS=--release` is the release run, and
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv after a change that moves
the figures. `make views-check` reads the hand-off LEF, the functional
Liberty and SDC against the last sign-off run's functional mode, and the
shift models and SDC against its shift mode, as a black box, and
`make eco1-views-check`, `grade-views-check`, `compact-views-check` and
`lp-views-check` do the same for the other levels (`views-check-selftest`
and its `eco1-`, `grade-`, `compact-` and `lp-` forms show the shift check
failing on two edited copies). `make scan-enable` (and its level forms)
times `scan_en` in the shift mode with its constant lifted.
`make grade-lef-check` and `make lp-lef-check` compare the level's abstract
with 1.1's, `make compact-lef-check` by pin edges and order and supply
straps, and `make released-check` compares the views and routed DEFs of
releases 1.0 to 1.4, the shift views of release 1.4.1 and the four layouts
of release 1.5 with the sums in runs/released_views.sha256. The power breakdown of any run with
the power check is
`python3 scripts/power_breakdown.py build/signoff/NAME --units`.

Other targets: `synth`, `sizes`, `layout`, `equiv`, `cases`, `unit`,
`model` (Murphi models, outside CI), `eco-tree`, `eco-unit`,
`eco-selftest`, `bank-tree`, `bank-unit`, `bank-second-selftest`, `bank-rule-selftest`, `apb-reset`, `apb-reset-selftest`, `eco1-equiv-selftest`,
`eco1-layout-check`, `eco1-bank-layout`,
`eco1-picture`, `eco1-bank-picture`, `grade-kinds`, `grade-hold-margin`, `grade-picture`, `grade-lef-selftest`,
`grade-840-cts`, `compact-kinds`, `compact-trial` (global route of the
placed design and its congestion map), `compact-trial-picture`,
`compact-picture`, `compact-hold-margin`, `compact-lef-selftest`,
`released-check-selftest`, `lp-power` (sign-off's power check alone),
`lp-trial`, `lp-kinds`, `lp-picture`, `lp-hold-margin`, `lp-unit-selftest`,
`lp-lockstep-selftest`, `lp-lockstep-gate-selftest`, `lp-sram-power` (the
layout with the SRAM gates alone and sign-off's power check on it) and
`lp-equiv-release` (the RTL without the power patch against the power
patch's netlist, which ended NOT-EQUIVALENT at the gated SRAM clock pins on
release 1.4's trees).

## Tools

`signoff` (version 1.6d) is the project's sign-off and a required tool. The
synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each runs are named in tools/README.rst. Verilator,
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
| doc/ | specification, interface, arithmetic, workload, protocol models, review, integration notes, release history (releases.rst) |
| eco/ | release 1.1: the patch to the frozen tree, the level's design file and its make rules; the design files of the speed grade and the compact derivative; release 1.4: the power patch, applied after release 1.1's, its design file and the rules of its tree and unit tests |
| runs/ | the run table, run records and the sign-off figures |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
