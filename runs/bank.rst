Bank choice at the handshake
============================

Release 1.5 mends the frame start's bank choice and the model's reset value
of ``PYRAMID`` (Quetta-CCU specification, Release 1.5 bank choice at the
handshake), and lays out ``ccu_1150``, ``ccu_compact`` and ``ccu_lp`` anew
from the patched tree. The tests below ran at commit ``00912cd`` and the
layouts and sign-offs at ``fc54c37``, in the working build, with four
threads for each flow and eight for each sign-off.

Cause
-----

In release 1.1's ``ccu_intake``, ``frame_swap``, ``frame_nocommit`` and
``enter_bank`` were formed from ``load``, the head of the two-entry intake
buffer moving into the datapath, and from the lock at that moment. The
buffer moves on only while the datapath does not stall, so a frame start
held behind a stall had been accepted at the pins but had not yet tested the
lock. Held there behind a stalled dispatch port with 561 clusters ahead of
it, the frame start took a ``COMMIT`` written 1,000 cycles after its
handshake. With an earlier commit, ``STATUS`` still showed the old bank
active and locked 300 cycles after the frame start's handshake, so a
``COMMIT`` written then found the shadow bank locked already and changed
nothing.

The patch forms the lock test, the swap and the bank from the handshake at
the pins and the descriptor's frame-start bit, stores the bank with each
buffer entry, and raises the chosen bank's in-flight count and
``CNT_NOCOMMIT`` from registers one edge after the handshake. The new
combinational path is a few gates from ``desc_valid``, ``desc_ready``'s
register and ``desc_data[200]`` to the active-bank and lock registers and
the buffer's bank bits. At 870 ps on the speed grade's layout, sign-off's
setup slack at SS from ``desc_data[200]`` is +123.4 ps to
``u_regs.active_bank`` and +143.0 ps to the buffer's bank bits.

The model's banks set ``wlog`` and ``hlog`` to 1 at reset, so ``PYRAMID``
read ``00110000`` and a cluster of a bank committed without a ``PYRAMID``
write was depth-tested at level 0. Both now reset to 0, and the datapath
finds no usable level while either is 0.

Tests before and after
----------------------

``make bank-selftest`` runs the patched tree's tests on it and on release
1.1's tree. The run of the ``bank_swap`` case without its first stalled
sequence was first made once by hand on a throwaway copy of the case
generator, to show the second sequence failing alone. Now
``make bank-second-selftest``, a part of ``make bank-selftest``,
writes that case with ``tests/bank/second_sequence.py`` from the patched
generator: the second sequence after a first swap and 24 tile misses, the
misses because the testbench's reset check needs a depth cull before it.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.1's tree
     - patched tree
   * - ``bank_swap`` case, bench on the RTL
     - fails: ``dispatch entry 942 is 01000002000003c7, expected 00000002000003c7: constant bank 1 in bit 56, expected 0``, the held frame start
     - passes, 189,835 ``clk`` cycles, 4,275 descriptors taken
   * - the case without its first stalled sequence, by hand
     - fails: ``APB read of 004 returned 00000002, expected 00000009 under mask 00000003``, 300 cycles after the committed frame start's handshake
     - not run apart
   * - the second sequence alone (``make bank-second-selftest``)
     - fails: ``APB read of 004 returned 00000003, expected 00000008 under mask 00000003`` at ``clk`` cycle 8,001, 300 cycles after the committed frame start's handshake
     - passes, 182,687 ``clk`` cycles, 9,047 descriptors taken
   * - intake unit test at 16 slots
     - fails: ``frame_swap=0 for push=1 frame=1 committed=1``
     - passes at 16, 32 and 48 slots, 689 swaps, 152 frame starts without a commit
   * - ``tests/model/check_pyramid.py``
     - fails 4 of its items: ``PYRAMID of the shadow bank after reset reads 00110000, expected 0``, and the sphere at (0, 0, 10) is culled at level 0 after a tile request
     - passes

The patched cases differ from release 1.1's in ``bank_swap`` alone. Under
release 1.1's model the new case culls 9 more clusters and fetches one more
tile, and its first ``PYRAMID`` read expects ``00110000``.

Sign-off's function checks on ``ccu_1150`` passed on the patched tree
before the layouts: the twelve bench runs at 1.0000, 0.9989 and 0.7295
clusters a cycle, coverage at 99.3% of lines and 98.2% of branches, and
the default mutant draw with 29 of 30 caught and every control mutant
caught. The survivor is the clock-gate inversion of the other levels.

Layouts
-------

