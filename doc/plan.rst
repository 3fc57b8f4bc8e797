Quetta-CCU specification
========================

Quetta-CCU culls meshlet clusters for one graphics processing cluster of a
desktop GPU. Each cluster arrives as a 256-bit descriptor from task fetch. The
unit drops clusters whose normal cone faces away from the camera and clusters
whose bounding sphere lies behind last frame's depth pyramid, and appends
every other cluster, in arrival order, to the dispatch list of its draw slot.
It is hardened as one flat macro on ASAP7 with six SRAMs and runs at 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C.

The ports, fields and registers are specified in Quetta-CCU interface, and
every rounding of the cull decisions in Quetta-CCU arithmetic.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
   * - intake
     - ``ccu_intake``
     - two-entry skid buffer at the pins, field decode, slot range check,
       bank choice at a frame start
   * - camera subtraction
     - ``ccu_camera_sub``
     - three FP32 subtractions, each rounded once to the 20-bit format
   * - cone test
     - ``ccu_cone``
     - dot products and the squared comparison with its sign cases
   * - view transform
     - ``ccu_view``
     - 3x3 rotation of the camera-relative center
   * - sphere projection
     - ``ccu_project``
     - near-plane test, tangent bounds per axis, scale to texels
   * - rectangle to tiles
     - ``ccu_rect``
     - pyramid level, footprint texels, nearest depth as UNORM16
   * - tile tags
     - ``ccu_tile_tags``
     - skid buffer and stall, four set lookups, allocation, reference
       counts, miss queue, fill tracking
   * - in-flight buffer
     - ``ccu_inflight``
     - 512-entry FIFO in two SRAMs
   * - depth test
     - ``ccu_depth_test``
     - head readiness, bank reads, 2x2 minimum, comparison
   * - append
     - ``ccu_append``
     - slot table, capacity check, snapshot, output skid buffer
   * - registers
     - ``ccu_regs``, ``ccu_apb``, ``ccu_cdc_bridge``
     - two constant banks, status and counters, APB and the crossing

The cull datapath (camera subtraction to rectangle, wrapped by
``ccu_datapath``) is a single pipeline that stalls as a whole. One registered
stall signal from the tag stage drives the enables of the stage clock gates
and nothing else, so it reaches every stage in one cycle without a fanout
tree in the data path. The entry that is already on its way when the stall
rises lands in the second entry of the skid buffer in front of the tag stage.

Every 20-bit multiply and add takes two stages, product or align-and-add and
then normalize and round. Square root and reciprocal are table-seeded and
have stages of their own. The cone test runs beside the view transform.

The tag stage looks up the up to four tiles of a cluster's 2x2 footprint in
one cycle. The tiles fall in four different sets because the set index is the
tile row and column parity. The stage allocates one miss a cycle and sends one
request to the L1 for each, so a cluster with several misses holds it one
cycle for every miss after the first. Clusters that pass the cone test, and
markers, enter the in-flight buffer in order. The depth test takes the head
once all its ways are filled, reads one texel from each tile bank, and passes
the result to the append unit, which assigns list positions in a one-cycle
loop.

Tile cache
----------

The cache holds 64 tiles of 8x8 16-bit texels in four single-port 256x64
SRAMs. Bank b holds, for every way, the 16 texels whose x and y parity give
b, as four 64-bit words at address way * 4 + word. A 2x2 footprint at any
offset therefore reads one texel from each bank, and a fill beat, which
carries two texel rows, writes one word to each bank.

Every bank access occupies all four banks for one cycle. A depth-test read
reads one word from each bank, and a fill beat writes one word to each.
Fill beats cannot wait, because ``tile_fill_ready`` is high at all times, so
in a cycle with a fill write the depth test issues only an entry that reads
nothing (a kept cluster or a marker). A tile takes four beats. For m tile
requests per accepted descriptor, and a share f of descriptors that read the
banks (those neither culled by the cone test, nor kept at the near plane,
nor markers), the banks are busy f + 4m cycles per descriptor, and the
sustained rate is at most min(1, 1 / (f + 4m)) descriptors a cycle.

The L1 latency L is counted from the cycle in which a request is accepted to
the cycle of its first fill beat. It does not enter the bank bound, but two
other limits depend on it:

- A way stays open from its allocation to its fourth beat: a cycle in the
  miss queue, L, the fill register and four beats, which is L + 5 cycles
  when the L1 accepts at once and sends the beats back to back. At most 16
  requests are open, so the misses are limited to 16 / (L + 5) a cycle.
- A cluster that misses reaches the depth test no earlier than about L + 6
  cycles after its tag stage, and every cluster accepted in that time must
  wait in the 512-entry in-flight buffer or in the few registers around
  it.

.. list-table::
   :header-rows: 1

   * - limit
     - rate bound, descriptors a cycle
     - 0.8 is lost when
   * - bank cycles
     - 1 / (f + 4m)
     - m > (1.25 - f) / 4
   * - open requests, 16
     - 16 / (m (L + 5))
     - m > 20 / (L + 5)
   * - in-flight buffer, 512 entries
     - about 512 / (L + 6)
     - L > about 630 cycles

The testbench measures every throughput figure against one L1 model: it
accepts a request in 75% of cycles, answers in request order with a first
beat 4 to 31 ``clk`` cycles after acceptance, and sends the four beats of a
tile in consecutive cycles except for 10% of random gaps (Quetta-CCU
sustained workload, L1 model). With those latencies the bank bound sets the
rate in every run.

A cluster holds the tag stage one cycle for each miss after its first, so
the stage takes 1 + e cycles per descriptor, where e is at most 3m/4
because a footprint has at most four tiles. The stage can set the rate only
when few descriptors read the banks, and it costs 0.8 only above m = 1/3,
where the banks have lost it already. At the bank bound the misses are at
most one every four cycles, so an L1 that accepts at least one request in
four cycles keeps up, and the four-entry miss queue takes up bursts.

When every descriptor reads the banks (f = 1), 0.8 descriptors a cycle is
lost above m = 0.0625, one miss in 16 descriptors, where the banks are busy
in every cycle. In the sustained workload about 28% of the clusters fail the
cone test (Quetta-CCU sustained workload), so f is at most 0.72 and 0.8 holds
up to at least m = 0.13. The bank bound sets the rate as long as L + 5 stays
below 20 / m, which at m = 0.0625 is an L1 latency of up to 315 cycles.
Beyond that the 16 open requests set it, and near the crossing the two
limits act together and the rate falls a little below both.

A victim must be a way of the same set that no buffered entry references
and no fill is pending on. At the bank bound the buffer is full, and its 512
entries have allocated about 512m ways, 32 at m = 0.0625, or eight a set
when the misses spread evenly. The tiles that the same entries hit must fit
in the other half of each set, or the tag stage waits for a victim.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, func
     - period, shift
     - domain
   * - ``clk``
     - 943 ps
     - 10 ns
     - everything but the APB protocol machine
   * - ``pclk``
     - 5 ns
     - 10 ns
     - APB protocol machine and the APB side of the crossing

The clocks are asynchronous. One access at a time crosses by a four-phase
request and acknowledge through two-flop synchronizers (``ccu_sync``). The
APB side holds address and write data until the acknowledge returns, and the
core side holds read data until the acknowledge is seen, so no multi-bit
value is sampled while it changes. Each crossing path is bounded by a
maximum delay of one ``clk`` period with clock latency ignored, and has no
hold check.

