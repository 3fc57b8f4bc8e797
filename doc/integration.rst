Quetta-CCU integration
======================

Quetta-CCU is delivered as one flat hard macro on ASAP7, with six SRAMs
inside, on an L-shaped outline. The graphics processing cluster carries one
instance, placed so that the L1 texture cache fills the notch at the macro's
northeast corner. The figures on this page come from the build signed off
in the whole sign-off run of commit 1395a3a, that is the routed layout, its
hand-off views, the clock report, the scan shift simulation and the whole
sign-off run, and each table names the report it was read from.

Release 1.1 keeps that outline, those pins and that placement and changes
only metal on M1 to M7 (Quetta-CCU specification, Release 1.1 change). Its
views are written from the ECO layout by ``make eco1-handoff`` into
``build/eco1/handoff``, in the same files and form as those of release 1.0,
and its mean clock arrivals and skew differ from the tables below by
0.2 ps at most. The worst path from ``disp_ready`` has 22.4 ps of slack at
SS in place of 35.6 ps, and ``disp_data[56]``, constant in release 1.0, has
arcs of its own in the 1.1 timing models.

Release 1.5 changes ``ccu_eco1`` in metal once more, on M1 to M7, for the
bank choice at the handshake (Quetta-CCU specification, Release 1.5 bank
choice at the handshake), and ``make eco1-handoff`` writes its views from
that layout. Two of the spare flops that it uses hold the intake entries'
banks and hang on the entries' gated clocks, so the latest ``clk`` register
arrives at 272.2 ps at SS and the spread over all registers is 27.4 ps
(clock report of the release 1.5 layout). The mean arrivals stay within
0.2 ps of the tables below. Its LEF and hand-off SDCs equal release 1.1's.

Release 1.2 is a speed grade of release 1.1 at 1.15 GHz on the same
outline, pins and supply straps, laid out anew. Its own figures stand in
Speed grade 1.15 GHz, below. Release 1.3 is release 1.1's function at 943
ps on 85% of the box, laid out anew with the same interface, and its own
figures stand in Compact derivative, below. Release 1.4 is release 1.1's function with
less power, laid out anew on release 1.1's outline, pins and grid, and its
own figures stand in Low-power version, below.

Outline
-------

The die is the polygon below, in um. The notch, 92.016 by 122.580 um from
(92.016, 122.580) to (184.032, 245.160), is outside the die and is left free
for the L1. The core is inset 2.16 um from every edge. The LEF abstract
obstructs every layer from the base layers to M9 over the L only, so the
notch stays open to the level above on every layer, and leaves Pad open
over the block. On M4 and M5 the blockage has an opening from each notch pin
to the notch edge (Pins).

.. list-table::
   :header-rows: 1

   * - corner
     - x
     - y
   * - southwest
     - 0
     - 0
   * - southeast
     - 184.032
     - 0
   * - notch, south edge east end
     - 184.032
     - 122.580
   * - notch, inner corner
     - 92.016
     - 122.580
   * - notch, west edge north end
     - 92.016
     - 245.160
   * - northwest
     - 0
     - 245.160

The bounding box is 184.032 by 245.160 um (45,117.3 um2, sign-off placement
figures).

Pins
----

Every signal pin is a 0.192 by 0.024 um shape on a routing track, reaching
inward from its edge. The pins on the two notch edges end 0.096 um (two
track pitches) short of the edge, because the block's router treats the
notch as one wide obstruction and keeps its wide-metal spacing of 0.072 um
from it. The abstract leaves the blockage open between each of those pins
and the edge, and nothing of the block lies there, so the level above
reaches them from the notch on their own layer. The table gives the groups with the span of their pin
centres along the edge, as the LEF abstract (``ccu.lef``) of that build has
them, and the abstract lists every pin. Within a group the pins follow their
names, bus bits in ascending index, southward on the west edge, outward from
the inner corner on the notch edges and eastward on the south edge.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - layer
     - span along the edge (um)
     - pitch (um)
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - 258
     - west
     - M4
     - y 142.476 to 241.164
     - 0.384
   * - ``apb_*``
     - 81
     - west
     - M4
     - y 124.716 to 140.076
     - 0.192
   * - ``clk``, ``pclk``, ``presetn``, ``rst_n``, ``scan_en``, ``test_mode``
     - 6
     - west
     - M4
     - y 120.636 to 122.556, ``clk`` northmost
     - 0.384
   * - ``scan_in``, ``scan_out``
     - 32
     - west
     - M4
     - y 112.284 to 118.236, ``scan_in`` north of ``scan_out``
     - 0.192
   * - ``tile_req_*``
     - 42
     - notch west, pins end at x = 91.920
     - M4
     - y 124.572 to 132.444
     - 0.192
   * - ``tile_fill_*``
     - 258
     - notch south, pins end at y = 122.484
     - M5
     - x 96.012 to 170.028
     - 0.288
   * - ``disp_*``
     - 66
     - south
     - M5
     - x 85.692 to 98.172
     - 0.192

