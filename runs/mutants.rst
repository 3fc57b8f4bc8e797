Mutant draws
============

The mutants check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic, and the runs of the testbench must catch 26
and 14 of them. Three draws were made on the frozen RTL: the default draw
and seeds 2 and 3. The draw follows the RTL text, so the same mutants come
back after a change to the testbench or the cases, and each draw was run
again at the end. All three were run once more after the edge case gained
its frame of y upper bounds at zero (commit ``7028c41``); seed 3 gave the
same figures as before it, 29 of 30 and 19 of 20, in 384 s.

The first run of each draw used the testbench as it stood then. For the
default draw that was the bench at RTL freeze. Seed 2 was first run after
the miss window was added, and seed 3 after the first answers below (cache
ways, refused tile requests, the bank-0 clamp and the abandoned writes).

.. code-block:: text

   seed 3, run of commit 153d917
   PASS  mutants      2 of 2 items passed, 384 s
         note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
         note: survivor 20 (all): rtl/ccu_shift_queue.sv:28: u_tile_tags.u_sent_queue.shifted_valid[15] stuck at 0 in '~shifted_valid', in the logic of u_tile_tags.u_sent_queue.load_push (Yosys's $not, pin A, bit 15 of 16)
         note: survivor 104 (control): rtl/ccu_cdc_bridge.sv:116: 'waiting && reg_resp' inverted as the condition of 'if (waiting && reg_resp) begin', in the logic of u_cdc_bridge.resp_rdata

   default draw, first run
   PASS  mutants      2 of 2 items passed, 434 s
         note: survivor 11 (all): rtl/ccu_regs.sv:270: bit 1 of a constant inverted in 'return 4'd1;', in the logic of u_regs.g_bank[0].pyramid
         note: survivor 16 (all): rtl/ccu_clock_gate.sv:8: u_regs.g_bank[0].g_capacity[0].u_capacity_gate.clk inverted at pin CLK of u_regs.g_bank[0].g_capacity[2].u_capacity_gate.u_cell
         note: survivor 25 (all): rtl/ccu_fp_less.sv:13: u_datapath.u_project.u_near.a_key[10] stuck at 1 in 'a_key < b_key'
         note: survivor 97 (control): rtl/ccu_tile_tags.sv:287: u_tile_tags.needed[0] stuck at 1 in 'done && head_lookup && needed[w/SET_WAYS]'
         note: survivor 98 (control): rtl/ccu_cdc_bridge.sv:90: 'rst || apb_reset_clk' stuck at 0 as the condition of 'if (rst || apb_reset_clk) begin'

   seed 2, first run
   FAIL  mutants      1 of 2 items passed, 516 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - all modules, first run
     - all modules, last run
     - control logic, first run
     - control logic, last run
   * - default
     - 27 of 30
     - 29 of 30
     - 18 of 20
     - 20 of 20
   * - seed 2
     - 24 of 30
     - 30 of 30
     - 18 of 20
     - 20 of 20
   * - seed 3
     - 27 of 30
     - 29 of 30
     - 18 of 20
     - 19 of 20

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 6 36 10 10 30

   * - draw
     - mutant
     - change
     - first run
     - last run
     - test, or why none reaches it
   * - default
     - 11
     - PYRAMID size clamp of bank 0 returns 3 for 0
     - survived
     - caught
     - ``test=capacity``: PYRAMID read back from bank 0 for every size
       field value
   * - default
     - 16
     - clock of one bank-0 capacity register's gate inverted
     - survived
     - survived
     - none, see below
   * - default
     - 25
     - near-plane comparator, top fraction bit of the nearest depth stuck
       at 1
     - survived
     - caught
     - edge case: near-plane clusters, which must fetch no tile
   * - default
     - 97
     - set 0 counted as needed in the reference of one way
     - survived
     - caught
     - ``test=all_hits``: all 64 ways reused, then a measured burst over
       64 tiles
   * - default
     - 98
     - reset of the core side's register request removed
     - survived
     - caught
     - ``test=reset_apb``: presetn swept across the setup edge of a write
   * - seed 2
     - 0
     - reference of way 7 stuck at 1
     - survived
     - caught
     - ``test=all_hits``, burst over 64 tiles
   * - seed 2
     - 1
     - low bit of the margin added to the y upper bound inverted
     - survived
     - caught
     - edge case: y upper bounds widened to exactly zero, where the
       margin's low bit decides the level
   * - seed 2
     - 12
     - flush below 2^-126 of the y lower bound removed
     - survived
     - caught
     - edge case: frame with SCALE_Y near 2^-126
   * - seed 2
     - 20
     - constant of the square root's rounding compare, bit 5 inverted
     - survived
     - caught
     - edge case: footprint edges where t squared lies just below a
       rounding midpoint of its root
   * - seed 2
     - 22
     - APB reset select ignores the synchronized reset outside test mode
     - survived
     - caught
     - ``test=reset_apb``: presetn swept across the setup edge of a write
   * - seed 2
     - 29
     - zero test of the near-plane threshold inverted
     - survived
     - caught
     - edge case: near-plane clusters, which must fetch no tile
   * - seed 2
     - 94
     - reference count of way 22 falls only when also referenced
     - survived
     - caught
     - ``test=all_hits``, burst over 64 tiles
   * - seed 2
     - 108
     - release of way 51 ignored when it is referenced in the same cycle
     - survived
     - caught
     - ``test=all_hits``, burst over 64 tiles
   * - seed 3
     - 20
     - sent-request queue loads its last entry while full
     - survived
     - survived
     - none, see below
   * - seed 3
     - 25
     - zero test of the cone test's radius margin also true for an
       exponent field of 64
     - survived
     - caught
     - edge case: cone decisions near 2^-63
   * - seed 3
     - 31
     - zero test of the near-plane threshold also true for an exponent
       field of 16
     - survived
     - caught
     - edge case: spheres on the camera plane against a ZNEAR near
       2^-111
   * - seed 3
     - 104
     - answer of the crossing captured in every cycle but the response
     - survived
     - survived
     - none, see below
   * - seed 3
     - 108
     - release of way 32 through one bank ignored
     - survived
     - caught
     - ``test=all_hits``: footprints on tile corners, then the burst

Tests added
-----------

A way whose reference count leaks is never evicted again, so its set has 15
ways. Nothing else changes at the ports, since the lost way only costs
misses. The all-hit run therefore starts with a frame that fills all 64 ways,
reads each tile twelve times in a row so that references and releases meet
in one cycle, and reads the ways through one bank alone from tile corners.
Row 0 of the pyramid has no corner above it, so its tiles are allocated last
and their ways are the only ones not read through every bank alone.
After a frame start it fetches 64 tiles again, 16 in each set, and measures a
burst of 512 clusters over them. With all 64 ways the burst only hits, and
the run already fails when ``desc_ready`` falls inside a measured burst.

The tile files now list every tile that a tested cluster reaches, zero or
not, and the testbench fails a request for any other. A cluster kept by the
near-plane test or for its size must fetch nothing. This caught the
near-plane comparator mutants at once. The edge case adds frames with spheres
just inside the near-plane margin, and with spheres whose nearest depth is
exactly zero against a ZNEAR near 2^-111.

The APB reset run sweeps the fall of ``presetn`` across the setup edge of a
write and reads the register back. A write sampled before the fall is
carried out. One sampled at the first edge after it never reaches the core,
because its request reaches ``clk`` at the same edge as the synchronized APB
reset, which clears the core side of the crossing first.

The edge case also gained two frames with SCALE_X or SCALE_Y near 2^-126,
whose bounds on that axis fall below 2^-127 and must flush to zero, and a
frame of cone decisions near 2^-63, where the squares underflow and the
widened radius alone decides. Its last frame holds footprint edges, found by
the radius, at which t squared on one axis has its root within 32 units of
2^-24 below a rounding midpoint and the root rounded up would move the
footprint. The search for them takes about a minute of the case's
generation.

Inverting the low bit of the y upper bound's margin changes the widened
bound only when the exact sum of bound and margin lies next to a rounding
midpoint. Away from zero, a margin taken from the upper bound itself puts
the sum there at only a few texel boundaries, and a search over footprint
edges found by the radius met none. At zero it is easier. When the numerator
p + q of the upper bound is exactly 2^-8 of the numerator p - q of the lower
bound, the margin cancels the upper bound and the widened bound is exactly
zero. With the low bit of an odd margin inverted, the bound falls one unit
of the margin below zero, and the rectangle's top row moves from the middle
row to the one below it. The last frame of the edge case holds two such
clusters, found by the sign of the bound as the radius grows. Its y texels
are four times taller than its x texels, so that the y rows decide the
level, and each cluster is placed where a bound one step lower gives another
level. The search only tries centers for which twice the significand of p,
the product of vy and vz, lies within one of a multiple of 257, since the
exact ratio needs it. A cluster with an even margin would not reach the
mutant, but both of these move the level under it, and the seed 2 run
catches it in the edge case.

Remaining survivors
-------------------

Default draw, mutant 16. The capacity register then takes its value at the
falling edge, half a cycle early, with the same data and reset. Only two
things read it. The capacity check reads the bank of the cluster in the
append stage, and a write to that bank is refused while any of its clusters
is in flight. The register read is an access of its own, many cycles after
the write. Neither can sample the register in that half cycle, so it shows
at no port in a simulation without delays.

Seed 3, mutant 20. The sent-request queue is 16 deep and a request is only
allocated while fewer than 16 are open, so the queue never takes a push
while full.

Seed 3, mutant 104. The answer is then captured one ``clk`` cycle after the
response instead of at it, from the same register, which only changes at the
next request. The APB side samples it at least one ``pclk`` period after the
acknowledge rises, by which time it holds the same value.

With these tests the 12 runs take 15.5 s together in the bench check, and
they reach 99.1% of the RTL's lines and 97.5% of its branches (836 of 844
and 313 of 321).