Clock gates (``ccu_clock_gate`` around the kit's integrated clock gate) gate
each datapath stage group by its valid bit and the stall, and each register
bank by its write enable. Their test enable is ``scan_en``.

Timing budget
-------------

At SS the 943 ps period loses 28 ps of setup uncertainty, about 10 ps of
clock derate and about 20 ps of capture setup, and the rest carries a 5%
derate: (943 - 28 - 10 - 20) / 1.05 leaves about 840 ps for clock-to-Q and
logic. A 20-bit multiply with normalize and round needs about 1,200 ps, which
is why every operation takes two stages.

.. list-table::
   :header-rows: 1

   * - path
     - outside the block
     - inside, before uncertainty and derate
   * - descriptor in, ``desc_ready`` out
     - 377 ps
     - 566 ps
   * - tile request and fill
     - 330 ps
     - 613 ps
   * - dispatch out, ``disp_ready`` in
     - 472 ps
     - 471 ps
   * - APB
     - 2.5 ns
     - 2.5 ns
   * - scan and test pins, func
     - 471.5 ps
     - 471.5 ps
   * - SRAM read to register
     - 240 ps access, derated 10%
     - about 610 ps net

Every port is registered on the inside, with only the reset gate after the
four handshake output registers. The SRAM read data is registered before the
texel select and the 2x2 minimum.

SLVT cells are limited to 35% of the cells and go first to the arithmetic
stages, then to the fill, depth-test and append paths.

Hold is repaired at FF to the 8 ps hold uncertainty plus a margin of 5 ps
in the clock tree and route stages. The margin covers what the level above
and sign-off can change and the flow does not see:

- The level above drives ``clk`` with its own tree. Inside the block that
  slew is common to launch and capture and cancels, but it moves the
  block's insertion delay against the port budgets. On the routed layout of
  commit 175a3c6, FF hold slack at the ports fell by 2.7 ps when the clock
  port's edge went from 23 ps (the constraints' driving cell) to 55 ps,
  about the clock slew limit of the level above.
- The flow times hold on its own extraction and sign-off on its own. The
  two differed by 0.6 ps on that layout.
- OCV is already in both, as the 5% early derate of the constraints, so it
  takes no share of the margin.

The sum, 3.3 ps, is rounded up to 5 ps.

Timing views
------------

The port budgets count from the mean clock arrival at the block's
registers, through a reference register whose arrival lies nearest that
mean. The timer reads the reference register's late arrival for setup and
its early arrival for hold, which at SS lie 19.6 ps after and before the
mean of 233.7 ps, and 10.8 ps around 144.2 ps at FF. An output's budget
also gets the clock reconvergence credit of the tree that the reference
register shares with the output's register. A timing model has neither the
reference register nor its tree, and a level above that reads it counts
from the clock at the block's pin.

The hand-off constraints therefore carry the mean arrival of each clock as a
figure of their corner, and every budget counts from it. The timing model
of each corner starts from the router's model of the routed block, whose
arcs count from the clock pin. Each port's arcs are then moved, by data
transition, so that the model timed as a black box under the hand-off
constraints gives the worst slack that the block's own timing gives that
port for each data transition, less a margin of 2 ps.
The block's own timing runs as sign-off runs it, with the same extraction,
constraints and timer. The black box is timed at the hand-off constraints'
drivers (BUFx4) and loads (10 fF), with the model's arcs not derated again,
because they already carry the block's derates.

Away from that operating point the model keeps the router's dependence on
slew and load, and the dependence of each clock-to-output arc is derated by
5%, late or early, about the operating point, since the router takes it
from the output cell without the block's derates. Timed against the block
itself with BUFx2 and BUFx12f drivers and with 3 and 30 fF loads, the model
before the margin read at most 1.8 ps optimistic (``scan_in[12]``, whose
pin net is 15 fF long) and 1.2 ps at outputs. The margin of 2 ps covers
this, so the model errs on the pessimistic side at every timed port, by
2 ps at the operating point and by 0.2 to 3.6 ps over that range. The
reset inputs keep the router's arcs, because their bounds end at the first
stage of their synchronizers inside the block. The shift mode has models of
its own, built the same way from the shift constraints, in which the reset
inputs are calibrated like every other input (Release 1.4.1 test mode at the
hand-off). How the level above reads the views is stated in the integration
notes (Quetta-CCU integration, Views and corners).

Size
----

The block was first estimated at about 50,000 cells, and sign-off holds it to
twice that. Synthesis at 16 draw slots gives 73,293 cells and the routed
layout 84,916 with 1,176 spare cells, taps, fillers and the SRAMs aside
(routed netlist of commit ``23c834f``; 86,574 without spares and with the
earlier scan order, whole sign-off run of commit ``175a3c6``). The trial syntheses at 16, 32 and 48 draw slots gave 72,317, 75,744
and 78,042 cells (run record Size at 16, 32 and 48 draw slots), so the slot
count moves the block by 3 to 5% a step and does not explain the gap. The
outline was frozen from the cell area, not from the count, so the larger count
leaves the floorplan as it is.

The synthesized netlist of that run holds these cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - flops
     - 14,843
   * - inverters
     - 14,567
   * - clock gates
     - 197
   * - buffers and ties
     - 227
   * - other logic
     - 43,459
   * - total
     - 73,293

The kit's flop has an inverted output only, and 7,350 of the inverters sit
directly on a flop's output, about one for every two flops. The SRAM
wrappers hold 560 cells that synthesis moved into them, inverters on the
tile banks' write data and the even and odd write selects of the in-flight
SRAMs. The flops came out above the 14,000 first estimated for these
reasons:

- The datapath has 6,755 flops. Of them, 1,312 carry the 41-bit cluster
  identity and marker bits beside the 32 stages, and 32 are the stage valid
  bits.
- The tile tags have 4,117 flops: 2,432 tag bits for the 64 ways, 640
  reference-count bits, the 256-bit fill register, 246 in the skid buffer
  and 300 in the miss and request shift queues. The lookup compares a 38-bit
  tag in every way each cycle, and the unit has 15,633 cells against 7,500
  planned.
- The registers hold 1,546 flops, 1,232 of them in the two constant banks,
  and the append unit 804, of which 512 are slot counts and snapshots.

The layout adds 11,623 cells to the synthesized netlist, 84,916 in the
routed netlist of commit ``23c834f`` (closure record in runs/). The scan
swap adds none, since each flop is replaced by its scan twin, 0.0729 um2
larger. Counted in the routed netlist by the names that the flow gives its
cells, the additions are:

.. list-table::
   :header-rows: 1

   * - added in the layout
     - cells
   * - setup and slew repair buffers
     - 5,559
   * - hold buffers
     - 3,344
   * - clock tree buffers, 6 of them for the SRAM clocks
     - 1,213
   * - spare cells
     - 1,176
   * - port buffers
     - 642
   * - gates rebuilt by timing repair (670), less the synthesized gates they
       replaced (982)
     - -312
   * - other
     - 1
   * - total
     - 11,623

Hold buffers sit mostly on functional flop inputs and SRAM inputs. The scan
chains are reordered by clock leaf once the tree stands, so that few shift
paths cross from one leaf to another, and those hops took 257 of the hold
buffers against 3,886 with chains stitched by placement alone.

Floorplan
---------

The outline is an L. Its bounding box is W wide and H = 4/3 W high, and the
L1 fills the notch at the northeast, W/2 by H/2, outside the die. The L's
area is three quarters of the box, W^2. At 53% utilization over the L,
W = sqrt((cell area + macro area) / 0.53). The six macros have
4 x 16.72 x 42 + 2 x 16.72 x 84 = 5,618 um2. The netlist at RTL freeze, at
16 draw slots, has 11,354 um2 of cells with every flop counted as its scan
twin, so the core inside a 2.16 um margin is 32,002.5 um2 and the die box
184.032 by 245.160 um (45,117 um2), with the notch 92.016 by 122.580 um. The
die polygon is (0, 0), (184.032, 0), (184.032, 122.580), (92.016, 122.580),
(92.016, 245.160), (0, 245.160). Both edges fall on whole site and row
pairs. This outline is frozen and does not grow.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - northwest quadrant
     - intake at the descriptor pins, camera subtraction, cone test and view
       transform, constants beside the APB pins
   * - southwest quadrant
     - projection and rectangle, both in-flight SRAMs side by side at its east
       end flush with the south core edge, pins facing east, and the append
       unit at the dispatch pins in the middle of the south edge
   * - inner corner
     - tag stage and miss queue, beside the ``tile_req_*`` pins on the
       notch's west edge
   * - southeast quadrant
     - fill register along the notch's south edge, the four tile banks in
       two facing columns of two with pins toward a central channel for the
       fill and read buses, and the depth test below them