The block routes signals on M2 to M7 and uses M8 and M9 for its supply grid
only. The LEF declares ``clk`` and ``pclk`` with USE SIGNAL, not USE CLOCK,
so a clock tree tool at the level above must be told that they are clock
pins.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - interface
     - neighbour
     - edge
     - outside budget
   * - descriptors
     - task fetch
     - west
     - 377 ps
   * - tile request and fill
     - L1 texture cache
     - notch west and notch south
     - 330 ps
   * - dispatch
     - mesh launch
     - south, middle
     - 472 ps
   * - APB
     - cluster configuration bus
     - west
     - 2.5 ns of 5 ns
   * - clocks, resets, scan
     - clock and test controllers
     - west
     - scan pins 471.5 ps in func, 4 ns in shift

Budgets count from the mean clock arrival at the block's registers, which
the hand-off constraints carry as a figure of each corner (see Views and
corners).

Supplies
--------

The supplies are ``VDD`` and ``VSS``, brought out as the vertical M9 straps
of the block's M8 and M9 mesh. The straps come in pairs, ``VSS`` to the
west, and each net has nine (LEF abstract).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - strap width
     - 1.6 um
   * - pitch of each net
     - 21.6 um
   * - gap between the straps of a pair
     - 1.0 um
   * - west edges of the ``VSS`` straps
     - x = 3.36 + 21.6 k um, k = 0 to 8
   * - west edges of the ``VDD`` straps
     - x = 5.96 + 21.6 k um, k = 0 to 8
   * - extent of pairs 0 to 3
     - y = 2.151 to 243.009 um
   * - extent of pairs 4 to 8
     - y = 2.151 to 121.580 um, below the notch

The level above crosses the straps with its own horizontal straps on Pad and
connects them by V9 vias where they cross. Every strap must be connected,
because the IR drop below was computed with each rail held at all nine of
its straps. The abstract obstructs M1 to M9 over the L and leaves Pad open
for those straps and vias.

The static IR drop of the block at TT (0.70 V) on the sustained workload,
with each rail held ideal at its M9 straps, is given below with the share of
the 2% limit per rail that remains for the grid above (sign-off ir check).

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
     - average drop
     - left for the level above
   * - ``VDD``
     - 4.83 mV, 0.69%
     - ``u_tile_bank2_u_macro_clock_buffer`` at (125.172, 63.990)
     - 1.62 mV
     - 9.17 mV, 1.31%
   * - ``VSS``
     - 4.34 mV, 0.62%
     - ``u_tile_bank2_u_macro_clock_buffer`` at (125.172, 64.260)
     - 1.25 mV
     - 9.66 mV, 1.38%

The drop and the block's power of 60.6 mW (32.0 mW of it in the SRAMs,
sign-off power check) are estimates, because they rest on the SRAMs'
typical-only models and the specification's macro figures of 3 mW per
256x128 and 2 mW per 256x64 macro.

Clocks
------

``clk`` (943 ps) and ``pclk`` (5 ns) each drive a tree of their own from
their pin. The level above balances its clocks against the clock tree path
tables of the Liberty views, read at the slew it delivers to the pin. The
table gives those tables at an ideal input edge, and beside them the spread
inside the block.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - Liberty view, clock tree path, rise at 0 ps slew
     - all registers, min / mean / max (clock report)
     - port registers, mean and skew (sign-off clocks check)
   * - ``clk``
     - SS
     - 196.3 to 234.4 ps
     - 244.6 / 257.3 / 268.0 ps
     - 233.7 ps, 7.9 ps over 1,101 registers
   * - ``clk``
     - FF
     - 123.2 to 151.0 ps
     - 149.6 / 160.0 / 169.7 ps
     - 144.2 ps, 6.9 ps
   * - ``pclk``
     - SS
     - 49.4 to 55.0 ps
     - 72.5 / 74.2 / 75.5 ps
     - 67.0 ps, 1.3 ps over 79 registers
   * - ``pclk``
     - FF
     - 32.2 to 35.6 ps
     - 44.0 / 45.1 / 46.0 ps
     - 40.6 ps, 0.9 ps

The three columns are taken under different conditions. The Liberty views
were written with an ideal edge at the pin. Their shortest ``clk`` path
ends at the slot-count registers of one draw slot, behind its write-enable
clock gate (``u_append.g_slot[6].count``), and their longest rising path
at the clock pin of a tile-bank SRAM (``u_tile_bank1`` at SS,
``u_tile_bank3`` at FF). For ``pclk`` the shortest ends at
``u_apb.apb_prdata[17]``, the longest at ``u_cdc_bridge.u_ack_sync.stage1``
(SS) or ``u_apb.req_wdata[7]`` (FF). The models' setup and hold arcs do not count from
these paths but from the clock pin. The clock report drives the pin
through the driving cell of the constraints and extracts the layout itself.
Sign-off's clocks check uses its own extraction and counts only the
registers that launch or capture at ports, whose skew it holds to 47.15 ps
for ``clk`` and 250 ps for ``pclk``. The SRAM clock pins are clocked up to
14.8 ps after the registers' mean at SS (clock report), inside the block's
own timing.

