Quetta-CCU interface
====================

Quetta-CCU takes cluster descriptors from task fetch, culls clusters whose
normal cone faces away from the camera or whose bounding sphere lies behind
last frame's depth pyramid, and appends every other cluster, in arrival order,
to the dispatch list of its draw slot. Pyramid tiles are fetched from the
adjacent L1 texture cache. Camera constants, slot capacities and status are
reached over APB on a clock of its own.

This page gives what is seen at the ports and registers. The arithmetic of the
cull decisions is in the arithmetic specification (Quetta-CCU arithmetic).

Ports
-----

Every port but the APB group and ``pclk``/``presetn`` is timed by ``clk``.
All transfers are valid/ready: a beat moves at a rising edge of ``clk`` at which
both are high. A sender holds valid and data until the beat moves. Either
clock may run slower than its rated period, at any ratio to the other.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 256
     - cluster descriptors from task fetch
   * - ``tile_req_valid``, ``tile_req_ready``, ``tile_req_data``
     - out, in, out
     - 1, 1, 40
     - tile requests to the L1
   * - ``tile_fill_valid``, ``tile_fill_ready``, ``tile_fill_data``
     - in, out, in
     - 1, 1, 256
     - tile fill beats from the L1
   * - ``disp_valid``, ``disp_ready``, ``disp_data``
     - out, in, out
     - 1, 1, 64
     - dispatch entries to mesh launch
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - APB requester side, on ``pclk``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB completer side, on ``pclk``
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 16
     - scan shift enable, test mode, chain inputs; held low in use
   * - ``scan_out``
     - out
     - 16
     - chain outputs

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 31:0, 63:32, 95:64
     - sphere center x, y, z
     - FP32, world space
   * - 127:96
     - sphere radius
     - FP32, not negative
   * - 135:128, 143:136, 151:144
     - cone axis x, y, z
     - SNORM8 (value k/127, -128 reads as -1)
   * - 159:152
     - cone cutoff
     - SNORM8
   * - 191:160
     - cluster ID
     - unsigned
   * - 199:192
     - draw slot
     - unsigned
   * - 200
     - frame start
     - 1 for the first cluster of a frame
   * - 255:201
     - reserved
     - ignored

Dispatch entry
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - cluster ID
   * - 39:32
     - draw slot
   * - 55:40
     - list position: the slot's count before this entry was appended
   * - 56
     - constant bank of the cluster, from release 1.1 (0 in release 1.0)
   * - 63:57
     - reserved, 0

Bit 56 is the bank that the cluster took at its handshake, and so the bank whose
capacity the append stage checked (Constant banks). The entry at the port
sits in an output register with one skid entry behind it, and the bank bit
is stored in both and moves with its entry:

.. list-table::
   :header-rows: 1

   * - event
     - bit 56 at the port
   * - pop with an entry waiting in the skid entry
     - the waiting entry's bank, which moves up with it
   * - survivor appended while the output register is empty or being
       popped with no entry waiting
     - the survivor's bank
   * - frame start that swaps the banks
     - unchanged for entries already appended, which is why the output
       register and the skid entry can hold entries of different banks.
       Clusters after the frame start carry the new bank.
   * - core reset
     - not defined while ``disp_valid`` is low. Bank 0 is active after the
       reset, so entries carry 0 until the first swap.

Tile request and fill
---------------------

A request names one 8x8 tile of the depth pyramid.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - tile column (texel x divided by 8)
   * - 19:10
     - tile row (texel y divided by 8)
   * - 23:20
     - pyramid level
   * - 39:24
     - pyramid handle

The L1 answers each request, in request order, with four fill beats. Beat k
carries texel rows 2k and 2k+1 of the tile. Texel (x, y) of the tile, with x
and y from 0 to 7, is at bits ``16*(8*(y mod 2) + x) + 15`` down to
``16*(8*(y mod 2) + x)`` of beat ``y div 2``. A texel is a 16-bit reverse-Z
depth (65535 at the near plane, 0 at infinity) and holds the farthest depth
beneath it. Beats of different requests never interleave.

Only a cluster that reaches the depth test requests tiles, and only the
tiles that its lookup misses. The first beat of a request may come at any
``clk`` edge after the request moves, and the beats of a tile may have gaps.