Descriptor input, APB, clocks, resets and scan are on the west edge, tile
request and fill on the two notch edges facing the L1, and dispatch on the
south edge. Macros keep N or FN orientation so their M4 pins stay on a
vertical edge facing the logic that drives them. They sit flush with the
core edge or leave at least 14 um of rows beside them, and each SRAM input
has room for about five hold buffers at the fast corner.

Power grid
----------

Standard-cell rails run on M1 and M2, straps on M5 to M7, and the grid on M8
and M9, whose M9 straps are the block's power pins. Each SRAM gets a macro
grid to its M4 supply pins. Signals use M1 to M7. The static IR drop limit is
2% per rail, with 3 mW for each 256x128 macro and 2 mW for each 256x64
macro. These macro figures, and every figure that rests on the SRAMs'
typical-only models, are estimates.

Test
----

Full scan. The kit's scan flop has no asynchronous reset, so the core uses
synchronous resets behind the reset synchronizers, and in ``test_mode`` each
synchronized reset is driven from its pin. Chains 0 to 14 hold the ``clk``
flops, balanced within one flop, and chain 15 holds the ``pclk`` flops.
Chains are stitched by placement after the first global placement, and no
chain ends on a synchronizer's first stage. In ``shift`` both clocks run at
10 ns.

Release 1.1 change
------------------

Release 1.1 puts the constant bank of each cluster into bit 56 of the
dispatch entry (Quetta-CCU interface, Dispatch entry). The base layers of
release 1.0 are kept, so the change is made in metal on the released routed
database, with the spare cells that the placement holds: 56 groups in four
regions, each of two SDFHx1 flops on ``clk``, four NAND2, four NOR2, four
INV, two BUF, two AO22, two AO21 and a TIELO, with every input tied low.

Logic. Each entry of the dispatch skid buffer gets one register.
``main_bank`` loads ``spare_bank`` when an entry pops with the spare entry
valid, loads ``stage_bank`` when a survivor is written into the main entry,
and holds otherwise. ``spare_bank`` loads ``stage_bank`` when a survivor is
written into the spare entry. With disp_ready = r, the pop is the output
valid and r, so the next states are

.. list-table::
   :header-rows: 1

   * - register
     - r = 1
     - r = 0
   * - ``main_bank``
     - ``spare_bank`` if both entries are valid, else ``stage_bank`` on a
       write, else held
     - ``stage_bank`` if the main entry is empty and a survivor is written,
       else held
   * - ``spare_bank``
     - held
     - ``stage_bank`` if the main entry is valid, the spare entry empty and a
       survivor is written, else held

where a survivor is written when the append stage fires with an append
(``stage_valid``, ``out_room`` and ``stage_append``). Each next state is
built as an AO22 that selects on disp_ready between the two columns, and
both columns come from register outputs only. This keeps the new logic off
the path from disp_ready into the output register, which is the released
worst path.

The gates, as built by the ECO stage (net names without their ``eco1_``
prefix; ``_n`` marks a complement, and the register inputs are their QN):

.. list-table::
   :header-rows: 1

   * - net
     - cell
     - function
   * - ``fire_n``, ``fire``
     - NOR2, INV, NAND2, INV
     - a survivor is written: ``stage_valid``, ``out_room`` and
       ``stage_append``
   * - ``both_valid``
     - NOR2
     - output register and skid entry both valid
   * - ``load_after_pop``, ``hold_after_pop``, ``keep_after_pop``,
       ``move_or_load``, ``main_next_ready``
     - NOR2, NOR2, AO21 (B tied low), AO22, AO21
     - ``main_bank`` for disp_ready high
   * - ``load_idle``, ``keep_idle``, ``main_next_idle``
     - NOR2, NOR2, AO21
     - ``main_bank`` for disp_ready low
   * - ``main_next``
     - AO22, with ``ready_local`` (BUF) and ``ready_n`` (INV)
     - the select on disp_ready, into the main flop's D
   * - ``full_or_spare_n``, ``load_spare``, ``keep_spare``,
       ``spare_next_idle``, ``spare_next``
     - NAND2, NOR2, NOR2, AO21, AO22
     - ``spare_bank``, held for disp_ready high
   * - ``main_bank``, ``spare_bank``, ``bank``, ``valid``, ``append``
     - INV
     - the registers' true values
   * - ``disp_data[56]``
     - BUF
     - from ``main_bank``

Cells. The two groups nearest the centre of the output registers are used,
``spare_southeast_00`` for ``main_bank`` (38.3 um away, 62 um from the
``disp_data[56]`` pin) and ``spare_southeast_01`` for ``spare_bank``
(43.6 um). Each flop stores its bank as synthesis does, so QN carries the
complement, and a spare inverter and buffer beside the main flop drive the
pin. disp_ready enters through one spare buffer in the main group, taken
from the net after its input and hold buffers, so the released net carries a
single new pin and about 45 um of new wire. 27 cells of the two groups
implement the logic, pin and scan links, and two buffers of the northwest
groups drive the scan links (Scan, below). The buffer that held bit 56 low
keeps its tied input and has no load. No cell is added, removed, moved or
resized, and no fill changes.

Scan. Chains 12 to 14 were the three ``clk`` chains of 983 flops. The new
flops go into chains 12 and 13, one each, at the link that adds the least
wire, so chains 0 to 14 end at 984 flops except chain 14 at 983. Those
chains run in the northwest, 80 to 120 um from the groups, so each new link
is driven by a spare buffer at both ends: one in the northwest group nearest
the link, which takes the link's scan-in net, and one beside the new flop,
which drives the next flop's SI from QN. No functional net carries the long
scan wires. Each new flop takes the next flop's scan enable.

Routing. The wires of every net whose pins changed are removed and routed
again incrementally. M1 to M7 and their vias change; M8 and M9, which hold
only the supply grid, do not.

Timing. disp_ready arrives 472 ps after the clock, and its path to
``u_append.out_main`` had 35.6 ps of slack at SS. The new branch adds about
10 fF to the net of its input buffer (BUFx3), which slows that buffer and
the gate after it. The slack falls to 22.4 ps (sign-off of ``ccu_eco1``).
The new flops' D paths start at the same net and add the spare buffer, an
inverter and the AO22: at SS they meet the clock with about 229 ps to spare,
and at FF the spare buffer keeps hold at about 14.5 ps. ``disp_data[56]``
leaves QN through the inverter and buffer and the 62 um wire to the pin,
with about 204 ps of the 472 ps output budget to spare. The scan links, with
two buffers and about 140 um of wire each, hold at FF with more than 40 ps
in both modes, and shift at 10 ns. Figures without a source are the ECO
stage's own timing, with extraction from the routed wires.

Release 1.2 speed grade
-----------------------

Release 1.2 is a speed grade of release 1.1 for a core clock of 1.15 GHz,
870 ps at SS, 0.63 V, 100 C with OCV, and hold at FF. Its function is
release 1.1's: the RTL is the frozen tree with the release 1.1 patch, and
bit 56 of the dispatch entry is ordinary synthesized logic. It is laid out
anew, with new base layers, on the outline, pins and supply grid of release
1.1, so that it drops into the same place in the cluster. It is the level
``ccu_1150``, with its own settings file (``flow/ccu_1150.mk``), constraint
files and build folder, through the same flow scripts as release 1.0.

Budgets. Every interface keeps its fraction of the core period, and
uncertainty, derates and setup are as at 943 ps, so (870 - 28 - 10 - 20) /
1.05 leaves about 773 ps for clock-to-Q and logic between registers.

.. list-table::
   :header-rows: 1

   * - path
     - outside the block
     - inside, before uncertainty and derate
   * - descriptor in, ``desc_ready`` out (40%)
     - 348 ps
     - 522 ps
   * - tile request and fill (35%)
     - 304.5 ps
     - 565.5 ps
   * - dispatch out, ``disp_ready`` in (50%)
     - 435 ps
     - 435 ps
   * - scan and test pins, func (50%)
     - 435 ps
     - 435 ps
   * - APB
     - 2.5 ns
     - 2.5 ns