Views and corners
-----------------

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - ``ccu_final.gds``
     - merged into the level above
   * - abstract
     - ``ccu.lef``
     - placement and routing
   * - timing model, SS, 0.63 V, 100 C
     - ``ccu_ss.lib``
     - setup at the level above
   * - timing model, FF, 0.77 V, 0 C
     - ``ccu_ff.lib``
     - hold at the level above
   * - timing models of the shift mode, SS and FF
     - ``ccu_shift_ss.lib``, ``ccu_shift_ff.lib``
     - scan shift at the level above, setup and hold
   * - netlist
     - ``ccu_final.v``
     - flat timing and gate-level simulation, scan chains included
   * - parasitics
     - ``ccu_ss.spef``, ``ccu_ff.spef``
     - flat timing with the netlist
   * - constraints
     - ``ccu_func_ss.sdc``, ``ccu_func_ff.sdc``, ``ccu_shift_ss.sdc``,
       ``ccu_shift_ff.sdc``
     - the block's modes at each corner, with the mean arrivals as figures

The hand-off constraints are one file for each mode and corner,
``ccu_func_ss.sdc``, ``ccu_func_ff.sdc``, ``ccu_shift_ss.sdc`` and
``ccu_shift_ff.sdc``. Each stands alone and names only the block's ports and
clocks and two library cells. It carries the block's clocks, uncertainties, case analysis,
driving cell (BUFx4 on every input), output load (10 fF), 5% derates and
exceptions, and every port budget counted from the mean clock arrival at the
block's registers, which it holds as a figure of its corner.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival, SS
     - mean arrival, FF
   * - ``clk``
     - 233.7 ps
     - 144.2 ps
   * - ``pclk``
     - 67.0 ps
     - 40.6 ps

A level above times the block in one session or scene for each corner: the
LEF, that corner's Liberty and that corner's functional SDC, with its own
clock tree to ``clk`` and ``pclk``. Clocks are propagated, and the model's
arcs count from the clock at the block's pins. The SDC does not derate the
model's arcs again, because they already carry the block's derates. An input
delay of the SDC is the outside budget plus the mean arrival, counted from
the clock edge at the block's pin, so at SS a descriptor bit may reach the
pin up to 377 + 233.7 = 610.7 ps after that edge. An output delay is the
budget less the mean arrival. SS serves setup and FF hold. Each model was written in a session that held only
its corner, because with both loaded the fast model takes the slow
clock-to-output and hides hold misses.

Each model is exact at the SDC's drivers and loads, less a margin of 2 ps,
against the block's own timing, which runs as sign-off runs it. Away from
them it errs on the pessimistic side. Timed against the block with BUFx2 and
BUFx12f drivers and 3 and 30 fF loads, it gave every port 0.2 to 3.6 ps
less slack than the block. The derivation is in the specification
(Quetta-CCU specification, Timing views), the read-back in the run record
Hand-off views read back. In the functional models the resets ``rst_n`` and
``presetn`` keep the uncalibrated arcs, since their bounds end inside the
block, and the functional SDC bounds them from the pin instead.

The shift models time the block in the shift mode and stand in a scene of
that mode at the level above, in place of the functional models: the
cell name (``ccu``) and the pins are the same, and each is read with the
shift SDC of its corner (``ccu_shift_ss.sdc`` with ``ccu_shift_ss.lib`` for
setup, ``ccu_shift_ff.sdc`` with ``ccu_shift_ff.lib`` for hold). They are
built and calibrated as the functional models are, from the shift
constraints, and give every port that the shift mode times sign-off's
shift-mode slack less 2 ps at the SDC's drivers and loads:

- every scan input's setup and hold to its chain's clock, and every scan
  output's clock-to-output arcs
- the functional inputs' setup and hold, since the scan flops' data pins
  keep their arcs with ``scan_en`` high, and the functional outputs'
  clock-to-output arcs
- ``rst_n`` and ``presetn`` as ordinary inputs of ``clk`` and ``pclk``.
  In test they reach every reset register through the reset selects, so
  their arcs are calibrated and compared like the others. The shift SDC
  keeps their exceptions ending at the synchronizers' first stage. Those
  match no pin of the model and apply only when the netlist is timed flat.

``scan_en`` and ``test_mode`` are constants of the mode (case analysis at 1)
and have no arc. As in the functional models, 68 more port bits have no arc
in either corner, because no logic reads or drives them: 56 reserved
descriptor bits, nine constant ``disp_data`` bits (ten in release 1.0, whose
bit 56 is constant), the two low bits of ``apb_paddr`` and ``apb_penable``.
Shift paths may still be timed flat with the netlist, the parasitics and
``ccu_shift_*.sdc``.

Resets
------

Both resets are asserted and released through two-flop synchronizers of
their own clock, so the block's ports change only at clock edges, also when
a reset begins. Neighbours that share ``clk`` but are not reset with the
block see its handshake outputs fall at a clock edge, two edges after
``rst_n`` falls. The minimum low times are in Quetta-CCU interface, Resets.
In ``test_mode`` the synchronized resets follow their pins directly.

L1 reset rule
-------------

The L1's request queue and return path for this unit must be reset by
``rst_n``, together with the unit. The unit forgets every outstanding request
in reset. Beats of a request made before the reset would otherwise arrive
after it and fill the ways of later requests with wrong texels, and every
later fill would stay out of step. A beat that arrives with no request
outstanding is dropped and counted in ``CNT_STRAY``, which software can use
to detect a neighbour that breaks this rule.

