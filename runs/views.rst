Hand-off views read back
========================

The hand-off views of ``ccu`` are read back as the level above reads them,
and compared with the netlist, the layout's outline and the port slack of
the whole sign-off run. They are written from the layout signed off in the
whole run of commit ``1395a3a`` (routed DEF SHA-256 9fc7d255c2a9ab1b), which
release 1.0.1 keeps. ``make views-check`` runs the check on whatever
build/handoff and build/signoff/ccu hold, and fails when the layout, the GDS
or the functional constraints differ from those that sign-off ran on.

What is read
------------

The LEF and each corner's Liberty are read into a fresh session of the
router with the platform's technology LEF and the kit's buffer library. A
top module built from the netlist's port list instantiates ``ccu`` as a
black box (``u_block``), with every port wired straight to its pin. The
session reads that corner's hand-off SDC, ``ccu_func_ss.sdc`` or
``ccu_func_ff.sdc``, as it is handed over. The check fails an SDC that
sources, reads or names a file, names an inner pin or cell, lacks its
corner on its first line or carries a clock arrival more than 1 ps from
sign-off's reference. In the LEF, ``clk`` and ``pclk`` must be USE CLOCK,
``VDD`` USE POWER, ``VSS`` USE GROUND and every other pin USE SIGNAL.

Sign-off's port slack is the worst slack among its per-endpoint worst paths
that start (inputs) or end (outputs) at the port. The tolerance is 5 ps.

The 1.0 views
-------------

The 1.0 views, read back with sign-off's budgets counted from the mean
arrival and with ideal edges at every input, gave the following.

.. list-table:: 1.0 views, Liberty less sign-off, in ps
   :header-rows: 1

   * - corner
     - ports
     - check
     - compared
     - median
     - least
     - most
   * - SS
     - inputs
     - setup
     - 477
     - +2.4
     - -18.1
     - +35.0
   * - SS
     - outputs
     - setup
     - 148
     - +0.9
     - -5.3
     - +9.7
   * - SS
     - inputs
     - hold
     - 519
     - +40.3
     - +6.1
     - +51.3
   * - SS
     - outputs
     - hold
     - 148
     - -36.7
     - -42.0
     - -14.0
   * - FF
     - inputs
     - setup
     - 477
     - +3.0
     - -2.7
     - +18.2
   * - FF
     - inputs
     - hold
     - 519
     - +19.9
     - +3.2
     - +25.4

The shortest clock insertion of the models, 195.1 ps at SS and 122.1 ps at
FF for ``clk``, ends at the slot-count registers of draw slot 6
(``u_append.g_slot[6].count``), behind that slot's write-enable clock gate,
an SLVT ICGx8DC six buffers below the root. Their arrival lies about 40 ps
ahead of the registers' mean. The longest, 232.3 ps at SS, ends at the clock
pin of ``u_tile_bank1``'s SRAM, and at FF at ``u_tile_bank3``'s. For ``pclk``
the shortest ends at ``u_apb.apb_prdata[17]`` (49.6 ps at SS) and the
longest at ``u_apb.req_wdata[7]`` (55.4 ps). The hold arcs do not count from
that insertion, though. ``desc_data[0]``'s falling hold arc at zero slew is
79.43 ps, and the block timed with the same constraints gives exactly
239.73 - 161.98 + 1.68 = 79.43 ps for its worst path (capture clock late,
data early, library hold). Every arc counts from the clock pin.

The gap is in how sign-off counts a budget. It counts from a reference
register, the one nearest the mean arrival (``u_tile_tags.g_tag[50].stored[5]``
at SS), and takes that register's late arrival for setup and its early
arrival for hold, 19.6 ps after and before the mean of 233.7 ps at SS and
10.8 ps around 144.2 ps at FF. It also drives every input, ``clk`` included,
through the constraints' BUFx4, which adds 15.9 ps at the clock pin at SS.
The 1.0 check counted both sides from the mean and used ideal edges. At
inputs, its hold slack gained the reference's 19.6 ps and the clock driver's
15.9 ps, less the data driver's delay, and the rest came from the router's
timer, which wrote the models, against sign-off's. That the sum came near
the 38.6 ps between the mean and the shortest insertion, which the 1.0
record took for the cause, was a coincidence.

The setup spread has the same terms, and one that changes from port to
port. For ``scan_in[12]`` (1.0 views 286.6 ps, sign-off 251.6 ps at SS) the
two paths, side by side:

.. list-table:: ``scan_in[12]`` setup at SS, in ps
   :header-rows: 1

   * - term
     - sign-off
     - 1.0 check
   * - budget counts from
     - reference register, late: 253.4
     - mean: 233.7
   * - driving cell and pin net (15.7 fF from the west edge to the chain head)
     - BUFx4: 31.5, 59 ps slew
     - ideal edge: 0, 0 ps slew
   * - first cell (hold buffer HB2xp67)
     - 62.6 at 59 ps of input slew
     - model table at 0 ps slew
   * - capture clock at the pin
     - through BUFx4: 15.9 later
     - ideal edge
   * - worst endpoint
     - ``u_datapath.u_view.g_row[0].u_last_delay.g_stage[0].value[14]`` SI
     - the same, inside the model

The reference's 19.6 ps and the clock pin's 15.9 ps cancel to a few ps at
every input, so setup agreed at the median. The data driver does not: its
delay grows with the pin net's capacitance, from a few ps on most pins to
31.5 ps and 59 ps of slew on the scan and fill pins whose first cell lies
far from the edge, and that is the spread. For ``scan_in[12]`` the three
terms add to 19.6 + 31.5 - 15.9 = 35.2 ps, against the 35.0 ps found. The
outputs' differences were not taken apart term by term. The 1.0.1 views
leave none.

Two further faults came to light on the way. The router's timer counts an
output's budget from the reference register's early arrival with clock
reconvergence credit, where sign-off's counts from its late arrival
(``desc_ready`` setup 227.9 against 258.7 ps), and the router's extraction
moved single input slacks by up to 20 ps against sign-off's (see
the tools notes, Timing views). The views' extraction and the block's
own port timing therefore run in OpenROAD, as sign-off runs them.

The 1.0.1 views
---------------

The hand-off SDC carries each clock's mean arrival as a figure, and the
models are moved port by port to the block's own slack less 2 ps at the
SDC's drivers and loads (Quetta-CCU specification, Timing views). The
calibration step of each corner timed the written model again and found
every one of the 2,672 arcs, by port, check and data transition, within
0.001 ps of its target.

.. list-table:: 1.0.1 views, Liberty less sign-off, in ps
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
     - -2.0
     - -19.1
     - -2.0
     - 2, both explained below
   * - SS
     - outputs
     - setup
     - 148
     - -2.0
     - -2.0
     - -2.0
     - 0
   * - SS
     - inputs
     - hold
     - 519
     - -2.0
     - -2.0
     - -2.0
     - 0
   * - SS
     - outputs
     - hold
     - 148
     - -2.0
     - -2.0
     - -2.0
     - 0
   * - FF
     - inputs
     - setup
     - 477
     - -2.0
     - -2.0
     - -2.0
     - 0
   * - FF
     - outputs
     - setup
     - 148
     - -2.0
     - -2.0
     - -2.0
     - 0
   * - FF
     - inputs
     - hold
     - 519
     - -2.0
     - -2.0
     - -2.0
     - 0
   * - FF
     - outputs
     - hold
     - 148
     - -2.0
     - -2.0
     - -2.0
     - 0

.. code-block:: text

   note: ss setup at tile_fill_valid: Liberty 342.9 ps is the port's worst path, 6.2 ps below sign-off's 351.1, whose report shows it at no endpoint
   note: ss setup at tile_req_ready: Liberty 145.6 ps is the port's worst path, 17.1 ps below sign-off's 164.7, whose report shows it at no endpoint
   views check: PASS, 0 failures

Sign-off's report shows a path only where it is the worst at its endpoint.
The worst setup path of ``tile_req_ready`` at SS, 147.6 ps, ends at
``u_tile_tags.u_miss_queue.data[136]``, whose worst path starts elsewhere,
so the report's least figure for the port is 164.7 ps. ``tile_fill_valid``
is the same case. The check accepts
such a port only where the views' timing session finds sign-off's figure
among the endpoints' worst paths (within 5 ps) and the Liberty at the port's
own worst (within 5 ps). The model stays with the worst path.

.. list-table:: 1.0.1 views, sample ports, in ps
   :header-rows: 1

   * - port
     - check
     - Liberty SS
     - sign-off SS
     - Liberty FF
     - sign-off FF
   * - ``desc_valid``
     - setup
     - 83.2
     - 85.2
     - 312.8
     - 314.8
   * - ``desc_valid``
     - hold
     - 68.2
     - 70.2
     - 23.0
     - 25.0
   * - ``tile_fill_data[0]``
     - hold
     - 103.3
     - 105.3
     - 34.0
     - 36.0
   * - ``disp_ready``
     - setup
     - 33.6
     - 35.6
     - 229.9
     - 231.9
   * - ``desc_ready``
     - hold
     - 194.1
     - 196.1
     - 93.3
     - 95.3