Scan shift keeps 10 ns on both clocks with 4 ns at each side, so the
grade's shift constraints are release 1.0's.

Paths at 870 ps. Synthesis of the patched RTL at 870 ps in LVT alone gives
77,276 cells (14,845 flops), and its own estimate misses the clock by 64
ps. After global placement, before any repair, 140 setup endpoints fail
(WNS -52.5 ps, TNS -2,102 ps, placement parasitics, ideal clocks; run record
Release 1.2 speed grade):

.. list-table::
   :header-rows: 1

   * - kind
     - failing endpoints
     - worst
     - lever
   * - multiplies and adds of the projection
     - 57
     - -52.5 ps
     - SLVT swap and sizing on the failing paths
   * - multiplies and adds of the view transform
     - 45
     - -28.9 ps
     - as above
   * - multiplies and adds of the cone test
     - 19
     - -33.0 ps
     - as above
   * - tile tags, skid register
     - 12
     - -20.7 ps
     - as above
   * - camera subtraction, the worst from a constant bank
     - 4
     - -5.4 ps
     - as above; the bank registers placed against the camera subtraction,
       with the bank select ahead of the long wire, if that does not close
   * - depth test result register
     - 3
     - -18.1 ps
     - as above

No port path and no SRAM path fails, and ``disp_ready`` to
``u_append.out_main`` is not among the failing ends, because synthesis and
placement for 870 ps build that path anew. The swap and sizing of the
placement stage's setup repair close every class, so neither the
structural change of the ``disp_ready`` path (entry registers and their
enables beside the dispatch pins, a strong or duplicated ``disp_ready``
tree, the select at the last gate) nor the placement of the bank registers
was made. Either change is the next lever where a later change eats the
slack that sign-off gives these paths at SS (whole sign-off run of the grade,
run record Release 1.2 speed grade):

.. list-table::
   :header-rows: 1

   * - path
     - 943 ps, release 1.0 (release run of 1.1)
     - 870 ps, the grade
   * - worst setup path of the level
     - +35.6 ps, ``disp_ready`` to ``u_append.out_main``
     - +21.4 ps, in the cone test (``u_dd``)
   * - cone test
     - +38.5 ps
     - +21.4 ps
   * - view transform
     - +39.6 ps
     - +25.2 ps
   * - projection
     - +39.8 ps
     - +28.8 ps
   * - constant banks to camera subtraction
     - +38.1 ps
     - +33.8 ps
   * - tile tags
     - +46.5 ps
     - +48.8 ps
   * - tile-bank read to the depth test
     - +81.1 ps
     - +49.9 ps
   * - ``disp_ready`` to ``u_append.out_main``
     - +35.6 ps
     - +53.1 ps

Vt. Synthesis maps to LVT alone. SLVT comes in only where setup repair in
the placement, tree and route stages swaps a cell, and the placement and
tree stages stop when more than 35% of the cells are SLVT, counted as the
routed layout is measured (cells, without macros, taps, fill and decap).

.. list-table::
   :header-rows: 1

   * - unit
     - placed
     - after the tree
   * - camera subtraction
     - 24.0%
     - 27.5%
   * - view transform
     - 12.3%
     - 16.6%
   * - tile tags
     - 12.5%
     - 15.9%
   * - cone test
     - 12.2%
     - 14.1%
   * - projection
     - 11.0%
     - 13.4%
   * - rectangle
     - 10.3%
     - 10.9%
   * - registers
     - 6.8%
     - 8.2%
   * - depth test
     - 3.4%
     - 6.0%
   * - repair, tree and port cells at the top
     - 20.8%
     - 38.2%
   * - all cells
     - 12.1%
     - 17.4%

Layout. The floorplan, macro places and orientations, pins, power grid,
spare groups, scan chains and clock tree come from release 1.0's scripts and
settings unchanged, so the outline, the pin shapes and order, and the M8 and
M9 grid equal release 1.1's. Hold is repaired at FF to 5 ps in the tree and
route stages as in release 1.0. Detailed routing left four descriptor inputs
and ``scan_in[0]`` below that by the flow's extraction, and sign-off reads
those inputs about 2 ps worse, so the grade's ECO stage repairs hold to 7 ps
on the routed database. The routed layout holds 2,916 hold buffers against
release 1.0's 3,344, and sign-off gives +7.1 ps of hold at FF in both modes,
scan hops included.

Release 1.3 compact derivative
------------------------------

Release 1.3 is release 1.1's function at 943 ps (1.06 GHz at SS, 0.63 V,
100 C with OCV, hold at FF) on the smaller place that a mainstream die
leaves for the unit, at most 38,350 um2 of bounding box against release
1.0's 45,118 um2. It is still an L with the L1 in a notch of a quarter of
the box at the northeast, and every interface keeps its edge and its pin
order. The RTL is the frozen tree with the release 1.1 patch, synthesized
anew at 943 ps in LVT alone, with SLVT swapped in by the layout under the
35% cap. It is the level ``ccu_compact``, with its own settings file
(``flow/ccu_compact.mk``) and build folder, release 1.0's constraint files
and the shared flow scripts. Budgets, uncertainty, derates and the scan
shift constraints are release 1.0's (Timing budget).

Box. The box keeps H = 4/3 W with the notch W/2 by H/2. W is a multiple of
four sites (0.216 um) and H of four rows (1.08 um), so that the notch corner
also falls on a site pair and a row pair. H is rounded down, because the
nearest row pair would overshoot the limit: W = 169.56 um gives 4/3 W =
226.08 um, which rounds down to 225.72 um (209 groups of four rows) and up
to 226.80 um, a box of 38,456 um2. The box is 169.56 by 225.72 um
(38,273 um2), the notch 84.78 by 112.86 um, and the core inside the 2.16 um
margin 27,015.9 um2. The die polygon is (0, 0), (169.56, 0), (169.56,
112.86), (84.78, 112.86), (84.78, 225.72), (0, 225.72). The settings file
gives the box, and the floorplan takes it from there instead of from a
utilization.

Utilization. The box is the cluster's, so the utilization follows from it:
with release 1.0's sizing area of 11,353.8 um2 at RTL freeze and the six
SRAMs (5,617.9 um2), the derivative starts at 62.8% over the L, not 53%.
The settings file holds the derivative to its own figure of 63%, which the
layout check applies within half a point, and release 1.0 stays at 53%.

Rows. The SRAMs and their halos keep their size, so the rows shrink by
more than the box. Counted over the rows of each quadrant, net of SRAMs and
halos (layout check on the floorplan), with the density that release 1.0's
spread of cells would give at the derivative's routed cell area, and the
density measured after the trial's placement and on the routed layout
(layout check and scripts/measure.py):

.. list-table::
   :header-rows: 1

   * - quadrant
     - rows, release 1.0
     - rows, derivative
     - expected at release 1.0's spread
     - placed, trial
     - routed
   * - northwest
     - 10,560 um2
     - 8,907 um2
     - 67.4%
     - 66.8%
     - 69.5%
   * - southwest
     - 6,193 um2
     - 5,737 um2
     - 60.3%
     - 63.6%
     - 66.3%
   * - southeast
     - 6,976 um2
     - 5,318 um2
     - 60.7%
     - 49.3%
     - 52.4%
   * - all
     - 23,729 um2
     - 19,962 um2
     -
     - 60.6%
     - 64.0%

Every quadrant stays under the 70% limit of the layout check, which counts
taps too and gives 69.99%, 67.0% and 53.1% on the routed layout. The
northwest, at 69.5% routed, is above the plan's aim of about 65%: it holds
the intake, camera subtraction, cone test, view transform and 81% of the
projection, placed along the data flow from the descriptor pins, while the
southeast keeps room.

With release 1.0's floorplan scaled, the 16.2 um channel between the
in-flight SRAMs would stay without rows, since 12.2 um between halos is
under the 14 um that a tapped row needs, and the southwest would have about
4,530 um2 of rows and reach about 76% routed. The west in-flight SRAM
therefore stands flush with the west core edge, and the east one keeps its
place 16.2 um of rows west of the notch line. The channel between them is
33.0 um, 29.0 um of rows between the halos, which gives the southwest about
1,200 um2 of rows more and room for the hold buffers of the west SRAM's
inputs.

