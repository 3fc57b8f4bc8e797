Hand-off views read back
========================

The hand-off views of ``ccu`` were read back as the level above will read
them, and compared with the netlist, the layout's outline and the port slack
of the whole sign-off run. The views in build/handoff are those of the layout
signed off at commit ``175a3c6``. The routed DEF (SHA-256 a9aac63972ea0578),
the GDS and the functional SDC match the hashes that the sign-off run in
build/signoff/ccu recorded for its inputs, which the clean rebuild described
in "Whole sign-off runs" repeated exactly. ``make views-check`` runs the
check again on whatever build/handoff and build/signoff/ccu hold, and fails
when their hashes differ.

What was read
-------------

The LEF and each corner's Liberty were read into a fresh session of the
layout tool, with the platform's technology LEF and nothing else. A top
module built from the netlist's port list instantiates ``ccu`` as a black
box (``u_block``), with every port wired straight to its pin.

.. list-table::
   :header-rows: 1

   * - item
     - netlist
     - LEF
     - Liberty SS and FF
   * - ports, bits
     - 28, 743
     - 743 signal pins
     - 743 pins each
   * - buses
     - 9
     - as bits
     - 9, same ranges
   * - directions
     - 
     - all agree
     - all agree
   * - outline
     - die (0,0) (184.032,0) (184.032,122.58) (92.016,122.58) (92.016,245.16) (0,245.16) um
     - SIZE 184.032 BY 245.16, FOREIGN ccu 0 0
     - 

The LEF obstructs 20 layers (wells, implants, M1 to M9 and Pad), each with
one polygon equal to the die's L. As read, each layer's obstruction boxes
cover the L exactly, with nothing in the notch. All 743 signal pin shapes lie
inside the L and touch its edge. Note that ``clk`` and ``pclk`` are declared
USE SIGNAL in the LEF, not USE CLOCK.

Port timing
-----------

The session was given the constraints that sign-off read from the
functional SDC, port by port: both clocks, 28 ps setup and 8 ps hold
uncertainty, the input and output delays, 10 fF on every output, the 5%
early and late derates on cell and net delays, and the case analysis on
``scan_en`` and ``test_mode``. Driving cells were left out, and clocks are
propagated. The SDC counts every budget from the mean clock arrival at the
block's registers, which a black box does not have, so that arrival
(``clk`` 258.0 ps and ``pclk`` 69.4 ps at SS, 159.0 and 42.6 ps at FF) was
added to each external delay. ``rst_n`` and ``presetn`` were left out,
because sign-off bounds them with exceptions to inner pins.

Sign-off's port slack is the worst slack among its per-endpoint worst paths
that start (inputs) or end (outputs) at the port. The tolerance is 5 ps.

.. list-table:: slack in ps
   :header-rows: 1

   * - port
     - check
     - Liberty SS
     - sign-off SS
     - Liberty FF
     - sign-off FF
   * - ``desc_valid``
     - setup
     - 73.1
     - 73.8
     - 306.8
     - 303.2
   * - ``desc_valid``
     - hold
     - 117.4
     - 75.1
     - 48.4
     - 26.0
   * - ``desc_data[0]``
     - setup
     - 286.4
     - 283.6
     - 418.6
     - 413.0
   * - ``desc_data[0]``
     - hold
     - 105.1
     - 64.4
     - 43.3
     - 22.2
   * - ``tile_fill_valid``
     - setup
     - 355.4
     - 351.6
     - 458.6
     - 453.1
   * - ``tile_fill_valid``
     - hold
     - 107.6
     - 65.6
     - 43.9
     - 21.0
   * - ``tile_fill_data[0]``
     - setup
     - 377.3
     - 383.0
     - 488.6
     - 487.2
   * - ``tile_fill_data[0]``
     - hold
     - 100.5
     - 53.8
     - 39.5
     - 14.5
   * - ``disp_ready``
     - setup
     - 67.6
     - 67.2
     - 237.7
     - 233.8
   * - ``disp_ready``
     - hold
     - 110.2
     - 67.9
     - 46.2
     - 25.4
   * - ``disp_valid``
     - setup
     - 170.8
     - 168.7
     - 283.8
     - 285.6
   * - ``disp_valid``
     - hold
     - 159.4
     - 194.6
     - 78.4
     - 98.4
   * - ``tile_req_valid``
     - setup
     - 317.3
     - 318.6
     - 448.7
     - 453.1
   * - ``tile_req_valid``
     - hold
     - 179.0
     - 216.6
     - 75.4
     - 96.2
   * - ``desc_ready``
     - setup
     - 239.9
     - 237.9
     - 388.2
     - 391.0
   * - ``desc_ready``
     - hold
     - 149.0
     - 187.8
     - 72.4
     - 93.6

Over all ports the Liberty's slack less sign-off's is as follows.