Software sequence
-----------------

After ``rst_n``, every constant and capacity is 0 and bank 0 is active.
After ``rst_n`` rises, software waits 3 ``clk`` cycles plus 2 ``pclk``
cycles before the setup phase of its first access, since an earlier access
can meet the core still in reset and complete with ``apb_pslverr``
(Quetta-CCU interface, Resets). Software then writes the shadow bank, writes
``COMMIT``, and then task fetch sends the first frame start, which swaps the
banks. A frame start without a commit keeps the active bank. A frame start
takes the commit only when the ``COMMIT`` write completed before the frame
start's handshake at the descriptor port, from release 1.5 (Quetta-CCU
interface, Releases). Release 1.0 needs the stricter rule given under
Known limitations.

Dispatch bank
-------------

From release 1.1, bit 56 of every dispatch entry names the constant bank
that culled its cluster (Quetta-CCU interface, Dispatch entry). In release
1.0 the bit is 0. Mesh launch keeps a copy of the camera of each bank and
draws every entry with the copy that bit 56 names, so that across a bank
swap the old frame's survivors are drawn with the old camera. Entries leave
in order, and the first entry that carries the other bank follows the last
entry of the old one.

Mesh launch must release its copy of a bank's camera from the bank bits it
receives, and not from ``STATUS``. The shadow-busy status ends when the
bank's last cluster leaves the append stage, while up to two entries of that
bank can still wait in the output register and its skid entry. A copy
reloaded when ``STATUS`` shows the shadow bank free would draw those entries
with the next frame's camera.

Scan
----

Every flop is a scan flop, in 16 chains. Chain k runs from ``scan_in[k]``
to ``scan_out[k]``, and each chain is clocked by one clock only. The chains
are stitched in the layout, so the RTL ties ``scan_out`` to 0 and only the
netlist holds them. The lengths and polarities below come from the scan
shift simulation of the routed netlist, which shifted each chain's length
plus 8 bits through every chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
     - ``scan_out`` gives
   * - 0 to 11
     - ``clk``
     - 984
     - the bits shifted in
   * - 12 to 14
     - ``clk``
     - 983
     - the bits shifted in, inverted
   * - 15
     - ``pclk``
     - 86
     - the bits shifted in

Each flop passes its inverted output to the next, and chains 12 to 14 have an
odd length, so they deliver their data inverted. Chain 15 holds every ``pclk``
flop, the APB side of the crossing and its synchronizers among them. No chain
ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - pin
     - in use
     - in test
   * - ``scan_en``
     - held low
     - high to shift, so that every flop takes its scan input and every
       clock gate is held open through its test enable
   * - ``test_mode``
     - held low
     - high, so that the synchronized resets follow ``rst_n`` and
       ``presetn`` directly and the tester controls them in capture
   * - ``scan_in``, ``scan_out``
     - ``scan_in`` held low
     - chain data

Both clocks shift at 10 ns (100 MHz). In the shift mode every port has 4 ns
of input and output delay against the mean clock arrival. Capture cycles,
with ``scan_en`` low, run the functional paths, which are timed at 943 ps in
the functional mode.

Test mode
---------

The tester holds ``test_mode`` high for the whole test. In shift, ``scan_en``
is high and both clocks run at 10 ns. A capture cycle brings ``scan_en``
low and runs the functional paths, which are timed at 943 ps (870 ps for the
speed grade) in the functional mode. The tester must keep two rules that no
timing check of the block holds:

- A capture pulses ``clk`` or ``pclk``, never both on one edge. The
  crossings between the two clocks have no hold check, and at FF ``pclk``
  reaches its registers about 100 ps before ``clk`` (mean arrivals of 34.3
  to 40.6 ps against 144.0 to 147.0 ps on the five levels, FF hand-off
  SDCs), so a bridge register loaded by the chain could change before the
  other domain samples it.
- ``scan_en`` changes only outside the window given below for each clock.

In test, ``rst_n`` and ``presetn`` are timed inputs of ``clk`` and ``pclk``.
Through the reset selects they reach every reset register directly, and the
shift models and the shift SDC time them like any other input. The handshake
outputs (``desc_ready``, ``tile_req_valid``, ``tile_fill_ready``,
``disp_valid``, ``apb_pready``, ``apb_pslverr``) stay gated by the
synchronizers' output registers, which the chains load in test.

Sign-off holds ``scan_en`` constant in both of its modes, at 0 in ``func``
and at 1 in ``shift``, so its network is timed in neither. The constraint
files stay so because every layout stage of every level reads them, and a
change would lay every released level out anew. ``make scan-enable`` times
``scan_en`` on each routed layout instead, with the views' extraction and
sign-off's corners, derates and uncertainty, in the shift mode with the
constant lifted in that session alone. ``scan_en`` gets the shift budget,
4 ns late and 0 early, from the mean arrival of ``clk`` and also from that of
``pclk``, and every pin is timed against the clock that captures it. These
are figures for the level above, not a sign-off check.