Macros and units. The data flow and regions are release 1.0's. The six
SRAMs keep their sizes, orientations and roles:

.. list-table::
   :header-rows: 1

   * - macro
     - place (um)
     - orientation
     - beside it
   * - ``u_inflight0``
     - (2.16, 2.16)
     - FN, pins east
     - flush with the west and south core edges
   * - ``u_inflight1``
     - (51.84, 2.16)
     - FN, pins east
     - 29.0 um of rows to the west, 16.2 um to the notch line
   * - ``u_tile_bank0``, ``u_tile_bank2``
     - (113.44, 60.48), (113.44, 14.16)
     - FN, pins east
     - west column of the pair
   * - ``u_tile_bank1``, ``u_tile_bank3``
     - (150.68, 60.48), (150.68, 14.16)
     - N, pins west
     - east column, flush with the east core edge

The tile banks keep release 1.0's 20.52 um channel, 16.52 um of rows between
the halos, with the fill and read buses in it and a 2.16 um strip beside
each pin edge kept free of global placement for the SRAM inputs' hold
buffers, about five buffers an input. The upper banks end 8.2 um of rows
below the notch's south edge, where the fill register sits under the fill
pins. After routing, the units lie as follows (routed DEF, cells counted by
quadrant): intake, camera subtraction, cone test and view transform wholly
in the northwest, the projection 81% in the northwest and 15% in the
southwest, the rectangle, the in-flight logic, the append unit, the APB and
crossing logic and most of the constant registers in the southwest, and the
tile tags 80% in the southeast with the depth test. The rectangle stage
stays in the southwest, next to the in-flight SRAMs that take its output,
since the southwest did not need the room.

Pins. Every edge keeps release 1.1's groups, order and layers. Sign-off
orders the pins of the west edge and of the notch's west edge together
along the west side of the box, where in release 1.1 each APB pin lies
between two tile request pins. The groups below the descriptors therefore
keep their place against the notch, the southmost APB pin three tracks
above the first tile request pin, and the descriptor group takes the rest
of the west edge at the widest pitch on tracks that fits, 0.336 um in place
of 0.384 um.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - pitch
     - span on the derivative
   * - west, descriptor group
     - 258 on M4
     - 0.336 um
     - y 132.732 to 219.084 um
   * - west, APB, clocks and resets, scan
     - 119 on M4
     - 0.192 um, clocks 0.384 um
     - y 102.588 to 130.380 um
   * - notch west, ``tile_req_*``
     - 42 on M4
     - 0.192 um
     - y 114.876 to 122.748 um
   * - notch south, ``tile_fill_*``
     - 258 on M5
     - 0.288 um
     - x 88.764 to 162.780 um
   * - south, ``disp_*``
     - 66 on M5
     - 0.192 um
     - x 78.444 to 90.924 um, centred

The fill step is the widest multiple of the track pitch that puts the 258
fill pins into the notch's south edge less 4 um at each end, 0.288 um on
both boxes.

Power grid. Layers, widths, pitches and offsets are release 1.0's, laid
anew on the smaller outline (Power grid). Each rail has eight M9 straps in
place of nine, four of them ending at the notch, and they remain the
block's supply pins (Quetta-CCU integration, Compact derivative).

Placement density. The placer takes one target density for the whole core.
After the scan swap the netlist has 11,810 um2 of cells, with the spare
groups and taps 12,056 um2, 60.4% of the 19,962 um2 of rows. The soft
blockages of the hold strips and the tile-bank channel take about 1,800 um2
of rows from global placement, so the cells fill about 66% of what it may
use, above release 1.0's setting of 0.62. The derivative's settings file
sets 0.72, which leaves room for the buffers of repair. A probe at 0.66
gave the same density in every quadrant within 0.1 point, so the target
density does not move cells between quadrants. The connections to the pins
and SRAMs place them.

Vt. As for the speed grade, synthesis maps to LVT alone, setup repair in
the placement, tree and route stages swaps SLVT in where paths fail, and
the placement and tree stages stop above 35% of the cells. The shares after
placement and after the tree (flow stages of the final layout):

.. list-table::
   :header-rows: 1

   * - unit
     - placed
     - after the tree
   * - camera subtraction
     - 11.8%
     - 14.6%
   * - view transform
     - 11.5%
     - 9.1%
   * - tile tags
     - 10.8%
     - 10.7%
   * - cone test
     - 10.1%
     - 8.1%
   * - projection
     - 9.7%
     - 9.1%
   * - rectangle
     - 5.9%
     - 6.9%
   * - depth test
     - 5.4%
     - 4.9%
   * - registers
     - 6.3%
     - 6.0%
   * - repair, tree and port cells at the top
     - 14.3%
     - 23.5%
   * - all cells
     - 9.5%
     - 10.5%

Hold. The tree and route stages repair hold at FF to 5 ps as in release
1.0. The ECO stage's margin is derived on the derivative's own layout by
``scripts/hold_margin.py`` (``make compact-hold-margin``), which reads the
flow's hold slack at FF on the routed database, before any ECO edit, and
sign-off's on the same pins, takes the largest amount by which the flow
reads a pin within 30 ps of hold better than sign-off, and adds the 5 ps
aim. On the first layout it gave 10 ps (4.2 ps on a datapath register), and
the ECO stage repairs to 10 ps. On the final layout it gives 14 ps, since
the flow reads the fill and descriptor input registers up to 8.4 ps better
than sign-off, but the buffers that 14 ps adds at those inputs take the
northwest over the layout check's 70%. With 10 ps, sign-off gives +4.4 ps
of hold at FF in both modes, scan hops included, and the routed layout
holds 3,062 hold buffers against release 1.0's 3,344.

Results. Sign-off slack of the final layout by path kind, beside release
1.0's at the same period (run record Release 1.3 compact derivative; for
release 1.0 the release run of 1.1, as in the speed grade's table):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.0, 943 ps
     - derivative, 943 ps
   * - worst setup path of the level
     - +35.6 ps, ``disp_ready`` to ``u_append.out_main``
     - +35.7 ps, a constant bank to the camera subtraction
   * - projection
     - +39.8 ps
     - +35.9 ps
   * - constant banks to camera subtraction
     - +38.1 ps
     - +35.7 ps
   * - cone test
     - +38.5 ps
     - +37.7 ps
   * - view transform
     - +39.6 ps
     - +38.3 ps
   * - tile tags
     - +46.5 ps
     - +60.5 ps
   * - tile-bank read to the depth test
     - +81.1 ps
     - +94.1 ps
   * - ``disp_ready`` to ``u_append.out_main``
     - +35.6 ps
     - +126.1 ps
   * - hold at FF, both modes
     - +7.6 ps
     - +4.4 ps

The datapath paths have 1 to 4 ps less slack than in release 1.0, in the
fuller northwest, and the dispatch path has more, since synthesis for 943
ps in LVT built it anew. No RTL change was needed. The power on the
sustained workload is 59.5 mW against release 1.0's 60.6 mW, and the static
IR drop 0.81% on ``VDD`` and 0.80% on ``VSS`` against 0.69% and 0.62%, both
estimates on the SRAMs' typical-only models (whole sign-off run of the
derivative).

What changed from release 1.0: the patched RTL of release 1.1, synthesized
in LVT for 943 ps; the box, given by the settings; the west in-flight SRAM
flush with the west core edge and the rows in the pair's channel; the tile
banks and spare groups moved with the smaller outline (the southwest
groups into the in-flight channel); the west pins below the descriptors
anchored at the notch and the descriptor pitch of 0.336 um; the placement
density of 0.72; and the ECO stage's hold margin of 10 ps. Macro kinds,
orientations and roles, the channel widths of the tile banks, pin edges,
layers and order, the grid's layers, widths, pitches and offsets, the spare
groups' kinds and number, the scan chains and the clock tree settings are
release 1.0's.

Release 1.4 low-power version
-----------------------------

