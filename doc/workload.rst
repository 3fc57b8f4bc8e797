Quetta-CCU sustained workload
=============================

The sustained workload is the test case ``workload`` in ``tests/cases``. Its
throughput, accepted descriptors per ``clk`` cycle from the first to the last
accepted descriptor, is the figure that the statement of work holds at 0.8 or
more. The scene was fixed before any measurement and is not adjusted to
reach a figure.

Scene
-----

A camera stands 1.7 units above a ground plane and looks along world +z,
pitched down by 0.08 rad, with a 90 degree horizontal field of view, a near
plane at 0.1 and a level-0 pyramid of 1024 by 512 texels. In front of it lies
a field of 120 objects on a grid of 12 columns, 6 units apart from x = -33,
and 10 rows, 7.5 units apart from z = 6, each placed with a random offset of
up to 2 units. An object is a sphere of radius 0.6 to 1.5 resting on the
ground, drawn as 12 to 34 meshlet clusters sent one after another. Each cluster
sits on the object's surface at three quarters of its radius, has a radius of
0.3 times the object's, and a normal cone along its surface normal with a
cutoff of 0.45. The objects belong to 24 draws, one draw slot each, with a
capacity of 2048.

A wall at z = 24, from x = -14 to 5 and from the ground to a height of 7,
hides part of the field. The depth pyramid holds the wall's reverse-Z depth,
sampled at texel centers, and 0 elsewhere.

Frames
------

The view is static for three frames. Each frame sends every cluster of every
object in the same order, about 2,740 clusters, and its first cluster carries
the frame-start flag. The constants are committed once, so the second and
third frame starts come without a commit. Every frame start clears the tile
lookups, so each frame fetches its tiles again. ``disp_ready`` is high in
every cycle, and the L1 answers with the testbench's own latency.

About 28% of the clusters fail the cone test and about 23% lie behind the
wall, as the reference model counts them. The rest are appended.

L1 model
--------

Every throughput figure of the testbench is measured against one model of
the L1 behind ``tile_req_*`` and ``tile_fill_*``. The random runs draw the
two percentages once per run, as given in brackets.

.. list-table::
   :header-rows: 1

   * - property
     - model
   * - request acceptance
     - ``tile_req_ready`` is drawn afresh in every ``clk`` cycle and is
       high with a probability of 75% (40% to 99%)
   * - latency
     - the first beat of a request may be offered from 4 to 31 ``clk``
       cycles after the request is accepted, uniformly distributed
   * - fill order
     - requests are answered in request order, four beats each, beat k
       carrying texel rows 2k and 2k+1 of the tile, and the beats of two
       requests never interleave, so a request whose latency has passed
       still waits for the one before it
   * - beat spacing
     - once due, a beat is offered in every cycle except for a random 10%
       of cycles (0% to 29%), and an offered beat is held until it is taken
   * - ``tile_fill_ready``
     - honored, but never low in practice: the unit holds it high outside
       reset and the testbench fails a run in which it is not
   * - queue
     - 1,024 requests deep, which no run reaches, and cleared by ``rst_n``

Miss window
-----------

The tile cache section of the Quetta-CCU specification bounds the sustained
rate at about 1 / (1 + 4m) clusters a cycle for m misses a cluster. The run
``test=misses`` measures it. The last section of case ``misses`` sends 40
objects as a lead-in and then, between its marks, 250 more. An object is 8 to
24 clusters of 0.3 to 1.5 level-0 texels' radius at a depth of 4 to 32 units,
scattered over a square patch of 16 to 64 level-0 texels at a random place on
the 2048 by 1024 pyramid. The radius margins put their footprints at levels 3
to 6, and all clusters but one reach the depth test. Descriptors inside the
marks are offered back to back and ``disp_ready`` is high.

``miss_clusters_per_cycle`` is taken at the dispatch side: the descriptors
from the first to the last survivor of the window, over the ``clk`` cycles
between their dispatch entries. The in-flight buffer is still filling during
the window, so the rate at which descriptors are taken would overstate it.
``misses_per_cluster`` is the number of tile requests accepted while the
window's descriptors were taken, divided by those descriptors. The run fails
when m is below 0.05 or the figure is below 0.9 / (1 + 4m).

Misses of the measured runs
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - measured span
     - misses a cluster
     - figure
   * - ``test=all_hits``
     - 2,000 clusters whose tiles a warm-up has fetched
     - 0
     - ``hit_clusters_per_cycle``, 1.000
   * - ``test=workload``
     - every descriptor of the three frames
     - 0.012
     - ``clusters_per_cycle``, 0.999
   * - ``test=misses``
     - 250 objects of small clusters
     - 0.092
     - ``miss_clusters_per_cycle``, 0.730 against a bound of 0.732
