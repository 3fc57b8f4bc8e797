Whole sign-off runs
===================

First run
---------

The first whole run of ``signoff run signoff/ccu.toml`` on the routed layout
(both modes, SS and FF with extracted parasitics) took 42 minutes, 40 of them
in the timing audit. It passed 26 checks and failed three.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: 10 constant outputs not listed under [[allow]]: disp_data[38], disp_data[39], disp_data[56] ...
         fail unread_input: 59 unread inputs not listed under [[allow]]: apb_paddr[0], apb_paddr[1], apb_penable, desc_data[127] ...
   FAIL  crossings    1 of 3 items passed
         fail unlisted/func: 112 crossings with no [[crossing]] entry
         fail reset/rst_n: presetn to u_apb.apb_prdata[0]: stage 1 of 2 (u_apb.apb_prdata[0]) must feed one flip-flop of its own clock ... and 2768 more
   ERROR record       runs/signoff.csv has no row for ccu
   figures: setup_slack_ns=0.029254 hold_slack_ns=0.006694 power_mw=59.251 die_area_um2=45117

The constant outputs are the dispatch entry's reserved bits and the top two
bits of its slot field, and the unread inputs the byte address bits, the
access strobe, the radius sign and the reserved descriptor bits. All follow
from the interface and are now listed with their reasons.

The crossings had no entries yet, and they are listed now: the request and
acknowledge synchronizers, the reset copies between the domains, and the
held address, data and answer words. The reset failure was real structure.
Synthesis had built each test-mode reset select as one OA222 with a
consensus term, (!test_mode | pin) & (test_mode | sync) & (pin | sync), so
with ``test_mode`` held at 0 the reset pin still reached 2,771 registers.
The select is now a module of its own (``ccu_reset_select``) whose gate of
the pin with ``test_mode`` is kept, so case analysis cuts the pin off. A
rerun of structure and crossings alone then passed (7 of 7 each), and the
routed design kept +24.9 ps setup and +9.3 ps hold.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
   * - setup slack, all modes and corners
     - +29.3 ps
   * - hold slack, all modes and corners
     - +6.7 ps
   * - power on the sustained workload (estimate, typical-only SRAMs)
     - 59.3 mW
   * - checks passed
     - 26 of 29 run

Second run
----------

The second whole run, on the layout rebuilt with the separate reset selects
(commit ``175a3c6``), gave SIGNOFF PASS with 28 checks passed and five not
applicable (frozen, antenna, rebuilt, levels, faults), in 51 minutes. It
recorded its main figures in runs/signoff.csv.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 95 of the die's 475 windows; --seed draws others
         note: 55292 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ccu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, worst of both modes (SS)
     - +29.3 ps
     - +34.1 ps
   * - hold slack, worst of both modes (FF)
     - +6.7 ps
     - +8.7 ps
   * - clock skew, ``clk``
     -
     - 23.1 ps
   * - clock latency at SS
     -
     - 258 ps
   * - power on the sustained workload (estimate)
     - 59.3 mW
     - 59.7 mW, of it 32.0 mW in the SRAMs
   * - static IR drop (estimate)
     -
     - 0.69% (4.8 mV)
   * - lines and branches covered
     -
     - 98.8%, 97.2%
   * - mutants caught, all and control
     -
     - 90%, 90%
   * - placed cells, synthesized cells
     -
     - 86,574, 73,293

Left unchecked by these runs: the DRC deck ran on a random fifth of the
die's windows, ASAP7's LVS traces metal to the cells' pins without device
extraction, and the IR drop feeds each rail at all its M9 pins rather than
at real bumps. Power and IR drop rest on the SRAMs' typical-only models and
the plan's macro figures, so they are estimates.

Clean rebuild
-------------

``make signoff`` on a fresh clone of commit ``5b49b41`` rebuilt synthesis,
layout, clock tree, routing, ECO, fill, GDS and the hand-off views, passed
the clock report, the layout measurements, the four-state reset simulations
and the scan shift through all 16 chains, and gave SIGNOFF PASS with 29
checks passed, the record check among them, in 53 minutes. The routed DEF
had the same SHA-256 as the one signed off before (a9aac63972ea0578), so the
flow repeats exactly at its fixed thread count.

.. code-block:: text

   SIGNOFF PASS ccu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