.. list-table:: delay from the ``scan_en`` pin, shortest at FF to longest at SS (ps)
   :header-rows: 1

   * - level
     - ``clk`` flops, SE
     - ``clk`` clock gates, SE
     - ``pclk`` flops, SE
     - worst slew at SS, limit 320 ps
   * - ``ccu``
     - 62.4 to 278.5
     - 41.8 to 235.2
     - 31.2 to 120.6
     - 141.5
   * - ``ccu_eco1``
     - 62.4 to 280.4
     - 41.8 to 235.4
     - 31.2 to 120.6
     - 209.3
   * - ``ccu_1150``
     - 59.3 to 251.2
     - 53.6 to 207.5
     - 30.3 to 82.6
     - 137.5
   * - ``ccu_compact``
     - 64.5 to 250.9
     - 44.1 to 227.6
     - 26.5 to 92.0
     - 156.4
   * - ``ccu_lp``
     - 63.1 to 265.6
     - 47.0 to 210.1
     - 28.0 to 114.3
     - 104.1

Each ``clk`` group holds the level's scan flops on ``clk`` (14,757 in
``ccu`` and 14,764 in the levels of release 1.5, ``ccu_eco1`` among them) and
its clock gates (197, and 219 in ``ccu_lp`` with the SRAM and data gates). The ``pclk`` group is the 86 flops
of chain 15, which have no clock gate. In ``ccu_eco1`` the worst slew,
209.3 ps, is at the scan enable of the spare flop that the release 1.1 change
took into a chain (``spare_southeast_01_scan_flop_0``), which the change
joined to the scan-enable net in metal alone.

.. list-table:: worst slack at the ``scan_en`` pins (ps)
   :header-rows: 1

   * - level
     - ``clk`` setup, SS
     - ``clk`` hold, FF
     - ``pclk`` setup, SS
     - ``pclk`` hold, FF
   * - ``ccu``
     - 5,580.7
     - 26.2
     - 5,797.6
     - 13.9
   * - ``ccu_eco1``
     - 5,580.1
     - 26.1
     - 5,797.6
     - 13.9
   * - ``ccu_1150``
     - 5,613.7
     - 24.1
     - 5,836.1
     - 11.7
   * - ``ccu_compact``
     - 5,591.4
     - 25.4
     - 5,827.6
     - 5.5
   * - ``ccu_lp``
     - 5,584.9
     - 21.9
     - 5,805.5
     - 10.5

No figure is negative. The worst setup of ``clk`` lies at a clock gate's
test enable on every level, the worst hold at a scan flop. The pins are named
in the run records Test mode at the hand-off and, for the levels of release
1.5, Bank choice at the handshake and, for ``ccu_eco1``, Bank choice in metal
on release 1.1's layout.

The window follows from these figures. With S the worst setup slack, H the
worst hold slack, the 10 ns shift period and the 4 ns budget, ``scan_en``
must not change at the block's pin from 10,000 - 4,000 - S ps before an edge
of the clock until -H ps after it, counted from that clock's mean arrival,
which the shift SDC of each corner carries (``clk_arrival``,
``pclk_arrival``). A negative figure after the edge means that the window
closes before the edge.

.. list-table:: window in which ``scan_en`` must be stable, around each edge (ps)
   :header-rows: 1

   * - level
     - ``clk``, before
     - ``clk``, after
     - ``pclk``, before
     - ``pclk``, after
   * - ``ccu``
     - 419.3
     - -26.2
     - 202.4
     - -13.9
   * - ``ccu_eco1``
     - 419.9
     - -26.1
     - 202.4
     - -13.9
   * - ``ccu_1150``
     - 386.3
     - -24.1
     - 163.9
     - -11.7
   * - ``ccu_compact``
     - 408.6
     - -25.4
     - 172.4
     - -5.5
   * - ``ccu_lp``
     - 415.1
     - -21.9
     - 194.5
     - -10.5

The level above must therefore drive ``scan_en`` from a register or tester
channel of the clock that it changes against, give it settled at least the
"before" figure ahead of the edge, and keep the shift budget: at most 4 ns
late after the edge that launches it, as the shift SDC states.

Spare cells
-----------

The block carries 56 groups of spare cells for fixes in metal only, 1,176
cells and 124.9 um2, about 1.1% of the cell area. They are placed after
global placement, 14 groups on a 6 um grid in each region, and are named
``spare_<region>_<group>_<kind>_<n>``, so a script finds them by name.
Every data input is tied low by the group's own ``TIELOx1`` and every output
is open. The two flops of a group hang on ``clk`` through the clock tree,
so they are balanced like the other registers and a fix needs no clock
wiring, and they are on no scan chain. The spares are kept out of timing
repair and tie buffering, and fill goes around them. The kit has no
two-input mux, so an AO22 with a spare inverter on its select makes one.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
     - in all
   * - scan flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 112
   * - NAND2
     - ``NAND2x1_ASAP7_75t_L``
     - 4
     - 224
   * - NOR2
     - ``NOR2x1_ASAP7_75t_L``
     - 4
     - 224
   * - inverter
     - ``INVx1_ASAP7_75t_L``
     - 4
     - 224
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 2
     - 112
   * - AND-OR, two pairs (mux)
     - ``AO22x1_ASAP7_75t_L``
     - 2
     - 112
   * - AND-OR, one pair
     - ``AO21x1_ASAP7_75t_L``
     - 2
     - 112
   * - tie low
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 56

