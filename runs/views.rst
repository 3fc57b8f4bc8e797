Hand-off views read back
========================

The hand-off views of ``ccu`` were read back as the level above will read
them, and compared with the netlist, the layout's outline and the port slack
of the whole sign-off run. The views in build/handoff are those of the
layout signed off in the whole run of commit ``1395a3a`` (routed DEF SHA-256
9fc7d255c2a9ab1b); the routed DEF, the GDS and the functional SDC match the
hashes that that run recorded for its inputs. ``make views-check`` runs the
check again on whatever build/handoff and build/signoff/ccu hold, and fails
when their hashes differ. A first reading of the views of commit
``175a3c6`` found the same disagreements within a few ps.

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

The LEF obstructs 19 layers (wells, implants, M1 to M9), each with one
polygon, and leaves Pad open. On 17 of them the polygon is the die's L. On
M4 and M5 it is the L with an opening from each notch pin to the notch edge
(42 on M4, 258 on M5), because those pins end 0.096 um short of the edge. As
read, each layer's obstruction boxes cover that polygon exactly, with nothing
in the notch. Every one of the 743 signal pin shapes lies inside the L and
touches its edge or an opening to it. Note that ``clk`` and ``pclk`` are
declared USE SIGNAL in the LEF, not USE CLOCK.

Port timing
-----------

The session was given the constraints that sign-off read from the
functional SDC, port by port: both clocks, 28 ps setup and 8 ps hold
uncertainty, the input and output delays, 10 fF on every output, the 5%
early and late derates on cell and net delays, and the case analysis on
``scan_en`` and ``test_mode``. Driving cells were left out, and clocks are
propagated. The SDC counts every budget from the mean clock arrival at the
block's registers, which a black box does not have, so that arrival
(``clk`` 233.7 ps and ``pclk`` 67.2 ps at SS, 144.2 and 40.6 ps at FF) was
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
     - 85.9
     - 85.2
     - 317.2
     - 314.8
   * - ``desc_valid``
     - hold
     - 109.7
     - 70.2
     - 44.9
     - 25.0
   * - ``desc_data[0]``
     - setup
     - 279.7
     - 276.2
     - 413.5
     - 409.7
   * - ``desc_data[0]``
     - hold
     - 146.3
     - 107.8
     - 59.7
     - 40.8
   * - ``tile_fill_valid``
     - setup
     - 348.5
     - 351.1
     - 460.1
     - 455.4
   * - ``tile_fill_valid``
     - hold
     - 144.2
     - 107.0
     - 59.8
     - 40.0
   * - ``tile_fill_data[0]``
     - setup
     - 325.0
     - 337.0
     - 468.0
     - 470.7
   * - ``tile_fill_data[0]``
     - hold
     - 156.6
     - 105.3
     - 61.4
     - 36.0
   * - ``disp_ready``
     - setup
     - 39.3
     - 35.6
     - 235.9
     - 231.9
   * - ``disp_ready``
     - hold
     - 98.3
     - 70.2
     - 40.2
     - 31.3
   * - ``disp_valid``
     - setup
     - 172.7
     - 170.7
     - 293.2
     - 293.6
   * - ``disp_valid``
     - hold
     - 156.7
     - 191.9
     - 78.5
     - 96.7
   * - ``tile_req_valid``
     - setup
     - 237.4
     - 239.2
     - 414.0
     - 416.8
   * - ``tile_req_valid``
     - hold
     - 189.4
     - 225.4
     - 85.5
     - 104.4
   * - ``desc_ready``
     - setup
     - 261.3
     - 258.7
     - 400.1
     - 400.8
   * - ``desc_ready``
     - hold
     - 159.1
     - 196.1
     - 76.4
     - 95.3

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
     - +2.4
     - -18.1
     - +35.0
     - 119
   * - SS
     - outputs
     - setup
     - 148
     - +0.9
     - -5.3
     - +9.7
     - 38
   * - SS
     - inputs
     - hold
     - 519
     - +40.3
     - +6.1
     - +51.3
     - 519
   * - SS
     - outputs
     - hold
     - 148
     - -36.7
     - -42.0
     - -14.0
     - 148
   * - FF
     - inputs
     - setup
     - 477
     - +3.0
     - -2.7
     - +18.2
     - 61
   * - FF
     - outputs
     - setup
     - 148
     - -1.4
     - -4.4
     - +3.7
     - 0
   * - FF
     - inputs
     - hold
     - 519
     - +19.9
     - +3.2
     - +25.4
     - 518
   * - FF
     - outputs
     - hold
     - 148
     - -18.9
     - -22.3
     - -7.2
     - 148

The check fails.

.. code-block:: text

   FAIL ss setup: 157 port slacks differ from sign-off's by over 5 ps, worst scan_in[12] at 286.6 against 251.6
   FAIL ss hold: 667 port slacks differ from sign-off's by over 5 ps, worst tile_fill_data[0] at 156.6 against 105.3
   FAIL ff setup: 61 port slacks differ from sign-off's by over 5 ps, worst scan_in[12] at 355.1 against 336.8
   FAIL ff hold: 666 port slacks differ from sign-off's by over 5 ps, worst tile_fill_data[0] at 61.4 against 36.0

Hold
----

On hold the Liberty is optimistic at every input and pessimistic at every
output, by about the same amount. That amount is the gap between the mean
clock arrival and the model's shortest clock insertion (its
``min_clock_tree_path`` at zero slew, 195.1 ps at SS and 122.1 ps at FF),
which is 38.6 ps at SS and 22.1 ps at FF on this layout. On the layout of
``175a3c6``, with the hold-side delays counted from that shortest insertion
instead of the mean, the same session gave medians within 2 ps, with a
spread like that of setup. The views' hold arcs thus behave
as if the clock were counted from the earliest register, while sign-off
counts the hold budgets from the mean arrival, as it does the setup budgets.

A level above that times ``ccu`` from these views with budgets counted from
the mean arrival, as the block's own SDC does, will see up to 51 ps (SS) and
25 ps (FF) more hold slack at the inputs than sign-off found, which is more
than sign-off's own input hold slack at FF (22.4 ps at ``tile_fill_data[4]``),
so the difference matters. The views were not changed. Either the views are
written with the hold arcs on the mean reference, or the hold budgets at the
level above are counted from the shortest insertion. Both are open.

Setup
-----

Setup agrees at the median (within 3 ps), but single ports differ by up to
35 ps at SS (``scan_in[12]``, Liberty 286.6 against 251.6 ps) and 18 ps at
FF. These spreads are not explained. Three differences between the two
timings can contribute: sign-off drives every input from a driving cell while
the check uses ideal edges, ``clk`` arrives at the block through a driving cell in sign-off and with
an ideal edge here, and sign-off's input figures come only from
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
   * - bad_openings
     - the pin openings left out of the M4 and M5 polygons
     - ``FAIL LEF OBS on M4 is not the die outline with its 42 pin openings``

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
