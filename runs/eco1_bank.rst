Bank choice in metal on release 1.1's layout
============================================

Release 1.5 brings ``ccu_eco1`` to the bank choice at the descriptor
handshake (Quetta-CCU specification, Release 1.5 bank choice at the
handshake) with a second metal-only change on release 1.1's routed and
filled database. It is the stage ``make eco1-bank-layout``
(``flow/eco1_bank.tcl``), which reads ``build/eco1/backend``, connects spare
cells, routes the changed nets again and writes ``build/eco1/bank/backend``.
Release 1.1's ECO DEF keeps its SHA-256 ``4c2e01807ff6a2df`` and release
1.0's routed DEF ``9fc7d255c2a9ab1b``. The level's RTL is the tree with both
patches (``make bank-tree``), which ``ccu_1150``, ``ccu_compact`` and, under
the power patch, ``ccu_lp`` also take. The figures below come from the
stage's own timing (extraction from the routed wires) unless a line names
sign-off. The stage ran at four threads, and a run at eight gave the same
DEF (``aadc644904075e45``).

Where the change is made
------------------------

Synthesis merged the released bank choice into the logic around the bank
registers, so the stage finds the nets from the registers they feed, checks
what drives and loads them, and fails where it finds another structure:

.. list-table::
   :header-rows: 1

   * - released net
     - what it carried
     - found from
     - its loads now
   * - ``_4509_``
     - a frame start of the head moving into the datapath
     - A2 of the enable gate of ``u_regs.g_counter[3]`` (``CNT_NOCOMMIT``)
     - none; the swap gate and the enable gate read the new terms
   * - ``_4510_``
     - ``load``, the head moving into the datapath
     - the AND2 of the in-flight count logic that reads the bank's complement
     - the intake's own logic; its two in-flight pins read ``enter_valid``
   * - ``_4654_``
     - complement of the bank that the head takes
     - the inverter in front of bit 38 of ``u_intake.out_meta``
     - the released inverter and the two new ones; its three in-flight pins
       read ``enter_bank``'s QN
   * - ``_4655_``
     - the bank that the head takes
     - D of bit 38 of ``u_intake.out_meta``
     - the active-bank register; bit 38 reads the head's stored bank