Not checked
-----------

The mutant verdicts above come from the sign-off runs. While the tests were
written, single mutants were repeated locally on a mutant bench rebuilt with
the newer testbench. With every register starting at 1 (as the mutant runs
start), the RTL's own assertion ``no_prefetch_overflow`` in ``ccu_inflight``
fails at time 0, before reset has acted, so such a start can only be
simulated without assertions.

Release 1.1
-----------

Release 1.1 puts the constant bank into bit 56 of the dispatch entry. Its
RTL, model, testbench and unit-test changes form one patch, which
``make eco-tree`` applies to a copy of the frozen tree, and sign-off judges
that copy as the level ``ccu_eco1``. The three draws were run on the frozen
tree of release 1.0 with the patch whose SHA-256 begins
``b613c7adc6718bae``.

Sign-off allows 12 runs of the testbench. The level therefore runs the new
directed run ``test=bank_swap`` in place of ``test=random +seed=1``. A first
attempt put it in place of ``test=reset_core`` instead, and seed 3 then left
control mutant 95 uncaught (the way compare of one bank's release in the
tile tags, inverted), which of all runs only ``test=reset_core`` catches.
Every mutant that the runs caught in the three draws of that attempt was
then repeated on sign-off's mutant benches, run by run, and none was caught
by ``test=random +seed=1`` alone.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors
     - run
   * - default
     - 29 of 30
     - 20 of 20
     - 16
     - ``signoff run signoff/ccu_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco1-fn``,
       334 s for the mutants
   * - seed 2
     - 30 of 30
     - 20 of 20
     - none
     - ``signoff run signoff/ccu_eco1.toml --only mutants --seed 2 -j 2 --out build/signoff/eco1-mut-seed2``,
       541 s
   * - seed 3
     - 29 of 30
     - 19 of 20
     - 20, 104
     - ``signoff run signoff/ccu_eco1.toml --only mutants --seed 3 -j 2 --out build/signoff/eco1-mut-seed3``,
       620 s

