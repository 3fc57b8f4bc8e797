APB access around a core reset
==============================

The interface gives, in Resets, the outcome of an APB access by when it
completes after ``rst_n`` falls and by when its setup phase starts after
``rst_n`` rises. Those bounds were first derived from the RTL alone.
``make apb-reset`` now measures them on release 1.0's RTL with a directed
testbench, ``tests/apb_reset/apb_reset_tb.sv``, written from the interface.
Release 1.5's patches and the power patch do not change the crossing or the
reset synchronizers.

Each trial shifts the phase between the clocks at random, pulses ``rst_n``
low for the minimum length, and places one ``ID`` read or ``CAM_X`` write
against the fall or the rise, in steps of a third of a period. The sweep
runs 2 ``clk`` plus 2 ``pclk`` cycles past each bound. A write is read back
once both domains are clear of the reset, so that a completion with
``apb_pslverr`` is seen to have no effect and a normal one to have taken
effect. The run fails on an outcome outside the table, on an access with no
``apb_pready``, and on a row that no trial reached at some clock pair.

Results
-------

Seed 1 ran 1,080 trials over five clock pairs and passed in about one
second. Seeds 1 to 40 passed as well, about 43,000 trials. The table gives
seed 1 in ns after the ``rst_n`` edge, with the worst over the 40 seeds in
brackets.

.. list-table::
   :header-rows: 1

   * - ``clk`` / ``pclk`` (ps)
     - latest normal completion after the fall, against 3 ``clk`` + 5 ``pclk``
     - earliest setup start completing normally after the rise, against 1 ``clk``
     - latest setup start completing with ``apb_pslverr`` after the rise, against 3 ``clk`` + 2 ``pclk``
   * - 943 / 5000
     - 16.070 [16.831], 27.829
     - 1.798 [1.041], 0.943
     - 1.367 [1.821], 12.829
   * - 943 / 1000
     - 3.966 [4.853], 7.829
     - 1.878 [1.037], 0.943
     - 1.541 [1.759], 4.829
   * - 943 / 700
     - 3.274 [3.723], 6.329
     - 1.733 [0.983], 0.943
     - 1.430 [1.796], 4.229
   * - 943 / 2829, locked at 3 to 1
     - 9.811 [10.228], 16.974
     - 1.470 [1.024], 0.943
     - 1.188 [1.831], 8.487
   * - 2500 / 1000
     - 5.365 [6.309], 12.500
     - 3.650 [2.852], 2.500
     - 3.821 [4.875], 9.500

Every outcome fell inside the table. Reads that completed with
``apb_pslverr`` returned 0, writes that did had no effect, and every write
that completed normally after the rise took effect. The bound of 1 ``clk``
after the rise is the only close one (0.983 ns against 0.943 ns at
``pclk`` 700 ps). The others leave room. After the rise, the last access
that failed started under 2 ``clk`` cycles after it, against a bound of 3
``clk`` plus 2 ``pclk``, and at the rated clocks the fall bound lies 11 ns
past the latest normal completion.

Check of the check
------------------

``make apb-reset-selftest`` runs the same testbench on a copy of the RTL
whose APB side takes the core reset three ``pclk`` flops late. It fails 25
of 1,080 trials, the first with a read whose setup phase started 12.838 ns
after the rise and completed with ``apb_pslverr``, past the 12.829 ns bound.
A copy one flop late passes, because the table's rise bound leaves more
than a ``pclk`` cycle over what the crossing needs, and a copy two flops late
was caught on every seed tried only by one write's effect at the start of
the rise sweep. On the fall side the outcomes did not move with the APB
side's copy ten flops late. The core side therefore seems to end an access
by itself, but that is inferred from the outcomes and was not traced in the
RTL.

Not checked
-----------

- The table was not tightened to the measured figures. Software that keeps
  to it keeps to the measured behaviour.
- The trials ran on the RTL only, without cell delays, and on release 1.0's
  RTL only.
- The sweep does not take in ``presetn``. The window in which
  ``apb_pready`` and ``apb_pslverr`` are low and the outcomes of an APB
  reset are not measured here.