Release 1.4 is release 1.1's function at 943 ps (1.06 GHz at SS, 0.63 V,
100 C with OCV, hold at FF) for a die that leaves each of its twelve units
54.5 mW on the sustained workload, 10% below release 1.1's 60.6 mW. It
drops into release 1.1's place in the cluster: the same outline, pins, pin
order and supply grid, laid out anew. It is the level ``ccu_lp``, with its
own settings file (``flow/ccu_lp.mk``) and build folder, release 1.0's
constraint files and budgets, and the shared flow scripts. Every port shows
in every cycle what release 1.1 shows, and the throughput figures stay
1.0000, 0.9989 and 0.730.

Power is sign-off's figure: the testbench's sustained workload on the
final netlist with extracted parasitics, at the typical corner (0.7 V,
25 C), plus 3 mW for each 256x128 SRAM and 2 mW for each 256x64 SRAM, which
the limits add per instance. The workload, its window, the corner, the
clock and these estimates are release 1.1's.

Where the power goes. Sign-off's power check alone on the release 1.1
layout (ECO DEF ``4c2e01807ff6a2df``) gives 60.59 mW. By sign-off's figures
and by kind of cell in its per-instance table (``scripts/power_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1 (mW)
   * - SRAM estimates, added per instance
     - 14.00
   * - SRAM clock pins, 1.345 pJ an edge on both edges, every cycle
     - 17.19
   * - SRAM leakage
     - 0.77
   * - flops (14,955)
     - 11.92
   * - clock tree buffers (1,213), with the SRAMs' twin buffers
     - 8.70
   * - other logic (58,336 cells)
     - 6.25
   * - repair and port buffers (6,871)
     - 1.09
   * - clock gates (197)
     - 0.41
   * - hold buffers (3,344)
     - 0.25
   * - sign-off's figures: internal, switching, leakage
     - 35.93, 9.68, 0.97
   * - sign-off's figures: clock, sequential, combinational, macro
     - 9.12, 11.92, 7.59, 31.96

The SRAM arithmetic holds: 1.345 pJ on two edges at 1.06 GHz is 2.85 mW a
macro, 17.1 mW for six, and the table reads 17.19 mW with 0.07 mW of access
pins. The access rates first assumed do not: the workload delivers a
descriptor in 68.3% of cycles (the datapath's stage gates are open 68.3% of
cycles), not every cycle, so the SRAM enables are open far less often than
the 72 to 77% that one descriptor a cycle would give:

.. list-table::
   :header-rows: 1

   * - enable or clock-gate group
     - open, cycles of the workload
   * - each tile bank's ``ce``
     - 52.7% (reads of the 72% of clusters that pass the cone test, and 408
       fill beats in 11,990 cycles)
   * - each in-flight SRAM's ``ce``
     - 49.4%
   * - datapath stage gates (32)
     - 68.3%
   * - datapath valid gate
     - 99.9%
   * - intake output gate, intake skid entries
     - 68.3%, 34.1%
   * - depth-test compare gate
     - 49.4%
   * - in-flight gather and prefetch gates
     - 24.7%, 12.3%
   * - tile tag gates (64), fill gate
     - 0.0%, 3.4%
   * - slot count gates (16), snapshot gate
     - 2.4%, 0.3%
   * - constant and capacity bank gates (64), status counter gates (8)
     - 0.3%, 8.8%

Logic leakage at 25 C is 0.2 mW of the 0.97 mW, so a Vt swap for leakage
gives nothing at this corner. The levers were chosen from these tables:

.. list-table::
   :header-rows: 1

   * - lever
     - expected
     - measured
   * - SRAM clock gates, alone on a layout of their own
     - 8.3 mW: the clock-pin energy of the closed cycles, 47.3% of 11.41 mW
       on the banks and 50.6% of 5.71 mW on the in-flight pair, less the
       gates' own power
     - 8.80 mW (60.59 to 51.79 mW): 8.28 mW less in the SRAMs and 0.57 mW
       less in the tree and gates, where the six twin buffers are gone
   * - data registers of stages 17 to 32 closed for a cone-culled cluster,
       added on the level's final layout
     - about 1 mW: 28% of the flop and logic power of those stages
     - 1.95 mW (51.79 to 49.84 mW): 1.14 mW in the projection and
       rectangle stages and 0.93 mW in the tree, whose buffers fell from
       1,334 to 1,063
   * - both, first layout
     - about 9 mW, 51.5 mW
     - 10.20 mW, 50.39 mW

Each lever was judged on a routed layout with sign-off's power check alone
(run record Release 1.4 low-power version): the SRAM gates on a layout
with release 1.1's datapath (``make lp-sram-power``), and the data gates
as the difference from the level's final layout under the same settings.
The data gates' own instances account for 1.14 mW, against about 1 mW
expected. The tree's share of their saving is larger than their own sinks
explain and was not traced, so it may differ from layout to layout.

The first layout met the goal with 4.1 mW to spare, so the levers below
were not built:

- Enable flops without a clock gate: the flops draw 11.9 mW in all, but
  the table does not separate plain enable flops from gated ones, and no
  group was measured alone.
- The clock tree: 8.7 mW, the largest part of the logic. Fewer levels and
  larger leaf drivers would also move the hold repair and the skew that
  sign-off holds at the port registers.
- Hold buffers: 0.25 mW for 3,344 buffers, which are already the kit's RVT
  delay cells.
- Sizing of paths with margin: the combinational figure is 7.6 mW.

The SRAM clock-gating saving is the SRAM models' clock-pin energy, which
the kit's Liberty charges on every edge whether or not the macro is
enabled. A compiled SRAM's own model would give a different figure for
both the ungated and the gated clock.

SRAM clock gates. Each SRAM wrapper holds a strong clock gate of the kit
(``ccu_sram_clock_gate``, an ICGx8DC) between the core clock and the
macro's clock pin. Its enable is the SRAM's ``ce`` computed a second time
by the unit that drives it (``ram_clock_en``), and its test enable is
``scan_en``, so the gate is open in every cycle of a scan shift. Each
wrapper asserts that the gate is open in every cycle in which ``ce`` is
high.

.. list-table::
   :header-rows: 1

   * - SRAM
     - gate open in a cycle with
   * - tile banks 0 to 3
     - a fill beat from the fill register, which writes all four banks and
       takes the cycle from the depth test, or a read of the head entry at
       the depth test (head valid, a result slot free, its ways filled, not
       a keep or marker entry, no fill beat)
   * - in-flight SRAM 0 and 1
     - a write from the gather register (write cycles) or a read into the
       prefetch register (read cycles), for the SRAM that holds the entry

The enables come from registers through the units' own logic in the same
cycle, as ``ce`` does: the tile banks' from the fill register, the in-flight
head and the tag stage's pending bits, the pair's from the write and read
pointers and counts. No port reaches them in the cycle. A stall
(``disp_ready`` or ``tile_req_ready`` low) closes the gates only by
stopping the accesses. A reset clears the valid bits and the counts, so
every gate is closed from the cycle after it until traffic returns, and a
frame start changes nothing at the banks. The path to each gate's enable is
an ordinary register-to-register path checked against the gate's setup;
no path is excepted.

The gate takes the place of release 1.1's twin leaf buffer in front of the
SRAM's clock pin, and the tree builder clocks it as a leaf, so that the
SRAM's clock arrives with the registers that feed it (Clocks below).

Late-stage data registers. The cone test's result is known at stage 16,
while the projection starts at stage 9, so stages 17 to 32 can be saved for
a cluster that fails it. Valid, meta and the cone flag still move through
all 32 stages: the tag stage drops the cluster and counts it for the shadow
bank's in-flight count, a held head still raises the stall behind it, and a
frame-start cluster still becomes a marker. Only the data registers of
stages 17 to 32 (the projection from stage 17 and the rectangle stage) have
gates of their own, opened by ``valid && !stall && !cone_flag``. A dropped
cluster's stale data reaches the tag stage, which reads only its valid bit,
meta and cone flag, and a cone-culled frame start travels on as a marker,
whose texel and depth fields are never read.

Enable groups. No gate was added to a register group whose enable depends
on a port input in the same cycle. ``u_append.out_main`` and
``out_spare``, behind ``disp_ready``, stay plain enable flops, since a
gate's enable setup (35 to 55 ps at SS) is longer than a flop's D setup
and its clock arrives ahead of its flops.

Clocks. The tree keeps release 1.0's cells and aims, BUFx12f and BUFx16f
with a BUFx24 root, wires estimated on M5 and 25 ps of skew, and is built
to 45 ps of slew. The six SRAM gates and sixteen data gates join release
1.1's 197 gates. The SRAM gates are not hung on the tree after it is built, as
release 1.1's twin buffers were. Each stays on its SRAM through the tree
stage, and the tree builder clocks the gate as it clocks the registers'
gates, with a leaf beside it. Hung on a leaf afterwards, the gates of the
tile banks, whose nearest leaf is 20 to 41 um away across the fill channel,
saw 51 to 57 ps of slew at SS (run record Release 1.4 low-power version).
The level's tree is built to 45 ps of slew in place of 50
(``LEVEL_CLOCK_SLEW_TARGET``), because at 50 ps the intake's output gate,
an ICGx1, drove three tree buffers to 52 ps on the routed layout. From the
clock report of the routed layout:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` registers, min / mean / max
     - skew
     - worst slew, any clock pin
     - SRAM clock pins against the registers' mean
   * - SS
     - 244.7 / 257.1 / 270.5 ps
     - 25.8 ps
     - 43.2 ps
     - -4.7 to +9.4 ps
   * - TT
     - 185.3 / 194.6 / 206.0 ps
     - 20.7 ps
     - 36.6 ps
     - -4.7 to +5.9 ps
   * - FF
     - 150.2 / 159.6 / 170.8 ps
     - 20.6 ps
     - 34.5 ps
     - -4.8 to +4.0 ps

Both modes give the same figures. At SS the SRAM gates' clock pins see 9.4
to 40.9 ps of slew and the SRAM clock pins 21.5 to 24.6 ps. Against the
registers that feed them, the tile banks' clocks arrive 7.0 ps before to
1.5 ps after the mean of the 256 fill-register flops at SS (7.6 to 2.9 ps
before at FF), and the in-flight SRAMs' 8.0 and 10.7 ps after the mean of
the gather registers at SS (5.0 and 5.6 ps at FF). Release 1.1's
tile banks were clocked 14 ps after the registers' mean; the gated banks
are within 5 ps of it. The skew over all registers at SS, 25.8 ps, is 0.8
ps over the 25 ps that the tree stage gives the tree builder as its aim.

Hold. The ECO stage repairs hold on the routed database to 9 ps, which
``make lp-hold-margin`` derived on the level's first layout: the flow read
hold at FF up to 3.8 ps better than sign-off (at an in-flight SRAM data
input), and the tree and route stages aim for 5 ps. No clock arrival was
moved to save hold buffers, and their cell was left to the repair, because
they draw 0.25 mW. The repair already takes the kit's RVT
delay cells (HB1 to HB4): the routed layout holds 3,174 hold buffers
against release 1.1's 3,344, and ``make lp-hold-margin`` derives 9 ps again
on it (3.4 ps at a tile bank's data input). The worst SRAM input has 16.7
ps of hold at FF against release 1.1's 22.9 ps.

Vt and sizing. The power patch's RTL is synthesized for 943 ps in LVT alone
(76,646 cells, 14,845 flops), and SLVT is swapped in by the layout where
setup needs it, under the 35% cap at placement and after the tree.
The share is 8.3% of cells after placement, 12.1% after the tree
and 11.8% routed, against release 1.1's 15.2%. No path was resized for
power.

Results. The whole sign-off run of the final layout (routed DEF
``f8abb8829c2a0d84``, run record Release 1.4 low-power version) passed
every check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.4
   * - power, sustained workload (estimate)
     - 60.59 mW
     - 49.84 mW
   * - internal, switching, leakage
     - 35.93, 9.68, 0.97 mW
     - 26.00, 8.89, 0.94 mW
   * - clock, sequential, combinational, macro
     - 9.12, 11.92, 7.59, 31.96 mW
     - 7.69, 11.21, 7.26, 23.68 mW
   * - SRAMs from Liberty (six)
     - 17.96 mW
     - 9.68 mW
   * - clock tree buffers, clock gates
     - 8.70 mW (1,213), 0.41 mW (197)
     - 7.39 mW (1,063), 0.30 mW (219)
   * - hold buffers
     - 0.25 mW (3,344)
     - 0.27 mW (3,174)
   * - setup at SS, hold at FF
     - +22.4 ps, +7.6 ps
     - +32.9 ps, +9.1 ps
   * - ``disp_ready`` to the dispatch skid buffer at SS
     - +22.4 ps
     - +81.9 ps
   * - SRAM gate enables at SS, setup against the gate
     -
     - +89.5 ps or more
   * - static IR drop, ``VDD`` and ``VSS`` (estimate)
     - 0.69%, 0.62% (release 1.0's run)
     - 0.63%, 0.53%
   * - wire length
     - 435,819 um
     - 437,792 um

The power is 10.75 mW (17.7%) below release 1.1's, 4.7 mW inside the
goal.

What changed from release 1.1: the power patch (``eco/ccu_lp.patch``,
applied after release 1.1's patch to a copy of the frozen tree), the SRAM
gates in the tree stage in place of the twin buffers, synthesis in LVT,
a new layout with the ECO stage's hold margin of 9 ps. The outline, pins,
pin order, supply grid, macro kinds and orientations, constraints, budgets,
scan chains, spare groups and tree settings are release 1.1's.

Release 1.4.1 test mode at the hand-off
---------------------------------------

Release 1.4.1 completes the hand-off of all five levels (``ccu``,
``ccu_eco1``, ``ccu_1150``, ``ccu_compact``, ``ccu_lp``) for the test mode. It
adds a timing model of the shift mode at SS and at FF to each level's views,
and gives the level above the figures of the scan-enable network that
sign-off does not time. No layout, RTL or constraint file that the flow or
sign-off reads changes.

The constraints stay because every stage of every level sums the mode files
(``constraints/ccu_shift.sdc`` among them, the speed grade's included). Any
change to them lays every level out anew and moves sign-off's recorded
exception count and timed endpoints past its record check. ``scan_en`` is
therefore held by case analysis in both modes of sign-off, at 0 in
``func`` and at 1 in ``shift``, and timing it in sign-off is a change for the
next level that is laid out.

Scan enable. ``make scan-enable`` times each level's routed netlist with the
views' extraction, sign-off's corners, derates and uncertainty, in the shift
mode with the case analysis on ``scan_en`` lifted in that session alone.
``scan_en`` gets the shift budget, 4 ns late and 0 early, from the mean
arrival of ``clk`` and also from that of ``pclk``, and each pin that it
reaches is timed against the clock that captures it, so the ``pclk`` flops of
chain 15 are not seen as a crossing. At SS and at FF the session gives, for
the scan-enable pins of the ``clk`` flops, the test-enable pins of the ``clk``
clock gates and the scan-enable pins of the ``pclk`` flops apart, the delay
from the port (shortest and longest), the worst slew against the Liberty
limit and the worst setup and hold slack with their pins. With S the worst
setup slack and H the worst hold slack of a clock over both corners, the
shift period T and the budget B, a change of ``scan_en`` at the block's pin
must lie outside the window from T - B - S before each edge of that clock to
-H after it, counted from the clock's mean arrival at the registers, which
the hand-off constraints carry. The figures are in the integration notes
(Quetta-CCU integration, Test mode), and a negative one is an open item of
that level's released layout.

Capture. Capture cycles run the functional paths with ``test_mode`` high.
The crossings between ``clk`` and ``pclk`` have no hold check, and at FF
``pclk`` reaches its registers about 100 ps before ``clk``, so a capture
pulses one clock only. In test the reset pins reach every reset register
through the reset selects and are timed inputs of their own clock.

Shift-mode models. Each level's views hold ``ccu_shift_ss.lib`` and
``ccu_shift_ff.lib``, with the cell name ``ccu`` of the functional models,
built from the routed database by the same four sessions as those (Timing
views), each of which takes the shift constraints: the block's own port
slack, the router's model, the black box and the calibration. Every port
that the shift mode times has arcs moved to the block's shift-mode slack
less 2 ps: the scan inputs' setup and hold to their chain's clock, the
functional inputs' setup and hold (the scan flops' data pins keep their
arcs), every output's clock-to-output arcs, and ``rst_n`` and ``presetn`` as
ordinary inputs of ``clk`` and ``pclk``. ``scan_en`` and ``test_mode`` are
constants of the mode and have no arc. The shift hand-off SDC of every level
carries the lines that keep the level above from derating the model's arcs
again, and its reset exceptions keep their end at the synchronizers' first
stage, which matches no pin of the model and only the synchronizer when the
netlist is timed flat. Only the shift SDCs among the released views change,
and their new sums and those of the shift models are recorded for release
1.4.1.

The kit's clock gates condition their falling clock arc on
``(ENA) + (!ENA * SE)``, and with the test enable held at 1 the timer passes
no clock through them. The shift sessions therefore read a copy of the
sequential libraries without that condition, made at run time, which gives
sign-off's shift-mode slack exactly. The router's model of the shift mode
also times the resets into their synchronizers' first stage, whose hold
check the constraints take out, so a reset arc may move up to 120 ps in the
calibration and any other arc up to 60 ps.

Each level's views check reads the shift models back against that level's
last whole sign-off in the shift mode within 5 ps, the reset pins included,
and ``make views-check-selftest`` shows it failing on a copy with the setup
arcs of ``scan_in[0]`` moved 6 ps and on a copy whose ``rst_n`` arcs are the
router's uncalibrated ones.

Release 1.5 bank choice at the handshake
----------------------------------------

Release 1.5 brings ``ccu_eco1``, ``ccu_1150``, ``ccu_compact`` and
``ccu_lp`` to the interface's rule that a frame start tests the lock and
takes its bank at its handshake at the descriptor port, and it corrects the
reference model's reset value of ``PYRAMID``. The change is a patch of its
own in ``eco/``, applied to a copy of release 1.1's patched tree, and the
power patch follows it on the low-power version. The three levels whose flow
starts from RTL are laid out anew with their own settings. ``ccu_eco1``
takes the change as a second metal-only change on release 1.1's routed
database, described below. ``ccu`` is the frozen design from which both
metal changes start, so its RTL, scripts and layout stay those of release
1.0.

Intake. The frame start's lock test and swap are formed from the handshake
at the pins (``desc_valid`` and ``desc_ready``) and the descriptor's
frame-start bit, and the bank that the handshake chooses is stored with each
entry of the two-entry intake buffer and carried with the cluster. The
in-flight count of the chosen bank rises for every descriptor that is not
dropped for its slot, and ``CNT_NOCOMMIT`` counts, both from a register one
edge after the handshake. One edge is soon enough, because a bank becomes the
shadow bank no earlier than the edge at which a later beat moves, so a
cluster waiting in the buffer keeps its bank busy. The new combinational
path runs from ``desc_valid``, ``desc_ready``'s register and
``desc_data[200]`` through a few gates to the active-bank and lock registers
and to the buffer's bank bits, inside the 377 ps input budget (348 ps on the
speed grade). No timing exception is added.

Model. Both banks reset ``PYRAMID`` to 0, and the datapath finds no usable
level while a size field is 0, so such a cluster is kept with no tile
request, as the RTL does. The model's notes and the case generator state the
ordering rule that the testbench relies on: a frame start takes a commit
exactly when the ``COMMIT`` write completed before its handshake, and the
active-bank and lock bits of ``STATUS`` may be compared with clusters in
flight. The testbench offers each descriptor until it is taken and
completes each access before it offers the next descriptor, so no case
places a ``COMMIT`` in the window where the interface leaves the order
free, and the rule gives exactly the two outcomes that the interface
fixes.

Tests. The ``bank_swap`` case gains a ``PYRAMID`` read after reset, a bank
committed without a ``PYRAMID`` write whose clusters would be culled by a
depth test at level 0, and two sequences in which 561 clusters and a frame
start fill the unit behind a stalled dispatch port, with a ``COMMIT`` written
after the frame start's handshake, without and with an earlier commit. The
intake unit test checks the lock test, the swap pulse and the chosen bank at
the handshake, and the in-flight and ``CNT_NOCOMMIT`` pulses one edge later.
``make bank-selftest`` shows the case, its second stalled sequence alone,
the unit test and a model check of ``PYRAMID`` passing on the patched tree
and failing on release 1.1's.

Metal change of ``ccu_eco1``. Synthesis merged the released bank choice
into the logic around the bank registers, so the change is made at the nets
that this logic has in common with the RTL's signals: the term of a frame
start moving into the datapath (read by the frame swap gate and by the
enable of counter 3, which is ``CNT_NOCOMMIT``), the load of the head (read
by the in-flight count logic) and the complement of the bank that the head
takes (read by the in-flight count logic, and through an inverter by the
active-bank register and bit 38 of the datapath's meta register). Five
spare flops become the RTL's new registers, ``frame_nocommit``,
``enter_valid``, ``enter_bank`` and the bank of each intake entry, and 27
spare gates and buffers form their inputs and the scan links. The two entry
banks are clocked from a leaf of their entry's gated clock, as the entry's
other registers are, so the change keeps the RTL's clock structure and
``[frozen]`` lists those two flops under ``except``.

The handshake is taken as the OR of the two entries' gate enables, which
have more than 200 ps to spare at SS, because the NAND2 of ``desc_valid``
and ``desc_ready``'s register leads the intake's worst input path
(+80.8 ps) and does not take a long wire. The frame bit is read at its input
buffer, ahead of its hold buffers, since a hold buffer cannot drive a wire of
tens of microns within the 320 ps slew limit. The slot range of the
entering descriptor, bits 199 to 196 all 0 at 16 draw slots, is read at the
first entry's D pins after their hold buffers, and ``enter_valid`` is the
handshake with that range or the frame bit, so a descriptor dropped for its
slot never raises a count. The in-flight count logic reads ``enter_valid``
in place of the head's load, which carried the head's own range term. The
enable gate of counter 3 read the released term and the lock's
complement, and both of those inputs now read ``frame_nocommit``, so that
the count follows the lock as the handshake saw it. The frame swap's term
is one AO22 of both enables with the frame bit, driven by a buffer of the
next free group over the 65 um to the swap gate, and each group that holds
a bank register inverts the released complement, whose AO22x2 has no other
load left, so that the new wires stay off the inverter in front of the
active-bank register. The spare groups are chosen by distance: one between
the entry gates and the bank register for the handshake terms, the entry
banks and the head's bank select, one beside the bank register for the two
registers that follow the handshake, and one beside the in-flight count
logic for ``enter_bank``. Each new flop joins a ``clk`` chain of the
shorter length, one flop a chain, through spare buffers at both ends of
each link as in release 1.1, so 11 of the 32 cells serve the scan links and
the swap term's wire. After both changes 64 of the 1,176 spare cells and 7
of the 112 spare flops are used.

Equivalence names each used spare flop as the register that it implements,
as for release 1.1, and compares the level's netlist with the synthesized
RTL with both patches. The setup and hold figures of the new paths stand in
the run record Bank choice in metal on release 1.1's layout.

Release 1.0 keeps the rule of its layout, and the integration notes list it
as a known limitation with the software sequence that avoids it.

Verification
------------

The reference model (``model/ccu_model.py``) gives the expected dispatch
stream and register reads for each case in ``tests/cases``. The self-checking
testbench drives descriptors, models the L1 with random latency and in-order
fills, drives ``disp_ready`` and APB, and compares every dispatch entry and
register read. Its all-hit run reports ``hit_clusters_per_cycle`` and the
sustained workload reports ``clusters_per_cycle``. Two Murphi models check the
tile request and fill protocol and the tag, in-flight and depth-test
pipeline (Quetta-CCU protocol models).
