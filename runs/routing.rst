First route of the full design
==============================

The placed design at 16 slots went through the clock tree, setup and hold
repair at SS and FF, global routing, detailed routing on M2 to M7, the ECO
stage and fill, in about four minutes at four threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - notes
   * - clock tree, before repair
     - -686
     -
     - -68.8
     -
   * - clock tree, after repair
     - +10.1
     - 0
     - +8.2
     - 662 port buffers, 4,192 hold buffers
   * - global route
     - +10.1
     - 0
     - +0.2
     - overflow 0, usage 16.3%
   * - detailed route, extracted
     - +21.8
     - 0
     - +7.2
     - 400,964 um of wire
   * - reset selects kept apart, detailed route
     - +24.9
     - 0
     - +9.3
     - overflow 0, 412,836 um of wire

The clock tree at SS reaches 14,757 ``clk`` registers between 269.8 and
293.9 ps (24.1 ps of skew) and the 86 ``pclk`` registers with 2.3 ps of skew.
The SRAM clock pins hang on buffers of the register tree and are clocked
within 22 ps of the registers' mean. The worst clock-pin slew is 61.5 ps at
SS and 55.5 ps at TT, at ``u_tile_bank1``'s clock pin, against sign-off's
60 ps at TT.

The router's own checker leaves 600 markers after eight rounds, all where
the ``tile_req_*`` (M4) and ``tile_fill_*`` (M5) pins meet the notch edge,
which it treats as an obstruction. Sign-off's routing check, which reruns
the checker with the technology rules, counts none, and the DRC deck passes.
Moving these pins inward from the notch edge would remove the markers and
was not tried.

Hold repair added about 4,000 buffers, most of them on shift paths, because
``scan_en`` is left free in the flow so that the shift paths are repaired.