These are the figures of the last runs on the frozen RTL, and the survivors
are the same three, for the reasons given under Remaining survivors. The
default run also passed the design, bench and coverage checks. Its 12 runs
took 20.9 s together and reached 99.1% of the lines and 97.5% of the
branches (844 of 852 and 318 of 326). The points not reached are the same
as on the frozen RTL, so every line and branch of the change is reached.

None of the three draws has a mutant in the new logic. Ten mutants of it were
therefore made by hand, each edited into a copy of the patched RTL, and
simulated with the simulator on the runs ``test=bank_swap``,
``test=apb_race``, ``test=reset_both`` and ``test=frames`` and on the unit
test ``tb_ccu_append`` at 16 draw slots.

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - the main bit takes ``stage_bank`` where the spare entry moves up
     - ``test=bank_swap``, unit test
   * - the main bit takes the spare bit inverted
     - ``test=bank_swap``, ``test=apb_race``, ``test=reset_both``, unit test
   * - the main bit never takes the spare bit
     - ``test=bank_swap``, unit test
   * - the main bit takes the spare bit without a pop
     - ``test=bank_swap``, unit test
   * - the main bit takes ``stage_bank`` inverted
     - all five
   * - the spare bit is never written
     - ``test=bank_swap``, ``test=apb_race``, ``test=reset_both``, unit test
   * - the spare bit takes ``stage_bank`` inverted
     - ``test=bank_swap``, ``test=apb_race``, ``test=reset_both``, unit test
   * - the spare bit is also written by a result that is not appended
     - none
   * - the main bit is also written by a result that is not appended
     - none
   * - the main bit is written whenever the main entry is free, without a
       fire of the append stage
     - none

The spare bit reaches the port only after a survivor has written it, so the
first of the three that pass changes nothing at the ports. The other two
change bit 56 only while ``disp_valid`` is low, until the next survivor
writes the main entry, and the interface does not define the entry then.
Sign-off counts an output in every cycle, so either would be a survivor if
a draw picked it. The same holds for the fields of the main entry since
release 1.0.

