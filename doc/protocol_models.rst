Protocol models
===============

The tile request and fill protocol and the pipeline that reads and writes the
tile tags are checked as two Murphi models with Rumur before their RTL is
written. The message model covers the requests and fill beats between the unit
and the L1, including a core reset alone at any point. The pipeline model
follows the tag stage, the in-flight buffer and the depth-test head cycle by
cycle with all their tables. Both are run at the smallest size at which
requests collide.

The models are run from the repository root by ``model/murphi/run.sh``, which
is what ``make model`` calls. It is not part of CI. The script translates each
model with Rumur, compiles the verifier with ``gcc -O2 -mcx16``, runs it on two
threads with a limit of five minutes, and works in ``build/murphi``. It fails
on a violation, on a model or verifier that does not build, and on a run that
reaches the limit. Each review fix that a model covers can be switched off with
a constant, and the script requires that run to fail with the expected message.

Rumur's deadlock detection is off, because the pipeline model always has an
enabled clock rule and the message model has legal quiet states. Progress is
checked with liveness properties instead, which Rumur checks as "from every
reachable state, a state satisfying the property is reachable".

Message model
-------------

The unit keeps a tag per way (lookup valid, pending, tile), a miss queue of
requests not yet sent, and a list of outstanding requests in request order
with a beat counter for the oldest. A miss allocates a way that is not
pending and queues a request. The L1 takes requests into its queue while it
has room and answers the oldest with its beats in order. The fill bus carries
no request tag, so the unit writes every beat into the way of its oldest
outstanding request, at the word given by its own beat counter. A beat that
arrives with no request outstanding is dropped and counted.

A core reset is a rule that may fire between any two transfers. It clears
every tag, the miss queue, the outstanding list and the beat counter. Under
the integration rule of Quetta-CCU interface, section Tile request and fill,
it also clears the L1's queue and return path for this unit. While the core is
in reset, neither valid nor ready is high on either port.

Each request carries two fields that are not on the wire, the way it was
allocated for and that way's allocation generation, so that the checks can
name the owner of every beat.

.. list-table::
   :header-rows: 1

   * - check
     - form
   * - ownership
     - a beat is written only into the way that its own request allocated, in
       its current allocation
   * - order
     - a beat never belongs to a later outstanding request than the oldest
   * - data
     - a way that is valid and not pending holds its own tile in every word
   * - no stray beat
     - with the integration rule, no beat arrives with no request outstanding
   * - progress
     - with the core out of reset, every request is eventually answered and
       the queues empty

A reset can always make the queues empty, so it would hide a request that is
never answered. Each run is therefore given a budget of two resets, and the
progress property is required only of states with the budget used up. A reset
from the start state changes nothing, so every state that fewer resets reach
is also reached with the budget used up.

Pipeline model
--------------

The model holds the four tables of the tag and depth-test pipeline: the tags
of each way (lookup valid, tile, pending and reference count), the list of
outstanding requests in request order, the in-flight buffer (gather register,
SRAM storage and prefetch register), and the depth-test head. One rule is one
``clk`` cycle. Its inputs are the entry that the cull datapath offers, whether
the L1 takes a request, and whether a fill beat arrives. Every table is
updated from its value at the start of the cycle.

Only the stalls and bypasses of the plan are modeled:

- The tag stage looks up every set of its cluster in one cycle, allocates at
  most one way per cycle, and writes the tags in that cycle, so the next
  cluster sees the allocation. A cluster with several misses holds the stage
  one cycle per further miss.
- A hold of the tag stage raises the registered stall, and a skid buffer takes
  the entry that arrives before the stall reaches the datapath.
- The cluster leaves the tag stage into the gather register. Write and read
  cycles of the in-flight buffer alternate. A write cycle writes two gathered
  entries, or one when no entry arrives in that cycle. A read cycle moves
  entries into the prefetch register.
- The head leaves when every way it refers to is no longer pending and no fill
  beat takes the banks in that cycle. Its references are released at that
  edge.
- A frame start clears the lookup-valid bit of every way in its first cycle at
  the tag stage. A frame start that an earlier stage would drop travels on as
  a marker.

Each entry carries its frame and its place in cluster order as fields that the
RTL does not have. Each way records the frame of the cluster that allocated
it, and a fill writes the tile and frame of its request into the way's data.

.. list-table::
   :header-rows: 1

   * - check
     - form
   * - ownership
     - every way that an entry in flight refers to still holds that entry's
       tile, and each reference count equals the number of entries in flight
       that refer to the way
   * - data
     - the depth test reads, for every bank, the tile that its cluster looked
       up, filled for the cluster's own frame
   * - order
     - results leave the depth test in cluster order
   * - no deadlock
     - once descriptors stop, every entry leaves and every fill arrives
   * - no lost entry
     - no entry arrives at a full skid buffer, gather register or queue

Sizes
-----

.. list-table::
   :header-rows: 1

   * - model
     - size
   * - messages
     - 2 ways, 2 tiles, miss queue of 2, L1 queue of 2, 4 beats per fill, 2
       core resets per run
   * - pipeline
     - 2 sets of 2 ways, 3 tiles (tiles 0 and 2 share set 0), skid buffer of
       2, gather register of 2, SRAM storage of 2 entries, prefetch register
       of 1 entry, 2 beats per fill, 2 frames

The pipeline model offers five kinds of cluster: one on tile 2, one on tiles
0 and 1, a frame start with no tile to test, a frame start on tile 0, and a
frame start that the cone test or the slot check would drop.

Results
-------

Times are for two threads. State counts of a failing run depend on the
order in which the threads meet the error.