.. list-table::
   :header-rows: 1

   * - region
     - name
     - centre of the groups (um)
     - where
   * - northwest
     - ``northwest``
     - (45, 183)
     - middle of the northwest arm
   * - southwest
     - ``southwest``
     - (13, 43)
     - between the west edge and the in-flight SRAMs
   * - inner corner
     - ``inner_corner``
     - (73, 103)
     - southwest of the notch corner
   * - southeast
     - ``southeast``
     - (109, 66)
     - west of the tile banks

The layout check and the scan trace list the spares and fail where an input
is not tied off or a spare flop is on a chain, but for the flops that a
metal change lists as used. In ``ccu_eco1`` the change of release 1.1 uses
32 spare cells, most of them in ``spare_southeast_00`` and ``_01``, and that
of release 1.5 another 32, most of them in
``spare_northwest_00``, ``spare_inner_corner_12`` and
``spare_inner_corner_00``, so 1,112 are left (run records Release 1.1 change
on the released layout and Bank choice in metal on release 1.1's layout).
The other levels keep all 1,176.

Speed grade 1.15 GHz
--------------------

Release 1.2 (``ccu_1150``) is the same block for a core clock of 870 ps at
SS, laid out anew on release 1.1's outline (Quetta-CCU specification,
Release 1.2 speed grade). It drops into the place of release 1.1 unchanged:
its abstract has the same size, the same 745 pins on the same layers and
shapes, and the same nine ``VDD`` and nine ``VSS`` straps on M9, and differs
only in its obstructions (``make grade-lef-check``). Sign-off of the grade
holds its ports, pin shapes, pin order, outline and its M8, V8 and M9 to the
release 1.1 layout. Its views are written by ``make grade-handoff`` into
``build/ccu_1150/handoff``, in the files and form of release 1.0.

The level above closes its side of each interface at 1.15 GHz with the same
fractions of the period as at 1.06 GHz:

.. list-table::
   :header-rows: 1

   * - interface
     - outside budget at 870 ps
     - at 943 ps
   * - descriptors, ``desc_ready``
     - 348 ps
     - 377 ps
   * - tile request and fill
     - 304.5 ps
     - 330 ps
   * - dispatch, ``disp_ready``
     - 435 ps
     - 472 ps
   * - scan and test pins, func
     - 435 ps
     - 471.5 ps
   * - APB (200 MHz)
     - 2.5 ns
     - 2.5 ns
   * - every port, shift (100 MHz)
     - 4 ns
     - 4 ns

The grade's clock tree is its own (clock report of the grade's routed
layout of release 1.5):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - all registers, min / mean / max
     - skew
     - mean arrival at the port registers, as the hand-off SDC carries it
   * - ``clk``
     - SS
     - 271.3 / 281.1 / 294.6 ps
     - 23.3 ps
     - 254.8 ps
   * - ``clk``
     - FF
     - 165.2 / 174.8 / 184.5 ps
     - 19.3 ps
     - 157.2 ps
   * - ``pclk``
     - SS
     - 72.5 / 73.2 / 73.8 ps
     - 1.3 ps
     - 66.0 ps
   * - ``pclk``
     - FF
     - 44.0 / 44.8 / 45.6 ps
     - 1.6 ps
     - 40.2 ps

