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