.. list-table:: Liberty less sign-off, in ps
   :header-rows: 1

   * - corner
     - ports
     - check
     - compared
     - median
     - least
     - most
     - over 5 ps
   * - SS
     - inputs
     - setup
     - 477
     - +0.6
     - -31.9
     - +26.2
     - 95
   * - SS
     - outputs
     - setup
     - 148
     - +3.4
     - -3.6
     - +9.5
     - 41
   * - SS
     - inputs
     - hold
     - 519
     - +42.7
     - +14.2
     - +54.7
     - 519
   * - SS
     - outputs
     - hold
     - 148
     - -39.7
     - -46.3
     - -14.1
     - 148
   * - FF
     - inputs
     - setup
     - 477
     - +4.3
     - -3.2
     - +13.8
     - 158
   * - FF
     - outputs
     - setup
     - 148
     - -2.2
     - -5.7
     - +3.4
     - 3
   * - FF
     - inputs
     - hold
     - 519
     - +22.4
     - +6.8
     - +28.4
     - 519
   * - FF
     - outputs
     - hold
     - 148
     - -22.0
     - -25.4
     - -7.3
     - 148

The check fails.

.. code-block:: text

   FAIL ss setup: 136 port slacks differ from sign-off's by over 5 ps, worst tile_req_ready at 160.3 against 192.2
   FAIL ss hold: 667 port slacks differ from sign-off's by over 5 ps, worst tile_fill_data[23] at 147.0 against 92.3
   FAIL ff setup: 161 port slacks differ from sign-off's by over 5 ps, worst tile_fill_data[240] at 455.8 against 442.1
   FAIL ff hold: 667 port slacks differ from sign-off's by over 5 ps, worst tile_fill_data[23] at 56.7 against 28.3
   views check: FAIL, 4 failures

Hold
----

On hold the Liberty is optimistic at every input and pessimistic at every
output, by about the same amount. That amount is the gap between the mean
clock arrival and the model's shortest clock insertion (its
``min_clock_tree_path`` at zero slew, 215.8 ps at SS and 136.3 ps at FF),
which is 42.3 ps at SS and 22.7 ps at FF. With the hold-side delays counted
from that shortest insertion instead of the mean, the same session gave
medians of +1.0 ps (inputs) and +1.7 ps (outputs) at SS and +0.1 and +0.3 ps
at FF, with a spread like that of setup. The views' hold arcs thus behave
as if the clock were counted from the earliest register, while sign-off
counts the hold budgets from the mean arrival, as it does the setup budgets.

A level above that times ``ccu`` from these views with budgets counted from
the mean arrival, as the block's own SDC does, will see up to 55 ps (SS) and
28 ps (FF) more hold slack at the inputs than sign-off found. The smallest
input hold slack in sign-off at FF is 9.6 ps (``desc_data[173]``), where the
Liberty gives 32.1 ps, so the difference matters. The views were not changed. Either the views are
written with the hold arcs on the mean reference, or the hold budgets at the
level above are counted from the shortest insertion. Both are open.

Setup
-----

Setup agrees at the median (within 4.3 ps), but single ports differ by up to
32 ps at SS (``tile_req_ready``, Liberty 160.3 against 192.2 ps) and 14 ps at
FF. These spreads are not explained. Three differences between the two
timings can contribute: sign-off drives every input from a driving cell while
the check uses ideal edges, ``clk`` arrives at the block with 37 ps of slew
at SS in sign-off and none here, and sign-off's input figures come only from
paths that are the worst at their endpoints.

Bad inputs
----------

The check was run on three copies of the views in build/views-check, each
with one fault, and failed on each with the fault named.

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - first lines
   * - bad_lef
     - LEF pin ``tile_req_valid`` renamed ``tile_req_vld``
     - ``FAIL LEF lacks port tile_req_valid``, ``FAIL LEF has pin tile_req_vld, which the netlist lacks``
   * - bad_lib
     - SS Liberty bus type ``tile_req_data`` cut from 40 to 32 bits
     - ``FAIL ss Liberty lacks port tile_req_data[32]`` (and 33 to 39), ``FAIL ss Liberty bus tile_req_data is tile_req_data[31] tile_req_data[0] 32 32, the netlist's is [39:0]``
   * - bad_obs
     - M4 obstruction drawn as the full rectangle
     - ``FAIL LEF OBS on M4 is [...], not the die outline``, ``FAIL obstructions on M4 as read do not cover exactly the die outline``

A missing sign-off report and a session command that exits at once also
fail the check.

Not checked
-----------

- The GDS and SPEF are not read, and the GDS is compared with sign-off's
  record by its hash alone. The netlist is read for its ports only.
- Shift mode and the typical corner are not compared, because the views
  are written from the functional constraints at SS and FF.
- ``rst_n`` and ``presetn`` are not compared (see above). 45 inputs at setup
  and 3 at hold have a path in the Liberty but start no worst path in
  sign-off's report, so they have no sign-off figure. Among them is the
  hold of ``apb_psel``.
- 71 ports have no timing on either side: ``scan_en``, ``test_mode``, the
  unread inputs and the constant outputs that sign-off lists as allowed.
- Pin capacitance, transition and load limits in the Liberty, antenna data
  in the LEF and the supply pins are not compared.
- The views were read with propagated clocks only. With ideal clocks the
  model puts its own insertion delay on the clock, which this check does
  not cover.