Each level's flow ran from synthesis with its settings unchanged, four
threads a flow, the three side by side beside the rebuild of ``ccu`` and
``ccu_eco1``. Every stage reran, since the RTL changed, and each took
about 15 minutes to the routed database, with its views, equivalence,
own checks and ``scan_en`` timing after it. The routed DEFs are
``11025fa29331727e`` (``ccu_1150``), ``2a062f6bedbc58fc`` (``ccu_compact``)
and ``cd9e4495524d2632`` (``ccu_lp``), and the rebuilt ``ccu`` and
``ccu_eco1`` DEFs kept their release sums. The router's check left no
marker and the antenna check no net on any of the three.

.. list-table:: flow figures, at the end of each stage (ps)
   :header-rows: 1

   * - level
     - setup after the tree
     - setup after routing
     - hold after routing
     - setup and hold after the ECO stage
   * - ``ccu_1150``
     - +5.0
     - +13.4
     - -0.5
     - +13.4, +7.1
   * - ``ccu_compact``
     - +24.3
     - +24.1
     - +7.5
     - +24.1, +10.2
   * - ``ccu_lp``
     - +20.6
     - +25.4
     - +6.4
     - +25.4, +9.0

.. list-table:: release 1.4.1 layouts against release 1.5
   :header-rows: 1

   * - figure
     - ``ccu_1150``
     - ``ccu_compact``
     - ``ccu_lp``
   * - setup WNS at SS, sign-off
     - +21.4, now +21.0 ps
     - +35.7, now +29.1 ps (slack check alone)
     - +32.9, now +33.4 ps (slack check alone)
   * - hold WNS at FF, sign-off
     - +7.1, now +7.0 ps
     - +4.4, now +8.0 ps (slack check alone)
     - +9.1, now +8.8 ps (slack check alone)
   * - cells, routed
     - 88,961, now 90,841
     - 85,600, now 85,319
     - 87,381, now 89,417
   * - hold buffers in the routed DEF
     - 2,916, now 3,788
     - 3,062, now 2,651
     - 3,174, now 3,362
   * - SLVT share, routed
     - 17.1%, now 15.8%
     - 10.3%, now 12.3%
     - 11.8%, now 13.4%
   * - ``clk`` skew at SS, all registers
     - 23.0, now 23.3 ps
     - 24.4, now 18.3 ps
     - 25.8, now 22.5 ps
   * - ``clk`` latency at SS
     - 251.3 to 274.3, now 271.3 to 294.6 ps
     - 249.1 to 273.5, now 261.9 to 280.1 ps
     - 244.7 to 270.5, now 274.5 to 297.0 ps
   * - region density with taps, northwest, southwest, southeast (layout check)
     - now 59.1%, 59.0%, 48.7%
     - 69.99% northwest, now 69.5%, 66.4%, 52.5%
     - now 59.3%, 57.3%, 47.7%

The ``scan_en`` figures of the three layouts are in the integration notes
(Test mode). Their worst pins are:

.. code-block:: text

   ccu_1150     clk: setup from u_datapath.g_gate[19].u_gate.u_cell/SE at SS, hold from u_intake.g_entry[0].stored[200]$_DFF_P_/SE at FF
                pclk: setup from u_apb.req_wdata[25]$_DFFE_PP_/SE at SS, hold from u_cdc_bridge.u_ack_sync.stage1$_DFF_P_/SE at FF
   ccu_compact  clk: setup from u_intake.u_out_gate.u_cell/SE at SS, hold from u_regs.g_bank[1].g_capacity[0].value[1]$_SDFF_PP0_/SE at FF
                pclk: setup from u_cdc_bridge.u_core_reset_sync.stage1$_DFF_P_/SE at SS, hold from u_apb.req_addr[10]$_DFFE_PP_/SE at FF
   ccu_lp       clk: setup from u_datapath.g_gate[11].u_gate.u_cell/SE at SS, hold from u_cdc_bridge.resp_rdata[19]$_DFFE_PP_/SE at FF
                pclk: setup from u_apb.apb_prdata[20]$_DFF_P_/SE at SS, hold from u_apb.apb_prdata[5]$_DFF_P_/SE at FF

Sign-off
--------

The whole sign-offs ran one at a time with ``--record`` (run record Whole
sign-off runs, Release 1.5 levels). ``ccu_1150`` passed at its second run,
after the first ran out of time in the constraint audit, and ``ccu_lp`` and
``ccu_compact`` at their first:

.. code-block:: text

   SIGNOFF PASS ccu_1150: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=65.278 period_ns=0.87 setup_slack_ns=0.021047 hold_slack_ns=0.007018 ...
   SIGNOFF PASS ccu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=76237 ... power_mw=50.436 period_ns=0.943 setup_slack_ns=0.033447 hold_slack_ns=0.008827 ...

``ccu_lp`` draws 50.44 mW against the 54.5 mW goal and release 1.4's
49.84 mW. The flops take 0.51 mW more, since the new layout's tree and
hold buffers differ, and the SRAMs the same 23.68 mW. Its IR drop is 0.62%
on ``VDD`` and 0.61% on ``VSS``, and the grade's 0.76% and 0.66%. On every
run the surviving mutant of the default draw is the clock-gate inversion of
the other levels, with 29 of 30 caught and every control mutant caught.
After each run, its level's views check passed in both modes and its LEF
comparison with release 1.1 passed.