.. list-table::
   :header-rows: 1

   * - run
     - expected
     - states
     - time
     - result
   * - messages
     - pass
     - 839
     - below 1 s
     - pass
   * - messages without the L1 reset rule
     - ownership fails
     - 311
     - below 1 s
     - fails as expected
   * - pipeline
     - pass
     - 671,632
     - 39 s
     - pass
   * - pipeline without the lookup-valid clear
     - data fails
     - 78,085
     - 2 s
     - fails as expected
   * - pipeline with a culled frame start dropped
     - data fails
     - 42,120
     - 1 s
     - fails as expected
   * - pipeline without the lone gather write
     - no deadlock fails
     - 651,324
     - 58 s
     - fails as expected

Every check was also seen to fail once on a model changed to break it: a
victim chosen without regard to its reference count breaks ownership, a
skipped step of the order count breaks order, a beat written with another
tile breaks data, and an L1 that stops answering after the last reset breaks
progress.

Counterexamples and testbench cases
-----------------------------------

Each counterexample below is the trace of the run with its fix switched off,
and defines a directed testbench case that is checked against the reference
model.

Core reset with a fill outstanding (review finding R6). The unit misses on
tile 0 and allocates way 0, and the L1 takes the request. The core is reset
and released. The unit misses on tile 0 again, allocates way 0 and sends a new
request. The L1 then sends the first beat of the request made before the
reset, and the unit writes it into the new request's way. In the testbench,
``rst_n`` is asserted in each beat of a fill with one and with two requests
outstanding, the L1 model follows the integration rule, and an assertion
requires that no fill beat arrives with no request outstanding. A second case
asserts ``rst_n`` with requests queued in the L1 and not yet answered.

Tile aliasing across a frame start (review finding R2). A cluster of frame 0
misses on tile 2 and its request is sent. A frame start with no tile to test
passes the tag stage, and the fill arrives. A cluster of frame 1 on tile 2
then hits the way filled for frame 0, and the depth test compares it against
texels of the earlier frame. The cases are a cluster on the last tile of the
previous frame right after a frame start, a frame start on such a tile, and
the three-frame case with an empty middle frame, each with changed texels
under the same handle.

Dropped frame start (review finding R3). A cluster of frame 0 misses on tile
2. The next frame start is culled by the cone test and dropped, so the tags
are never cleared. A cluster of frame 1 on tile 2 hits the pending frame-0 way
and, once the fill arrives, is tested against old texels. The cases are frame starts culled by the cone
test, by the depth test and by the slot check, each followed by a cluster on
a tile of the previous frame.

Stranded in-flight entry (review finding R1). After an odd number of clusters
the descriptors stop, and the last entry waits in the gather register for a
partner that never comes. The cases are runs of 1, 3 and 7 clusters followed
by idle cycles, with the assertion that every gathered entry reaches the depth
test within a fixed bound.

Decisions
---------

The models required these rules, which the RTL follows:

- A fill beat belongs to the oldest outstanding request, and its word is given
  by the unit's beat counter. The fill bus has no request tag, so the L1 reset
  rule is required for correct data and the stray counter cannot make up for
  it. A beat that arrives with no request outstanding is counted in
  ``CNT_STRAY`` and written nowhere.
- A core reset clears the lookup-valid and pending bits of every way, the miss
  queue, the outstanding list and the beat counter.
- A frame start clears the lookup-valid bits before its own lookup, so the
  frame-start cluster itself never hits a tile of the earlier frame.
- A way can be chosen for a miss only when its reference count is zero. The
  model shows that a pending way always has a reference, because the cluster
  that allocated it cannot leave the depth test before the fill. Among free
  ways the choice is free, and the model takes the lowest.
- When the set of a miss has no free way, the tag stage holds until a
  reference is released. Its hits already made keep their references while it
  holds.
- A reference released at the depth test is seen by the tag stage one cycle
  later, so a way cannot be chosen in the cycle its last reader leaves.
- A cluster that hits a pending way takes a reference and waits at the
  depth-test head until the fill ends.
- An entry with no tile to test (a marker or a sphere that crosses the near
  plane) leaves the head without a bank read, and a fill beat does not hold
  it.
- The gather register writes a single entry only in a write cycle in which no
  entry arrives. Otherwise it waits one cycle for the pair.

What the models leave out
-------------------------

The message model leaves out cluster hits, which change no protocol state,
the reset synchronizers and the minimum reset length, and the fill register
at the notch. A reset takes effect between two transfers. Texel values are
represented by the tile number.

The pipeline model leaves out the core reset, which the message model covers,
and the texel values, the 2x2 minimum and the comparison of the depth test.
Dispatch backpressure is left out, so the head leaves whenever its ways are
ready. Clusters that the cone test or the slot check drop without being frame
starts never reach the tag stage and are not offered. The in-flight SRAMs are
an ordered store of two entries without addresses. The victim is the lowest
free way.

The pipeline model was cut down to finish within five minutes, at the cost of
these parts:

- A fill has two beats instead of four. Beat order and counting at four beats
  are covered by the message model.
- No cluster tests tile 0 alone. Tile 0 is reached through the cluster on
  tiles 0 and 1 and through the frame start on tile 0.
- After the descriptors stop, the L1 takes every request and sends a beat in
  every cycle. A slow L1 is still explored before that point.
- The stall reaches the datapath one cycle sooner than through the stall
  register and the stage clock gates, so the skid buffer holds at most one
  entry in the model. The need for its second entry is not checked here and
  is left to an RTL assertion that no entry arrives at a full skid buffer.
- One frame start is offered per run. Aliasing that would need two frame
  starts between the fill and the hit is not covered, but a single clear
  already removes every earlier tile.