New checks seen to fail
-----------------------

``make eco-selftest`` runs the patched testbench's ``test=bank_swap`` and the
patched unit test on the frozen RTL, whose bit 56 is always 0, and on the
patched RTL. Both fail on the frozen RTL at their first entry of bank 1, on
bit 56 alone, and both pass on the patched RTL:

.. code-block:: text

   append-16: pass, exit 0, log build/eco1-check/append-16.log
   append-32: pass, exit 0, log build/eco1-check/append-32.log
   append-48: pass, exit 0, log build/eco1-check/append-48.log
   bank_swap on the patched RTL: pass, exit 0, log build/eco1-check/bench_patched.log
   bank_swap on the frozen RTL: fail, exit 1, log build/eco1-check/bench_frozen.log
   BENCH FAIL at 1568.916 ns, clk cycle 1664: dispatch entry 0 is 0000000000000001, expected 0100000000000001: constant bank 0 in bit 56, expected 1
   append-16 on the frozen RTL: fail, exit 1, log build/eco1-check/append_frozen.log
   ERROR 8958: dispatch 0000030500000003, expected 0100030500000003: bank 0 in bit 56, expected 1

Release 1.4 draws
-----------------

The low-power level's RTL is release 1.1's with the power patch, so its
three draws were run again on it with the twelve runs of ``ccu_eco1``'s
bench: the default draw in the level's whole sign-off run, and seeds 2 and
3 with ``signoff run signoff/ccu_lp.toml --only mutants --seed N`` at
commit ``df17a61``.

.. code-block:: text

   default draw, whole sign-off run
   PASS  mutants      2 of 2 items passed, 488 s
         all: 29 of 30 caught (4 others proved equivalent); control: 20 of 20 caught
         survivor 16 (all): rtl/ccu_clock_gate.sv:8: u_regs.g_bank[0].g_capacity[0].u_capacity_gate.clk inverted at pin CLK of u_regs.g_bank[0].g_capacity[2].u_capacity_gate.u_cell

   seed 2
   PASS  mutants      2 of 2 items passed, 451 s
         pass all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
         pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

   seed 3
   PASS  mutants      2 of 2 items passed, 378 s
         pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
         pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
         survivor 20 (all): rtl/ccu_shift_queue.sv:28: u_tile_tags.u_sent_queue.shifted_valid[15] stuck at 0 in '~shifted_valid', in the logic of u_tile_tags.u_sent_queue.load_push (Yosys's $not, pin A, bit 15 of 16)
         survivor 104 (control): rtl/ccu_cdc_bridge.sv:116: 'waiting && reg_resp' inverted as the condition of 'if (waiting && reg_resp) begin', in the logic of u_cdc_bridge.resp_rdata

The survivors are those of the frozen RTL's draws, with the reasons given
above. Four drawn mutants fell in the power patch's logic and all were
caught: the enable of tile bank 1's gate inverted (seed 2, by
``test=random``), tile bank 1's gated clock stuck at 0 at the SRAM (default
draw), tile bank 2's inverted there (seed 2), and the clock of in-flight
SRAM 1's gate stuck at 1 (default draw). No drawn mutant fell in the data
gates of stages 17 to 32. A mutant that opens those gates for every cluster
changes no port, so the bench and the port comparison cannot see it. The
lockstep comparison on the RTL (``make lp-lockstep``) therefore also counts
the edges that each data gate passes in every ``clk`` cycle against its
enable (the stage before valid, not stalled and not cone-culled, or
``scan_en``). On a copy whose gates leave out the cone flag,
``make lp-lockstep-gate-selftest`` fails with no port mismatch:

.. code-block:: text

   <       .en      (valid[k-1] && !stall && !cone_flag[k-1]),
   >       .en      (valid[k-1] && !stall),
   lockstep: FAILED, 0 mismatches and 14368 data gate errors in 7331 clk edges and 1382 pclk edges
   lockstep: data gate of stage 17 passed 1 edges at the rising clk edge before 3949.284 ns, expected 0 (valid 1, stall 0, cone flag 1, scan_en 0)
   lockstep: data gates of stages 17 to 32: 117232 gate cycles checked, 47136 open, 14368 closed for a cone-culled cluster, 14368 errors

On the power patch's own RTL all twelve runs pass with no data gate error,
and ten of them close a gate for a culled cluster (all but ``capacity`` and
``apb_race``, whose cases have none). The check reads the datapath's
signal names, so it runs on the RTL and not on the final netlist.