``ccu_compact`` passed at its first whole run, with +29.1 ps of setup,
+8.0 ps of hold (+4.4 ps on release 1.3's layout), 59.33 mW and IR drops of
0.80% and 0.74%:

.. code-block:: text

   SIGNOFF PASS ccu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=75329 die_area_um2=38273 ... power_mw=59.331 period_ns=0.943 setup_slack_ns=0.029137 hold_slack_ns=0.008049 ...

Software rule for release 1.0
-----------------------------

The integration notes first told software on release 1.0 to write
``COMMIT`` before task fetch sends the frame start that is to take it, and
after every shadow write had completed without ``apb_pslverr``. Two
stalled sequences keep that rule and still meet both faults, since a frame
start without a commit can wait in the intake buffer when the ``COMMIT``
for the next frame is written, and a ``COMMIT`` written while the shadow
bank is still locked has no effect. The notes now require a ``STATUS`` read
that shows the lock cleared, and ``CNT_NOCOMMIT`` to have counted every
frame start sent without a commit, before ``COMMIT`` is written.

``make bank-rule-selftest``, a part of ``make bank-selftest``, writes three
cases with ``tests/bank/software_rule.py`` from the patched generator, each
from bank 1 active and 561 survivors and a frame start taken behind a
stalled dispatch port. The rule's case writes the next frame's bank while
that frame start waits, and then reads ``CNT_NOCOMMIT`` and ``STATUS``
after the drain before each ``COMMIT``. The two others write ``COMMIT``
1,000 cycles after the frame start's handshake, while it waits. Release
1.0's copy of each case expects bit 56 to be 0 in every entry.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.0's RTL
     - release 1.1's RTL
     - patched RTL
   * - ``software_rule``, the new rule kept
     - passes, 9,302 ``clk`` cycles
     - passes, 9,302 ``clk`` cycles
     - passes, 9,302 ``clk`` cycles
   * - ``nocommit_commit``, ``COMMIT`` while a frame start without one waits
     - fails: ``APB read of 01c returned 00000000, expected 00000001``
     - fails: ``dispatch entry 563 is 0000000400000233, expected 0100000400000233: constant bank 0 in bit 56, expected 1``
     - passes
   * - ``lost_commit``, a second ``COMMIT`` while a committed frame start waits
     - fails: ``APB read of 004 returned 00000008, expected 00000002``
     - fails: the same read
     - passes

The testbench offers the descriptors at full rate (its ``workload``
setting). With the 20% gaps of its ``frames`` setting the stalled datapath
took 556 of the 562 descriptors, so the frame start never reached the
buffer and the run ended at the testbench's no-progress limit. The cases place each
read where the rule's condition already holds, so they show the outcome of
the rule, and do not model software that polls.

Not run or not checked
----------------------

- The release run of release 1.5 rebuilt the three layouts and their views
  from a clean checkout to the recorded sums, but was stopped before their
  sign-offs ended (runs/signoff.rst, Release 1.5 run).
- The hold margins of the three settings files (7, 10 and 9 ps) were kept
  when the layouts were made. Derived afterwards on the new layouts from
  each flow's routed hold report and its release 1.5 sign-off (``make
  grade-hold-margin``, ``compact-hold-margin`` and ``lp-hold-margin``),
  the script gives 9 ps for ``ccu_1150`` (the flow read 3.07 ps above
  sign-off at ``u_datapath.g_meta[4].meta[17]`` SI), 13 ps for
  ``ccu_compact`` (7.19 ps at ``u_tile_tags.fill_data_q[50]``) and 9 ps for
  ``ccu_lp`` (3.23 ps at ``u_datapath.g_meta[4].meta[8]``). Sign-off met
  hold on all three (+7.0, +8.0 and +8.8 ps), so the layouts were not made
  again with the derived figures, and the settings of ``ccu_1150`` and
  ``ccu_compact`` stay below them.
- ``make lp-equiv-release``, the RTL without the power patch against the
  power patch's netlist, was run again on release 1.5's trees after the
  sign-offs and ended ``NOT-EQUIVALENT`` at the six gated SRAM clock pins,
  as on release 1.4's. The layout with the SRAM gates alone was not run
  again.
- The bounds of the APB outcomes around a core reset in the interface were
  derived from the RTL. They were measured later, on the RTL, by ``make
  apb-reset`` (run record APB access around a core reset).
- ``ccu`` was not changed, so its layout keeps release 1.0's bank choice.
  ``ccu_eco1`` takes the change in metal (run record Bank choice in metal on
  release 1.1's layout).