``tile_fill_ready`` is high at all times outside reset. A fill beat that
arrives with no request outstanding is dropped and counted (``CNT_STRAY``).

The L1's request queue and return path for this unit must be reset by
``rst_n`` together with the unit. The unit forgets outstanding requests in
reset, so beats of requests made before the reset would otherwise fill later
requests' tiles with wrong texels.

Cull order and dispatch
-----------------------

Each accepted descriptor is handled in this order:

1. A descriptor whose draw slot is ``DRAW_SLOTS`` or more is dropped and
   counted (``CNT_RANGE``), unless it is a frame start.
2. The cone test culls clusters that face away from the camera
   (``CNT_CONE``).
3. A sphere whose nearest point is not beyond the near plane is kept without
   a depth test. Otherwise the sphere is projected to a screen rectangle, a
   pyramid level is chosen at which the rectangle covers at most 2x2 texels,
   and the cluster is culled when its nearest depth lies behind all four
   texels (``CNT_DEPTH``).
4. A survivor of a slot whose count equals its capacity is dropped and
   counted (``CNT_FULL``). Otherwise it leaves as a dispatch entry whose list
   position is the slot's count, which then increments (``CNT_APPEND``).

Dispatch entries leave in descriptor order. The arithmetic specification
defines every rounding of steps 2 and 3, so the output stream is exact for
any input.

Frame start
-----------

A descriptor with the frame-start bit set begins a frame.

- At its handshake at the descriptor port it swaps the constant banks if
  software has committed the shadow bank, and then uses the new active bank,
  as does every later cluster. A frame start without a commit keeps the
  active bank and is counted (``CNT_NOCOMMIT``).
- It is never dropped. Where step 1, 2 or 3 would drop it, it continues as a
  marker that is never appended.
- When it reaches the append stage, every slot's count is copied to the
  snapshot and cleared, and then the frame start, if it survived, is appended
  as the first entry of the new frame, subject to the capacity check like any
  survivor (``CNT_FRAMES`` counts frame starts).
- No later cluster uses a tile fetched before the frame start. Tiles are
  fetched again even when the handle is unchanged.

Registers
---------

Registers are 32 bits wide at word addresses (``apb_paddr[1:0]`` is ignored).
All are reset by ``rst_n``. Each access takes one transfer across the clock
crossing. An access completes with ``apb_pslverr`` high, and with no effect,
when the address is not mapped, when the core is in reset (Resets gives
when that is at the pins), or when it writes the shadow bank while the bank
is locked or busy. Writes to read-only
registers are ignored and complete without error. Read data is 0 when
``apb_pslverr`` is high.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - R
     - 0xCC01 in bits 31:16, ``DRAW_SLOTS`` in bits 7:0
   * - 0x004
     - ``STATUS``
     - R
     - bit 0 active bank, bit 1 shadow locked, bit 2 shadow busy, bit 3 shadow
       free (neither locked nor busy)
   * - 0x008
     - ``COMMIT``
     - W
     - a write with bit 0 set locks the shadow bank for the next frame start;
       reads 0
   * - 0x010
     - ``CNT_RANGE``
     - R
     - descriptors dropped for a draw slot out of range
   * - 0x014
     - ``CNT_FULL``
     - R
     - survivors dropped at a full slot
   * - 0x018
     - ``CNT_STRAY``
     - R
     - fill beats dropped with no request outstanding
   * - 0x01C
     - ``CNT_NOCOMMIT``
     - R
     - frame starts without a commit
   * - 0x020
     - ``CNT_CONE``
     - R
     - clusters culled by the cone test (frame starts excluded)
   * - 0x024
     - ``CNT_DEPTH``
     - R
     - clusters culled by the depth test (frame starts excluded)
   * - 0x028
     - ``CNT_APPEND``
     - R
     - dispatch entries
   * - 0x02C
     - ``CNT_FRAMES``
     - R
     - frame starts at the append stage
   * - 0x100, 0x104, 0x108
     - ``CAM_X``, ``CAM_Y``, ``CAM_Z``
     - RW shadow
     - camera position, FP32
   * - 0x10C to 0x12C
     - ``ROT00`` to ``ROT22``
     - RW shadow
     - world-to-view rotation, row-major: view component i is the sum over j
       of ``ROTij`` times world component j
   * - 0x130
     - ``ZNEAR``
     - RW shadow
     - near-plane distance, positive
   * - 0x134, 0x138
     - ``SCALE_X``, ``SCALE_Y``
     - RW shadow
     - projection scale times half the level-0 width, and times half the
       level-0 height, in texels
   * - 0x13C
     - ``PYRAMID``
     - RW shadow
     - bits 15:0 handle, bits 19:16 log2 of the level-0 width, bits 23:20
       log2 of the level-0 height. A size field is stored clamped to 1 to
       12. The register resets to 0, and with a size field of 0 no level is
       usable, so every cluster that reaches the depth test is kept
   * - 0x200 + 4s
     - ``CAPACITY[s]``
     - RW shadow
     - bits 15:0, the dispatch list capacity of slot s, for s below
       ``DRAW_SLOTS``
   * - 0x400 + 4s
     - ``COUNT[s]``
     - R
     - bits 15:0, slot s's current count
   * - 0x600 + 4s
     - ``SNAPSHOT[s]``
     - R
     - bits 15:0, slot s's count at the last frame start