Supplies. The straps and their connection are those of release 1.0
(Supplies). Power rises with the clock and with the grade's SLVT cells, and
the SRAM figures of the specification scale with the access rate, to 3.25
mW for each 256x128 and 2.17 mW for each 256x64 macro. The static IR drop at
TT on the sustained workload, each rail held ideal at its M9 straps (sign-off
power and ir checks of ``ccu_1150`` on release 1.5's layout), is

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
     - left for the level above
     - release 1.0
   * - ``VDD``
     - 5.29 mV, 0.76%
     - ``u_tile_bank2_u_macro_clock_buffer`` at (125.280, 58.050)
     - 8.71 mV, 1.24%
     - 4.83 mV, 0.69%
   * - ``VSS``
     - 4.60 mV, 0.66%
     - ``u_tile_bank1.u_macro`` at (173.512, 89.904)
     - 9.40 mV, 1.34%
     - 4.34 mV, 0.62%

The grade draws 65.3 mW on the sustained workload, 34.6 mW of it in the
SRAMs, against 60.6 mW and 32.0 mW for release 1.0 at 943 ps (sign-off
power check of release 1.5's layout). The level above must keep its own drop to each rail within
the share left above.

All of these figures rest on the SRAMs' typical-only models and are
estimates.

Compact derivative
------------------

Release 1.3 (``ccu_compact``) is release 1.1's function at 943 ps for a
cluster that leaves the unit 85% of release 1.0's box (Quetta-CCU
specification, Release 1.3 compact derivative). It is laid out anew on a
box of its own, so it does not drop into release 1.1's place: the level
above gives it the smaller place and reconnects its pins and supply straps.
The interface is release 1.1's, ports, directions, uses, pin layers, the
edge of every pin and the order of the pins along each edge, which the
derivative's sign-off holds against the release 1.1 layout and
``make compact-lef-check`` against release 1.1's abstract. The budgets that
the level above meets are release 1.0's (Neighbours), and so are the
constraints, clocks, resets, scan pins and spare cells. Its views are
written by ``make compact-handoff`` into ``build/ccu_compact/handoff``, in
the files and form of release 1.0.

Outline. The LEF's SIZE is 169.56 by 225.72 um (38,273.1 um2). The die is
the polygon (0, 0), (169.56, 0), (169.56, 112.86), (84.78, 112.86), (84.78,
225.72), (0, 225.72), with the notch, 84.78 by 112.86 um from (84.78,
112.86) to (169.56, 225.72), outside it for the L1. The core is inset 2.16
um from every edge, and the abstract obstructs the L as release 1.0's does.

Pins. Every group keeps its edge, layer, pin size and order, and the
positions are new:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - layer
     - span along the edge (um)
     - pitch (um)
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - 258
     - west
     - M4
     - y 132.732 to 219.084
     - 0.336
   * - ``apb_*``
     - 81
     - west
     - M4
     - y 115.020 to 130.380
     - 0.192
   * - ``clk``, ``pclk``, ``presetn``, ``rst_n``, ``scan_en``, ``test_mode``
     - 6
     - west
     - M4
     - y 110.892 to 112.812, ``clk`` northmost
     - 0.384
   * - ``scan_in``, ``scan_out``
     - 32
     - west
     - M4
     - y 102.588 to 108.540
     - 0.192
   * - ``tile_req_*``
     - 42
     - notch west, pins end at x = 84.684
     - M4
     - y 114.876 to 122.748
     - 0.192
   * - ``tile_fill_*``
     - 258
     - notch south, pins end at y = 112.764
     - M5
     - x 88.764 to 162.780
     - 0.288
   * - ``disp_*``
     - 66
     - south
     - M5
     - x 78.444 to 90.924
     - 0.192

The descriptor pins are closer than in release 1.0 (0.336 um in place of
0.384 um), because the west edge is 19.4 um shorter and the groups below
them keep release 1.1's place against the tile request pins, each APB pin
three tracks above a tile request pin. A level above that orders the pins
of the west edge and the notch's west edge together along the west side
finds release 1.1's order.

Supplies. The M9 straps keep release 1.0's width, pitch, pairing and
offset, and each rail has eight in place of nine. The level above crosses
them on Pad as for release 1.0 and must connect every one of them.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - strap width
     - 1.6 um
   * - pitch of each net
     - 21.6 um
   * - gap between the straps of a pair
     - 1.0 um
   * - west edges of the ``VSS`` straps
     - x = 3.36 + 21.6 k um, k = 0 to 7
   * - west edges of the ``VDD`` straps
     - x = 5.96 + 21.6 k um, k = 0 to 7
   * - extent of pairs 0 to 3
     - y = 2.151 to 223.569 um
   * - extent of pairs 4 to 7
     - y = 2.151 to 111.860 um, below the notch

The derivative's clock tree is its own (clock report of the derivative's
routed layout of release 1.5, and the mean arrival at the registers of the
port paths, which the hand-off SDC carries):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - all registers, min / mean / max
     - skew
     - mean arrival at the port registers
   * - ``clk``
     - SS
     - 261.9 / 270.9 / 280.1 ps
     - 18.3 ps
     - 245.8 ps
   * - ``clk``
     - FF
     - 161.1 / 170.0 / 177.6 ps
     - 16.5 ps
     - 153.0 ps
   * - ``pclk``
     - SS
     - 63.5 / 64.3 / 65.2 ps
     - 1.7 ps
     - 57.9 ps
   * - ``pclk``
     - FF
     - 38.8 / 39.8 / 40.6 ps
     - 1.7 ps
     - 35.7 ps

The static IR drop at TT on the sustained workload, each rail held ideal at
its eight M9 straps, with the specification's SRAM figures of 3 and 2 mW
(sign-off power and ir checks of ``ccu_compact`` on the layout of release
1.5):

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
     - left for the level above
     - release 1.0
   * - ``VDD``
     - 5.60 mV, 0.80%
     - ``clkbuf_0_u_datapath__1580_`` at (48.870, 60.750)
     - 8.40 mV, 1.20%
     - 4.83 mV, 0.69%
   * - ``VSS``
     - 5.20 mV, 0.74%
     - ``clkbuf_0_u_datapath__1583_`` at (48.870, 61.020)
     - 8.80 mV, 1.26%
     - 4.34 mV, 0.62%

The derivative draws 59.3 mW on the sustained workload, 32.0 mW of it in
the SRAMs, against 60.6 mW for release 1.0 (sign-off power check), on 15%
less box, so its power density is about 16% higher. The drop rises with it
and with the straps that the smaller outline leaves, and the level above
must keep its own drop to each rail within the share left above. These
figures rest on the SRAMs' typical-only models and are estimates.

Low-power version
-----------------