Five spare flops become the RTL's new registers, and the equivalence job
names them so (``register_map.txt`` of the stage, with release 1.1's two):

.. list-table::
   :header-rows: 1

   * - spare flop
     - register
     - clock
   * - ``spare_inner_corner_12_scan_flop_0``
     - ``u_intake.frame_nocommit``
     - ``clk``, as placed
   * - ``spare_inner_corner_12_scan_flop_1``
     - ``u_intake.enter_valid``
     - ``clk``, as placed
   * - ``spare_inner_corner_00_scan_flop_0``
     - ``u_intake.enter_bank``
     - ``clk``, as placed
   * - ``spare_northwest_00_scan_flop_0``
     - ``u_intake.g_entry[0].stored_bank``
     - ``clknet_leaf_6_u_intake__0393_``, 32.8 um from the flop
   * - ``spare_northwest_00_scan_flop_1``
     - ``u_intake.g_entry[1].stored_bank``
     - ``clknet_leaf_6_u_intake__0394_``, 33.3 um from the flop

32 spare cells are used: 5 SDFHx1, 2 AO22, 2 AO21, 4 NOR2, 2 NAND2, 6 INV
and 11 BUF, 10 of the buffers on the scan links. The stage changed the pins
of 68 nets. Sign-off's frozen check against release 1.0's DEF found no
cell added, removed, moved or resized, and no change to the ports,
placement, base layers, pins, pin order, outline, or V7, M8, V8 and M9. Its
clock tree item lists the two entry-bank flops, each moved from
``clkbuf_leaf_116_clk`` to a leaf of its entry's gated clock, and the
configuration excepts them with that reason. The router's check left no
marker, and the antenna check found no violation.

What failed first
-----------------

The first run took the three free groups nearest the active-bank register
(``spare_inner_corner_12``, ``_13`` and ``_08``), read the frame bit after
its hold buffers at the first entry's D pin, and took the handshake from
the intake's NAND2 of ``desc_valid`` and ``desc_ready``'s register. The
stage's worst setup fell from +19.0 to -105.0 ps:

.. code-block:: text

        4   17.0  290.7  208.0  936.5 v hold10725/Y (HB3xp67_ASAP7_75t_R)
        1    0.8   63.4   65.8 1002.2 ^ spare_inner_corner_12_nand2_0/Y (NAND2x1_ASAP7_75t_L)
        ...
                            1217.6   data arrival time, u_regs.active_bank D
                            -105.0   slack (VIOLATED)

The hold buffer drove 110 um of new wire. The released worst input path,
``desc_valid`` to ``u_intake.desc_ready_q`` (+80.8 ps), fell to -8.9 ps,
because its NAND2 now drove 14.7 fF and its output slew of 190 ps slowed
the full adders behind it. 22 pins broke the 320 ps slew limit (up to
396.8 ps), all on the hold buffers' new wires, and the scan input of one
entry-bank flop, clocked from a leaf 103 um away, missed hold by 3.7 ps.

The second run placed the handshake terms in ``spare_northwest_00``, between
the entry gates and the bank register, took the handshake as the OR of the
two entries' gate enables (more than 200 ps to spare), and read the frame
bit at its input buffer: -28.2 ps, with an AO21 (56.3 ps), an INVx1 driving
13.5 fF to the swap gate (83.5 ps) and the released inverter in front of
the bank register driving 14.6 fF to the new flops (83.6 ps). The third run
made the frame start's term one AO22 of both enables with the frame bit and
drove its wire with a spare buffer: +12.9 ps at the bank register. The
stage now also inverts the released complement of the bank in each group
that holds a bank register, since its AO22x2 had no other load left, so the
released inverter keeps its short wire. The three trials ran by hand at
eight threads and were not kept.

Timing
------

.. list-table::
   :header-rows: 1

   * - path, this stage's timing
     - release 1.1
     - release 1.5
   * - ``desc_valid`` to ``u_regs.active_bank``, setup at SS
     - from registers
     - +55.6 ps
   * - ``desc_data[200]`` to ``u_regs.active_bank``, setup at SS
     - from registers
     - +77.1 ps
   * - ``desc_valid`` to the entry banks and ``enter_bank``, setup at SS
     -
     - +71.1, +74.2 and +82.2 ps
   * - into ``enter_valid``, setup at SS
     -
     - +31.2 ps
   * - ``desc_valid`` to ``u_intake.desc_ready_q``, setup at SS
     - +80.8 ps
     - +80.6 ps
   * - into ``u_regs.shadow_committed`` and bit 38 of ``u_intake.out_meta``,
       setup at SS
     -
     - +112.0 and +148.1 ps
   * - D of the five new flops, hold at FF
     -
     - +64.8 ps or more
   * - their scan inputs, hold at FF
     -
     - +10.8 ps or more (the second entry's bank)
   * - worst setup and hold of the block
     - +19.0 and +7.4 ps
     - +19.0 and +7.5 ps

The worst setup path is still release 1.1's, ``disp_ready`` to
``u_append.out_main``.

Checks and sign-off
-------------------

``make levels-eco1`` built the level at commit ``2bc81f1``: the synthesis
of the RTL with both patches (73,169 cells, 14,850 registers), the
equivalence of the level's netlist with it (proved in about a minute and a
half), the views, and the project's own checks, which passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, every clock pin at SS, TT and FF in both modes
     - 0 of 17,686 ``clk`` and 0 of 97 ``pclk`` pins over 50 ps; ``clk`` at
       SS 244.8 to 272.2 ps, spread 27.4 ps (23.3 in release 1.1), worst
       slew 47.0 ps; the latest register is
       ``spare_northwest_00_scan_flop_1``
   * - measurements
     - 84,916 cells, 12,631.0 um2, 15.2% SLVT, as in release 1.1
   * - four-state reset simulation, RTL with both patches and the level's
       netlist
     - control outputs known at 188 ``clk`` and 35 ``pclk`` edges
   * - scan shift through every chain, used spare flops listed
     - 16 chains, chains 6, 10, 11 and 12 of 985 flops, the others on
       ``clk`` of 984, chain 15 of 86
   * - layout check, used spare flops listed
     - 9 of 9, 14,850 scan flops, region density 57.1, 56.2 and 46.6%
       without filler, as in release 1.1
   * - ``scan_en`` timing in the shift mode
     - none negative; window around a ``clk`` edge 419.9 ps before to
       -26.1 ps after (418.2 and -26.3 in release 1.1)

``make eco1-equiv-selftest`` then refuted both edited copies of the
netlist (tools/README.rst, Equivalence). The whole sign-off of
``ccu_eco1`` (``-j 8``, with ``--record``, a CI run beside it at a lower
priority for its first 31 minutes) passed in 75 minutes:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 425 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  clocks       16 of 16 items passed, 4466 s
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 117, with no bound
   figures: ... synth_cells=73163 ... wire_length_um=4.3688e+05 power_mw=60.595 period_ns=0.943 setup_slack_ns=0.020736 hold_slack_ns=0.00759 timed_endpoints=61052 ...
   SIGNOFF PASS ccu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - release 1.1
     - release 1.5
   * - setup at SS, both modes
     - +22.4 ps
     - +20.7 ps
   * - hold at FF, both modes
     - +7.6 ps
     - +7.6 ps
   * - power on the sustained workload (estimate)
     - 60.59 mW
     - 60.60 mW
   * - static IR drop, ``VDD`` and ``VSS`` (estimate)
     - not listed
     - 0.69% and 0.62%
   * - ``clk`` port registers, spread at SS
     - not listed
     - 10.5 ps of the 47.15 ps allowed, latest
       ``spare_northwest_00_scan_flop_1``
   * - wire length
     - 435,819 um
     - 436,883 um
   * - coverage, lines and branches
     - 99.1% and 97.5%
     - 99.3% and 98.2%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The worst setup path is still release 1.1's, ``disp_ready`` to
``u_append.out_main[35]``, through the same cells. The stage's own timing
read it at +19.0 ps before and after the change, and sign-off reads it
1.7 ps lower than on release 1.1's layout. Against release 1.1's DEF the
change redrew the wires of 70 nets, none of them on that path, but two in
the append unit (``u_append._0221_`` and a scan link of release 1.1), so
the difference lies in sign-off's extraction of the wires around the path.
It was not traced further. ``make eco1-views-check`` then passed in both
modes against this run, and the LEF and hand-off SDCs equal release 1.1's
(``make released-check``, 71 of 71 files as recorded). The entry-bank flops are
port registers, since ``desc_data`` reaches their D pins, and the later
one is the latest port register of ``clk``. Coverage and mutants are those
of the tree with both patches, which ``ccu_1150`` and ``ccu_compact`` also
read.

Not run or not checked
----------------------

- The release run of release 1.5 rebuilt the level from a clean checkout
  to the recorded DEF and views and gave SIGNOFF PASS on it (runs/signoff.rst,
  Release 1.5 run).
- The layout check allows, as for release 1.1, a used gate whose inputs
  are all on nets; it would also pass an AO21 used as an OR2 with a
  different net on one of its two AND inputs, which the equivalence would
  then refute.
- ``ccu`` keeps release 1.0's layout and bank choice, because both metal
  changes start from it.