Away from the operating point
-----------------------------

The written models were timed as black boxes with BUFx2 and BUFx12f drivers
and with 3 and 30 fF output loads, and the block itself in OpenROAD with the
same drivers and loads. Every port's model slack lay 0.2 to 3.6 ps below
the block's, so the models err on the pessimistic side over that range.
Before the output arcs' dependence on load was derated, the models read up
to 7.7 ps optimistic at 30 fF (``tile_req_valid`` hold at SS), and before the
2 ps margin up to 1.8 ps optimistic at ``scan_in[12]`` with a BUFx12f
driver. These runs are scratch sessions, not a target of the Makefile.

Bad inputs
----------

The check was run on copies of the 1.0.1 hand-off, each with one fault, and
failed on each.

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - first lines
   * - release_1_0
     - the 1.0 LEF and Liberty
     - ``FAIL LEF pin clk is USE SIGNAL, not CLOCK``, ``FAIL ss hold: 541 port slacks differ from sign-off's by over 5 ps, worst tile_fill_data[0] at 138.2 against 105.3``, ``FAIL ff hold: 488 port slacks differ ..., worst scan_in[1] at 65.1 against 47.2``
   * - sdc_source
     - ``source constraints/ccu_common.sdc`` added to the SS SDC
     - ``views check: FAIL, ...ccu_func_ss.sdc:3: does not stand alone: source constraints/ccu_common.sdc``
   * - sdc_arrival
     - ``clk_arrival`` of the SS SDC raised by 10 ps
     - ``FAIL ...: clk arrival 243.7 ps, sign-off's reference 233.7 ps``, ``FAIL ss setup: 588 port slacks differ ...``
   * - clock_use
     - ``pclk`` USE SIGNAL in the LEF
     - ``FAIL LEF pin pclk is USE SIGNAL, not CLOCK``
   * - bad_lef
     - LEF pin ``tile_req_valid`` renamed ``tile_req_vld``
     - ``FAIL LEF lacks port tile_req_valid``, ``FAIL LEF has pin tile_req_vld, which the netlist lacks``
   * - bad_lib
     - SS Liberty bus type ``tile_req_data`` cut from 40 to 32 bits
     - ``FAIL ss Liberty lacks port tile_req_data[32]`` (and 33 to 39)
   * - bad_obs
     - M4 obstruction drawn as the full rectangle
     - ``FAIL LEF OBS on M4 is not the die outline with its 42 pin openings``, ``FAIL obstructions on M4 as read do not cover exactly the die outline less its pin openings``

A missing sign-off report or hand-off file and a session that exits at once
also fail the check.

Not checked
-----------

- The GDS and SPEF are not read, and the GDS is compared with sign-off's
  record by its hash alone. The netlist is read for its ports only.
- The typical corner is not compared. Until release 1.4.1 the shift-mode
  SDCs were handed over with no model. The shift models of release 1.4.1
  and their read-back are in the run record Test mode at the hand-off.
- In the functional models ``rst_n`` and ``presetn`` keep the router's arcs
  and are not compared, because sign-off bounds them with exceptions that
  end at the first stage of their synchronizers.
- 45 inputs at setup and 3 at hold have a Liberty path but start no worst
  path in sign-off's report, so they have no sign-off figure. Among them is
  the hold of ``apb_psel``.
- 71 ports have no timing on either side: ``scan_en``, ``test_mode``, the
  unread inputs and the constant outputs that sign-off lists as allowed.
- Pin capacitance, transition and load limits in the Liberty and antenna
  data in the LEF are not compared.
- The black box is timed by the router's timer only, in the calibration and
  in the check. Another timer's model of the BUFx4 driver would move every
  port by the difference of the two drivers' delays, a few ps.

Release 1.1 views
-----------------

``make eco1-handoff`` writes the views of release 1.1 from the ECO database
with the same stages, and ``make eco1-views-check`` reads them back against
the whole sign-off of ``ccu_eco1`` (run record Whole sign-off runs, Release
1.1 level). It passed with the figures of release 1.0.1: every compared port
2.0 ps pessimistic at SS and FF, ``tile_req_ready`` 17.1 ps and
``tile_fill_valid`` 6.2 ps at SS setup, and mean arrivals of 233.9 ps (clk)
and 67.0 ps (pclk) at SS, 144.3 and 40.6 ps at FF. ``disp_data[56]``, a
constant in 1.0, now has arcs of its own, checked like every other port.
