Integration notes
=================

Quetta-CCU is delivered as one flat hard macro with GDS, LEF, Liberty at SS
and FF, the netlist, SPEF and SDC. The graphics processing cluster carries
one instance, placed so that the L1 texture cache fills the notch at the
macro's northeast corner.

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

Budgets count from the mean clock arrival at the block's registers.

L1 reset rule
-------------

The L1's request queue and return path for this unit must be reset by
``rst_n``, together with the unit. The unit forgets every outstanding request
in reset. Beats of a request made before the reset would otherwise arrive
after it and fill the ways of later requests with wrong texels, and every
later fill would stay out of step. A beat that arrives with no request
outstanding is dropped and counted in ``CNT_STRAY``, which software can use
to detect a neighbour that breaks this rule.

Resets
------

Both resets are asserted and released through two-flop synchronizers of
their own clock, so the block's ports change only at clock edges, also when
a reset begins. Neighbours that share ``clk`` but are not reset with the
block see its handshake outputs fall at a clock edge, two edges after
``rst_n`` falls. The minimum low times are in Quetta-CCU interface, Resets.
In ``test_mode`` the synchronized resets follow their pins directly.

Software sequence
-----------------

After ``rst_n``, every constant and capacity is 0 and bank 0 is active.
Software writes the shadow bank, writes ``COMMIT``, and then task fetch sends
the first frame start, which swaps the banks. A frame start without a commit
keeps the active bank.

Power and physical
------------------

The supplies are ``VDD`` and ``VSS``, brought out as M9 straps. Signal pins
are on M4 on the west and notch-west edges and on M5 on the south and
notch-south edges, at a 0.192 um pitch, and the block uses no routing above
M7 for signals. The LEF abstract blocks every layer over the L only, so the
notch stays free for the L1. The die polygon is given in Quetta-CCU
specification, Floorplan. The SRAM
figures (3 mW per 256x128 and 2 mW per 256x64 macro) rest on typical-only
models and are estimates.