Release 1.4 (``ccu_lp``) is release 1.1's function at 943 ps with less
power, laid out anew to drop into release 1.1's place (Quetta-CCU
specification, Release 1.4 low-power version). Nothing changes at the
ports: the LEF's size, outline, pins, pin order and supply straps are
release 1.1's, so the outline, pin and strap tables above hold for it, and
``make lp-lef-check`` finds the abstract equal to release 1.1's but for
its obstructions. The budgets, constraints, clocks, resets, scan pins and
spare cells are release 1.1's. Its views are written by
``make lp-handoff`` into ``build/ccu_lp/handoff``, in the files and form
of release 1.0, with mean clock arrivals at the port registers of 259.7 ps
for ``clk`` and 56.7 ps for ``pclk`` at SS, and 161.0 and 34.5 ps at FF on
the layout of release 1.5 (release 1.1: 233.9 and 67.0 ps, 144.3 and
40.6 ps).

The unit draws 50.44 mW on the sustained workload at TT, 10.15 mW less than
release 1.1, because each SRAM's clock is gated by a clock gate in front of
its clock pin and the late datapath stages stay closed for clusters that
fail the cone test (whole sign-off run of ``ccu_lp`` on the layout of release
1.5; release 1.4 from its own whole sign-off; release 1.1 from sign-off's
power check alone on its layout):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1
     - release 1.4
     - release 1.5
   * - total
     - 60.59 mW
     - 49.84 mW
     - 50.44 mW
   * - SRAMs, Liberty and the specification's 3 and 2 mW each
     - 31.96 mW
     - 23.68 mW
     - 23.68 mW
   * - clock network (tree buffers and gates)
     - 9.12 mW
     - 7.69 mW
     - 7.71 mW
   * - flops
     - 11.92 mW
     - 11.21 mW
     - 11.72 mW
   * - other logic, repair and hold buffers
     - 7.59 mW
     - 7.26 mW
     - 7.33 mW
   * - leakage, counted in the parts above
     - 0.97 mW
     - 0.94 mW
     - 0.99 mW

The SRAM figure is the kit's SRAM models' clock-pin energy, charged on
every clock edge that reaches the macro, and a compiled SRAM's own model
would give a different saving. With the rails held ideal at their M9
straps as for release 1.0, the static IR drop at TT on the layout of
release 1.5 is 4.35 mV (0.62%) on ``VDD`` and 4.30 mV (0.61%) on ``VSS``,
which leaves the level above 9.65 and 9.70 mV of the 2% per rail. These figures rest on the SRAMs'
typical-only models and are estimates.

Known limitations
-----------------

- Sign-off's DRC runs on a random fifth of the die's 475 windows, and does
  not judge the markers in rules that stock blocks also break. The windows
  that further draws covered are listed in the run record DRC over every
  window.
- ASAP7 has no LVS deck. Sign-off's LVS traced the GDS's metal and vias to
  the cells' pins and extracted no device, and the SRAMs were traced to their
  pins and not checked inside.
- Power and IR drop rest on the SRAMs' typical-only models and the
  specification's macro figures, and are estimates. The activity comes from
  a simulation without cell delays, so glitch power is left out.
- The IR drop holds each rail ideal at all its M9 straps, not at real bumps.
- One set of RC rules serves the SS and FF corners, so the parasitics do not
  change between the two views.
- Capture is not constrained as a mode of its own. Whether the paths from
  ``rst_n`` and ``presetn`` through the reset selects, with ``test_mode``
  high and ``scan_en`` low, are timed was not checked.
- In release 1.0 (``ccu``) a frame start tests the lock and takes its bank
  when it leaves the two-entry intake buffer, not at its handshake
  (Quetta-CCU interface, Releases), as it did in release 1.1 before its
  second metal change. Behind a stalled datapath it can take a commit
  written after its handshake, and a commit written while a committed frame
  start waits there has no effect. Software avoids both by writing
  ``COMMIT`` only when all of these hold:

  - a ``STATUS`` read begun after the previous ``COMMIT`` write completed
    shows the shadow bank unlocked (bit 1 clear);
  - ``CNT_NOCOMMIT`` has counted every frame start that task fetch sent
    without a commit;
  - task fetch has not yet sent the frame start that is to take the
    commit.

  In release 1.0 a frame start leaving the buffer either clears the lock or
  is counted in ``CNT_NOCOMMIT``, so software sees both at the registers.
  The shadow bank can still be written while a frame start waits, once
  ``STATUS`` bit 3 shows it free. Kept, the rule gives the outcome of the
  handshake rule on release 1.0's and release 1.1's RTL, and the two
  stalled sequences that broke the earlier rule (a ``COMMIT`` written
  while a frame start without one waits, and a second ``COMMIT`` while a
  committed one waits) fail on both (``make bank-rule-selftest``, also in
  CI). ``ccu`` is the frozen design from which the metal changes of
  ``ccu_eco1`` start, so its layout carries no mend.
- Bit 56 of the dispatch entry changes only where entries of one bank
  follow entries of the other. When a frame appends no entry, the entries
  of the frames before and after it use the same bank and cannot be told
  apart by the bit alone.
- The timing models are exact only at the hand-off constraints' drivers and
  loads, and the functional ones were compared with the block from BUFx2 to
  BUFx12f drivers and from 3 to 30 fF loads (see Views and corners). The
  shift models were compared at the hand-off constraints' drivers and loads
  only.
- Sign-off holds ``scan_en`` constant in both modes. Its network is timed
  only by the project's own session, whose figures are given under Test
  mode.
