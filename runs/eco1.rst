Release 1.1 change on the released layout
=========================================

The change puts the constant bank into bit 56 of the dispatch entry with
spare cells and metal alone (Quetta-CCU specification, Release 1.1 change).
It is the stage ``make eco1-layout`` (``flow/eco1.tcl``), which reads the
released routed and filled database, connects spare cells, routes the
changed nets again and writes ``build/eco1/backend``. The released routed
DEF keeps its SHA-256 ``9fc7d255c2a9ab1b``. The figures below come from the
stage's own timing (extraction from the routed wires) unless a line names
sign-off.

Cells and nets
--------------

32 spare cells are used: 2 SDFHx1, 3 AO22, 4 AO21, 8 NOR2, 2 NAND2, 7 INV
and 6 BUF. 27 of them sit in ``spare_southeast_00`` and
``spare_southeast_01``, 38.3 and 43.6 um from the centre of the dispatch
output registers. The other two groups give one buffer each
(``spare_northwest_13``, ``spare_northwest_11``) for the scan links. The
layout check (``make eco1-layout-check``) counts the same cells from the
DEF.

The stage changed the pins of 47 nets, 31 of them new, and the router
drew 3 further nets again. Sign-off's frozen check counts 50 nets
rerouted, 0 cells added, removed, moved or resized, and no change to the
ports, placement, base layers, clock tree, pins, pin order, outline, or
V7, M8, V8 and M9. The changed wires lie on M1 to M7. The router's final
check left no marker, and its antenna check found no violation.

.. list-table::
   :header-rows: 1

   * - released net with new pins
     - what it gains
   * - ``net1882`` (disp_ready after its input buffer)
     - the spare buffer that feeds both last gates
   * - QN nets of ``disp_valid_q``, ``spare_valid``, ``stage_valid``,
       ``out_room``, ``stage_append``, ``stage_bank``
     - one spare gate input each
   * - ``disp_data[56]``
     - a spare buffer as its driver, in place of the tied buffer
   * - two scan links in chains 12 and 13, and two scan enable nets
     - the new flops and their spare scan buffers
   * - four group tie nets
     - fewer loads

Timing
------

.. list-table::
   :header-rows: 1

   * - path
     - released
     - release 1.1
   * - ``disp_ready`` to ``u_append.out_main[35]``, setup at SS, sign-off
     - +35.6 ps
     - +22.4 ps
   * - the same, this stage's timing
     - +33.6 ps
     - +19.0 ps
   * - ``disp_ready`` to ``main_bank`` and ``spare_bank``, setup at SS
     -
     - +229.2 and +228.6 ps
   * - ``main_bank`` and ``spare_bank`` D, hold at FF
     -
     - +14.5 and +14.8 ps
   * - the new scan links into and out of the flops, hold at FF
     -
     - +43.8 ps or more
   * - ``disp_data[56]``, setup at SS
     - constant
     - +203.6 ps
   * - worst setup and hold of the block, sign-off, both modes
     - +35.6 and +7.6 ps
     - +22.4 and +7.6 ps

In this stage's timing the released worst path loses 14.6 ps to the new
branch of ``net1882``, and 13.2 ps in sign-off's.
Its input buffer (``input239``, BUFx3) drove 4.2 fF and now drives 10.7 fF,
so its delay grows from 23.2 to 28.7 ps and its slew from 17 to 35 ps,
which slows the next AND2 from 25.4 to 33.6 ps. The rest of the path is
unchanged:

.. code-block:: text

   before   4    4.2   17.4   23.2  781.4 v input239/Y (BUFx3_ASAP7_75t_SL)
            2    1.5   13.3   25.4  806.8 v u_append._1998_/Y (AND2x2_ASAP7_75t_SL)
   after    5   10.7   35.3   28.7  787.4 v input239/Y (BUFx3_ASAP7_75t_SL)
            2    1.5   14.0   33.6  821.0 v u_append._1998_/Y (AND2x2_ASAP7_75t_SL)

What failed first
-----------------

The first stage wired disp_ready to the inverter and both AO22 gates
directly, and stitched each new flop between two chain flops with plain
wires. The released path fell to +16.0 ps, hold at the new flops was
+1.1 ps, and the block's worst setup was -54.3 ps: the QN net of
``u_datapath.u_view.g_row[2].u_partial.y[2]``, a datapath register that
became the start of a new scan link, carried 125 um of new wire, and its
functional paths into ``u_view.g_row[2].u_sum`` missed by up to 54 ps.
The chains of the shorter length (12 to 14) all run in the northwest,
80 to 120 um from the groups. Each scan link is now driven by a spare
buffer at both ends, so no functional net carries its wire, and
disp_ready enters through one spare buffer, which leaves one new pin on its
net and gives the hold margin above.

The first equivalence run compared a layout whose flops stored the bank
inverted, with QN driving the pin and the logic. The check ended without an
answer after 15 minutes (no relation between the registers found, most of
all for ``spare_bank``), and a second run with the reset named had none
after 17 minutes. The flops now store the bank as synthesis does, and the
equivalence job names them as the registers they implement
(``register_map.txt`` of the stage); the proof then took one minute.

The check was seen to fail twice. A copy whose last AO22 of ``main_bank``
selects the wrong way round ended with no answer (exit code 2) after 16
minutes, which fails the target but shows no difference. A copy whose
``disp_data[56]`` buffer reads the main flop's QN was refuted
(``Verdict: NOT-EQUIVALENT (exit 1)``) in about seven minutes, and
``make eco1-equiv-selftest`` demands that verdict.

Checks on the ECO layout
------------------------

``make eco1-checks`` ran on the ECO layout and passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, every clock pin at SS, TT and FF in both modes
     - 0 of 17,686 ``clk`` and 0 of 97 ``pclk`` pins over 50 ps; ``clk`` at
       SS 244.8 to 268.1 ps, skew 23.3 ps (23.4 released), worst slew 47.0 ps
   * - measurements
     - 84,916 cells, 12,631.0 um2, 15.2% SLVT, as released
   * - four-state reset simulation, patched RTL and ECO netlist
     - control outputs known at 188 ``clk`` and 35 ``pclk`` edges
   * - scan shift through every chain of the ECO netlist, used spare flops
       listed
     - 16 chains, 14,845 flops, chains 0 to 13 of 984 and 14 of 983
   * - layout check, used spare flops listed
     - 9 of 9, 32 used spare cells, chains within one flop, region density
       57.1, 56.2 and 46.6% without filler

The scan check fails on the same netlist without the list ("2 spare flops
off clk, with a data input not tied low or on a chain") and with only the
main flop listed ("1 spare flops ..."). The layout check failed, in edited
copies of the ECO DEF, without the list, with one flop taken off its chain,
with both flops in chain 12 ("chains 0 to 14 range from 983 to 985"), with
one flop unlisted, and with a spare NAND2 half connected. A used gate may
keep an input tied low only where its other inputs still change its output;
``spare_southeast_01_ao21_0`` keeps B low and acts as an AND2, and a NOR2 or
the OR side of an AO gate with one input tied would pass the same rule.
Equivalence (``make eco1-equiv``) proved the ECO netlist equal to the
patched RTL in about a minute, and the whole sign-off of ``ccu_eco1``
passed (run record Whole sign-off runs, Release 1.1 level).