Bits that the table does not name read 0, and writes to them are ignored.
``CAM_X`` to ``CAM_Z`` store and read back the FP32 bits as written.
``ROTij``, ``ZNEAR``, ``SCALE_X`` and ``SCALE_Y`` are stored rounded to the
20-bit format of the arithmetic specification, and read back as FP32 with the
low 12 fraction bits 0. Counters wrap at 2^32. Every
constant and capacity resets to 0, bank 0 is active and the shadow bank is
unlocked.

Constant banks
--------------

There are two banks of constants and capacities. One is active and one is
the shadow. Reads and writes at the shadow addresses reach the shadow bank.

1. Software writes the shadow bank, then writes ``COMMIT``. The shadow bank
   is then locked.
2. The next frame start whose handshake at the descriptor port follows the
   commit swaps the banks. The old active bank becomes the shadow and is busy
   until every descriptor that took it has been dropped or has left the
   append stage, markers included.
3. A write to the shadow bank while it is locked or busy has no effect and
   completes with ``apb_pslverr``. ``STATUS`` bit 3 shows when it is free.

Every cluster takes its bank at its handshake and carries it to the append
stage, so constants and capacities never change under a cluster that uses
them. The capacity
check uses the bank of the cluster being appended, and from release 1.1 the
dispatch entry gives that bank in bit 56. Note that the old bank becomes free
when its last cluster leaves the append stage, while up to two of its entries
can still wait at the dispatch port.

Resets
------

``rst_n`` and ``presetn`` are each synchronized, on assertion and on release,
by two flops of their own clock. Every port therefore changes only at an edge
of its own clock, including on entry to reset. From the second rising edge of
``clk`` after ``rst_n`` falls until the second after it rises, ``desc_ready``,
``tile_req_valid``, ``tile_fill_ready`` and ``disp_valid`` are low, and from the second rising
edge of ``pclk`` after ``presetn`` falls until the second after it rises,
``apb_pready`` and ``apb_pslverr`` are low. A beat
that moves at the first of these edges is taken into logic that the reset
then clears, as happens to all work in flight. ``desc_ready`` and
``tile_fill_ready`` are high from the second rising edge of ``clk`` after
``rst_n`` rises. Where a reset pin changes too close to an edge for the
synchronizer's first stage to take the new level, each of these edges can
come one cycle of that clock later.

A core reset clears every valid bit, the tile tags, the in-flight buffer, the
slot counts, all registers, and the core side of the APB crossing. It also
resets the APB side of the crossing through a synchronized copy: an APB
access that is in progress then completes with ``apb_pslverr``. The copy is
a two-flop synchronizer of ``pclk`` behind the core's own, so the APB side
sees each edge of the core reset between 1 ``clk`` cycle plus 1 ``pclk``
cycle and 3 ``clk`` cycles plus 3 ``pclk`` cycles after the edge of
``rst_n``, with one edge allowed at each first stage for a level that
changes too close to it. At the pins this gives:

.. list-table::
   :header-rows: 1

   * - APB access
     - outcome
   * - completes within 3 ``clk`` cycles plus 5 ``pclk`` cycles after
       ``rst_n`` falls
     - either normally or with ``apb_pslverr`` and no effect
   * - completes later, until ``rst_n`` rises
     - ``apb_pslverr``, no effect
   * - setup phase starts less than 1 ``clk`` cycle after ``rst_n`` rises
     - ``apb_pslverr``, no effect
   * - setup phase starts from 1 ``clk`` cycle to 3 ``clk`` cycles plus
       2 ``pclk`` cycles after ``rst_n`` rises
     - either normally or with ``apb_pslverr`` and no effect
   * - setup phase starts 3 ``clk`` cycles plus 2 ``pclk`` cycles or more
       after ``rst_n`` rises
     - normally

An APB reset alone clears the APB protocol machine and the APB side of the
crossing, and through a synchronized copy the core side of the crossing. It
leaves the core and its registers running. The APB requester is reset by the
same ``presetn`` and abandons an access in progress. A core access that has
already started is finished but its answer is discarded. A write cut by
``presetn`` may or may not take effect, because that depends on whether its
request had crossed, which the ports do not show.

Minimum reset lengths, which cover both synchronizers, the copy in the other
domain and the four-phase handshake:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_n``
     - 24 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer
   * - ``presetn``
     - 4 ``pclk`` cycles and 8 ``clk`` cycles, whichever is longer

The first transfer after a reset may be offered at the first edge after
release, and is taken when its ready is high. After ``rst_n`` an APB access
is taken in this way but completes as the table above gives. An APB access
whose setup phase falls before the APB side has left ``presetn`` starts at
its access phase and completes normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fill beat and depth-test read on one tile bank in one cycle
     - the fill writes; the read waits a cycle
   * - two clusters missing on one tile
     - the first allocates a way and sends one request; the second sees the
       allocation in the next cycle, hits the pending way, and waits at the
       depth test until the way is filled
   * - back-to-back survivors of one slot
     - consecutive list positions, in descriptor order
   * - APB write to the shadow bank against the frame-start swap
     - a write that completed before the frame start's handshake meets the
       locked bank and fails. A write whose setup phase starts after it
       reaches the new shadow bank, the old active one, which is busy until
       its clusters have left. Between the two either may happen, and a
       ``STATUS`` read there returns the bits before or after the swap
   * - APB read of a count being incremented
     - returns the count before the increment of that cycle
   * - ``COMMIT`` in the cycle of a swap
     - applied after the swap: the new shadow bank is locked
   * - ``COMMIT`` against a frame start's handshake
     - the frame start takes the commit when the write completed before the
       handshake, and not when the write's setup phase starts after it.
       Between the two the order is free
   * - survivor of a slot at capacity
     - dropped, counted in ``CNT_FULL``; no position is used
   * - descriptor with a slot out of range
     - dropped at intake and counted in ``CNT_RANGE``. A frame start is not
       counted, continues as a marker and still swaps the banks
   * - fill beat with no request outstanding
     - dropped, counted in ``CNT_STRAY``

Releases
--------

Release 1.1 added the constant bank in bit 56 of the dispatch entry
(Dispatch entry). Releases 1.2 and 1.3 keep release 1.1's interface at
other clocks or on another outline. Release 1.4, the low-power version,
changes nothing at the ports or registers: in every cycle each output shows
what the same RTL without its power patch shows, and the project's
cycle-by-cycle comparison holds every output of its RTL and of its final
netlist to that RTL at every ``clk`` and ``pclk`` edge of the testbench's
twelve runs.

Release 1.5 brings release 1.1's level, the speed grade, the compact
derivative and the low-power version (``ccu_eco1``, ``ccu_1150``,
``ccu_compact``, ``ccu_lp``) to the rule of Frame start and Constant banks, in which a frame
start tests the lock and takes its bank at its handshake. In release 1.0
(``ccu``), and in release 1.1 before it, a frame start does so when it leaves
the two-entry intake buffer. Behind a stalled datapath such a frame start takes a commit written
after its handshake, and a commit written while a committed frame start
waits there has no effect. The two rules differ only while a frame start
waits in that buffer.
