Release runs of make signoff
============================

Sixth release run (top SIGNOFF OPEN on the n-well item alone)
--------------------------------------------------------------

The build folder started empty on a new machine. ``make tile-views`` ran
first, from 04:45, on ``043169b``, whose tile inputs are those of ``90b9789``
(the stage stamps show no change). ``make signoff STEP_tile-views=true`` then
ran on ``90b9789`` from 05:40 in the same folder, so the views that the tile's
flow had just written were not written a second time. A dry run of
``.ci/run`` shared the machine with the top's global and detailed route for
28 minutes. ``make handoff`` followed in the same build.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile, synthesis to views (fourteen threads)
     - 56 min (04:45 to 05:40)
   * - tile sign-off (four jobs, beside the top's flow)
     - SIGNOFF PASS, 28 checks passed; setup +17.9 ps, hold +4.77 ps,
       10.048 mW, 28,046 cells after synthesis, equal to the fifth run
   * - top, synthesis to the tree
     - 21 min (05:40 to 06:01)
   * - top, global route (fifteen threads)
     - 42 min; no overflow; setup +10.04 ps, hold +3.56 ps after the repairs
   * - top, detailed route (fifteen threads)
     - 2 h 36 min, 0 violations after 11,447, 1,378, 969, 21, 2, 2 and 0
   * - top, fill stage with the threshold-voltage ECO, final report and GDS
     - 12 min
   * - top sign-off (twelve jobs)
     - SIGNOFF OPEN, 29 checks passed, lvs open on the n-well item
       (the ``tool:`` row); setup +5.07 ps, hold +5.42 ps, 143.02 mW,
       21,590 cells after synthesis
   * - own checks, beside the top's sign-off
     - all eight pass
   * - ``make handoff``
     - pass, 15 min; the top's views read back within 2 ps on 5,160 arcs at
       SS, FF and TT

``make signoff`` ends with 13 of 14 steps passing, the fourteenth being the
top's OPEN sign-off. With every item but that one passing, clocks (slew and
port skew) and electrical among them, this is the same state as release 1.0.

.. code-block:: text

   check-flat          pass   func SS setup 7.5 ps, hold 20.6 ps; func FF setup 201.2 ps, hold 2.9 ps
   check-clocks        pass   clock report: hash_tile, giewont_mtb
   check-top-floorplan pass   38928 routed signal nets on M1 to M7; 516 stream pins in order
   check-scan          pass   92 chains of 367 to 393 flops
   check-wells         pass   2632 n-wells in giewont_mtb, each with a tap

The tree's port clock step found no port register outside its 30 ps band. On
the global routes the step found 74 of 563 outside 25 ps and moved 27. Two of
the moves were the new gate move, which took two read gates of
``u_digest0_low`` one buffer up the tree, one of them off an alignment buffer
that the tree step had put there. The clock slew step then found no register
clock pin over 80 ps at SS.

.. code-block:: text

   port clock: u_digest0_low.read_data\[1\]$_DFF_P_ (+45.8 and +32.6 ps), gate u_digest0_low.u_read_gate.u_icg_1 from clock_align_0_3014710 to clknet_leaf_45_clock_spine
   port clock: u_digest0_low.read_data\[3\]$_DFF_P_ (+42.2 and +31.3 ps), gate u_digest0_low.u_read_gate.u_icg from delaynet_39_core_clk to clknet_leaf_45_clock_spine
   port clock: pass 0, 74 of 563 port registers outside 25 ps, 27 moved
   clock slew: 0 register clock pins over 80 ps at SS on the global routes, 0 buffers, 0 left

On the routed top the threshold-voltage ECO, now aiming hold at 5 ps, read
port skew of 41.44 ps at SS before its swaps and 32.36 ps after (61.26 ps on
the capped top of the fifth run's build):

.. code-block:: text

   extracted, before the ECO: setup 2.95 ps (0 endpoints), hold 3.16 ps (0 endpoints), 0 pins over the slew limit, 0 clock pins over 67 ps at SS
   hold: 1 clock buffers swapped to RVT
   port skew before: 41.44 ps at SS over 555 port registers
   port skew after: 32.36 ps at SS
   extracted, after the ECO: setup 7.50 ps (0 endpoints), hold 5.61 ps (0 endpoints), 0 pins over the slew limit, 0 clock pins over 67 ps at SS

The alignment after the tree found no clock gate more than 20 ps behind its
target on the placement estimate, so its new gate move did nothing in this
run, and the port clock step's return of a late register from a buffer of its
own found no such register. Neither has run on a design that needs it.

.. image:: ../doc/images/giewont_mtb_run6_routed.png

The routed top of this run, drawn by ``make top-image`` in the run.

Fifth release run (top routed, sign-off fails on clocks and slew)
-----------------------------------------------------------------

``make signoff`` ran on ``4f49db5`` (the scheduler's mend and the global route
mend of ``afa2b31``) in the fourth release run's clone, with that run's build
folder kept, from 19:55. The stage stamps found every stage up to the top's
global route unchanged, so the tile's flow and the top's synthesis to global
route were not run again. The tile's views were written again and the tile's
sign-off ran in full. Detailed routing of the top started from the global route
of the fourth run's record, made by ``afa2b31``'s hook on the same inputs. No
run of this flow has been made from an empty build folder.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile sign-off (four jobs, beside the top's router)
     - SIGNOFF PASS, 28 checks passed, 64 min; setup +17.9 ps, hold +4.77 ps,
       10.048 mW, 25,916 cells counted (at most 42,000)
   * - top, detailed route (fifteen threads)
     - 2 h 15 min, 0 violations after 12,004, 1,253, 674, 7, 3 and 3 in its
       passes
   * - top, fill stage with the threshold-voltage ECO
     - 8 min
   * - top, final report and GDS
     - 8 min
   * - top sign-off (twelve jobs)
     - SIGNOFF FAIL, 27 checks passed, clocks and electrical failed, lvs open
       (42 min)
   * - own checks, beside the top's sign-off
     - 24 min; five of seven pass, flat timing and the clock report fail

The top's sign-off passed DRC, routing, slack (setup +5.79 ps, hold +0.60 ps),
power (143.61 mW), ir, bench, gatesim, mutants, size (20,042 of at most 21,000)
and the rest, and failed these items:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.060566 ns (at most 0.0444), u_digest0_low.read_data[1]$_DFF_P_/CLK at 0.756, mean 0.6955; 4 of 556 port registers over
   fail slew/func/TT: 92.513 ps (at most 60), u_job_scheduler.taking_tag[13]$_DFF_P_/CLK; 85 of 7357 pins over
   fail port_skew/func/TT/core_clk: 0.052131 ns (at most 0.0444), ...; 3 of 556 port registers over
   fail port_skew/func/FF/core_clk: 0.047692 ns (at most 0.0444), ...; 2 of 556 port registers over
   fail slew/func/SS: 1 pins over; worst u_tile_1/load_data[176] 0.3529 ns (at most 0.32)

The n-well item of lvs counts 1,040 wells inside the tiles, as before, and
stays open as the ``tool:`` row. Own checks:

.. code-block:: text

   check-floorplan   pass   51.70% (4097.7 um2 of cells in 7926.3 um2 of core)
   check-scan        pass   92 chains of 367 to 393 flops
   check-four-state  pass
   check-vt          pass   SLVT 0.00% at the top
   check-flat        fail   hold -2.8 ps at FF in both modes, u_digest_collector.digest_write_data[59] to u_digest0_low.u_macro wd_in[59]; setup +6.2 ps at SS
   check-clocks      fail   u_leaf_low.u_macro is off the register tree, its buffer hangs beside no register leaf
   check-wells       pass   2,632 n-wells, each with a tap

.. image:: ../doc/images/giewont_mtb_run5_routed.png

The routed top of this run, drawn by ``make top-image`` in the run.

The top floorplan check (``scripts/check_top_floorplan.tcl``) was added after
the run had started. Run alone on the routed top (``make check-top-floorplan``),
it passes: die 496.260 x 248.130 um, u_tile_0 to u_tile_3 in R0 and u_tile_4 to
u_tile_7 in MX, channels 9.990 to 10.026 um, 516 stream pins in order, and
39,443 routed signal nets on M1 to M7.

Cause
~~~~~

The clock slew, the SRAM clock item and most of the port skew come from the
port clock step on the global routes (``flow/scripts/top_port_clock.tcl``). On
this netlist it found 298 of 564 port registers outside its 25 ps band and
moved 203 of them. Each went to the nearby leaf whose sinks sat nearest the
mean, with no account of the load it added, so 88 went to
``clknet_leaf_33_clock_spine_regs``, a leaf of 12 sinks after the tree, 28 to
leaf 39 and 22 to leaf 55. The four leaves under ``clknet_5_11_0_clock_spine_regs``
(7, 16, 14 and 4 registers after the tree) were left with none, and the buffer
of ``u_leaf_low``'s SRAM hangs on that net. The slew step that follows found
137 clock pins over 80 ps at SS and put the 99 on leaf 33 behind one buffer,
which left all 99 over:

.. code-block:: text

   port clock: pass 0, 298 of 564 port registers outside 25 ps, 203 moved
   clock slew: 99 sinks of clknet_leaf_33_clock_spine_regs over 80 ps behind a buffer at (151.4, 166.8)
   clock slew: 137 register clock pins over 80 ps at SS on the global routes, 3 buffers, 99 left

The two late read registers of ``u_digest0_low`` were not moved. They were
already +82.5 ps and +76.6 ps from the mean at SS on the global routes, on the
SRAM read gate's branch below ``clkbuf_leaf_46_clock_spine``, and no leaf
within 25 um under the same gates could take them. The threshold-voltage ECO
swapped two buffers of that branch to LVT, which brought them to +60.6 ps and
+55.3 ps.

``TOP_PORT_CLOCK_LEAF_SINKS`` (20) now caps the sinks that a leaf may reach by
the step's moves (``31a200f``). Nothing here mends the read gate branch or the
flat hold miss into the SRAM, and this top was not handed off.

The leaf cap, routed
~~~~~~~~~~~~~~~~~~~~

``make top-route`` ran on ``31a200f`` in a clone with a copy of this run's
build. The stamps redid the top from the tree on, and the tree's database came
out identical to this run's (same SHA-1). Global route, detailed route (1 h
52 min, 0 violations after 11,698, 1,236, 676, 17, 1 and 1) and the fill stage
with the threshold-voltage ECO ran. Sign-off, the own checks and the final stage
did not run on it, for lack of time.

.. code-block:: text

   port clock: pass 0, 298 of 564 port registers outside 25 ps, 98 moved
   clock slew: 14 register clock pins over 80 ps at SS on the global routes, 1 buffers, 0 left
   eco vt: extracted, before the ECO: setup 0.54 ps (0 endpoints), hold -1.34 ps (1 endpoints), 0 pins over the slew limit, 0 clock pins over 67 ps at SS
   eco vt: port skew before: 68.45 ps at SS over 556 port registers
   eco vt: port skew after: 61.26 ps at SS
   eco vt: extracted, after the ECO: setup 7.92 ps (0 endpoints), hold 1.18 ps (0 endpoints), 0 pins over the slew limit, 0 clock pins over 67 ps at SS

With the cap, no clock pin is over 67 ps at SS and no pin is over the slew limit
on the ECO's extraction, against 99 and 1 in this run. Port skew still fails:
seven port registers are outside 40 ps, ``u_digest0_low.read_data[1]`` at
+61.26 ps and ``u_east_stage/digest_data_out[110]`` at +49.58 ps the worst.

Fourth release run (stopped at the top's global route)
-------------------------------------------------------

``make signoff`` ran in a clean clone of ``1ca6e21``, the first commit with the
scheduler's mend (no rescan at the launch edge) and the planned cell counts of
28,000 and 14,000, with an empty build folder and an empty HOME, from 08:51.
The tile's RTL is unchanged from ``8cba3a5``.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile, synthesis to views
     - 66 min (08:51 to 09:57)
   * - tile sign-off
     - SIGNOFF PASS, 28 checks passed, 50 min; size passes on the new planned
       count (28,046 cells); setup +17.9 ps, hold +4.77 ps, 10.048 mW, equal
       to the third release run
   * - top, synthesis to the tree
     - 20 min (09:57 to 10:17)
   * - top, global route
     - stopped after 35 min 40 s on EST-0104
   * - top detailed route, fill, sign-off, own checks
     - not run

The new netlist left two chains (``scan_out[84]`` and ``scan_out[90]``) with
a last flop that drives both its port and logic, so the global route hook gave
those ports a buffer of their own, made by direct database edits. No earlier
release run had needed one. The setup repair that follows stopped:

.. code-block:: text

   port buffer: scan_out[84]
   port buffer: scan_out[90]
   repair_timing -setup_margin 10 -hold_margin 30 -repair_tns 100 -setup -skip_buffer_removal -verbose
   [INFO RSZ-0094] Found 22 endpoints with setup violations.
   [ERROR EST-0104] inconsistent parasitics state

Edits made outside a repair leave their nets marked stale for the
estimator, and only a placement estimate clears the mark, as the hook
already does after the port clock step. ``afa2b31`` adds a placement
estimate after the port buffers' route and after the hold patch. The global
route stage then ran again on the same build from the tree's database, at
fifteen threads, with the same port buffers, and ended in 42 min:

.. code-block:: text

   [INFO RSZ-0094] Found 22 endpoints with setup violations.
   [INFO RSZ-0046] Found 103 endpoints with hold violations.
   overflowing cells: 0
   worst slack max -30.32
   worst slack min 2.58
   tns max -40.04

Those are global-route estimates, ahead of detailed route. Detailed route
was stopped as it began, since it could not end in the time left, so the
mended top has no routed database yet.

The top's synthesized netlist passes the size check on the new planned count,
run alone on this build (``signoff run signoff/giewont_mtb.toml --only size``):

.. code-block:: text

   PASS  size         2 of 2 items passed, 16 s
           cells: 20042 cells (at most 21000), buffers and ties aside; 14000 planned

The tile's sign-off in this run gives 25,916 cells (at most 42,000; 28,000
planned).

Before it stopped, the stage read -92.4 ps of setup slack on the global routes
and repaired 246 setup endpoints and 962 hold endpoints (896 s), as in earlier
builds.

Nothing of the top was signed off in this run. Release 1.0 (``8cba3a5``,
third release run below) is still the last signed-off build, and it holds the
scheduler fault that ``1ca6e21`` mends.

Third release run
-----------------

``make signoff`` ran in a clean clone of ``8cba3a5`` with an empty build folder
and an empty HOME, from start to end without a stop. It took 5 h 33 min (03:25
to 08:58). Beside the top's router, ``signoff run signoff/hash_tile.toml
--release`` ran at four jobs once the tile's sign-off had ended. ``make
handoff`` then ran on the same build (17 min, ``runs/handoff.rst``), and
``signoff run signoff/giewont_mtb.toml --release`` ran on the same build later,
with nothing else on the machine (Release bars, below).

This run is the one that the README, the integration notes and
``runs/signoff.csv`` take their figures from.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - tile, synthesis to views (fourteen threads)
     - 69 min, detailed route 26 min of it; views 2 min
   * - tile sign-off, beside the top's flow (four jobs)
     - 52 min
   * - top, synthesis to the tree
     - 17 min
   * - top, global route with its repairs (fifteen threads)
     - 36 min
   * - top, detailed route (fifteen threads)
     - 2 h 29 min, 0 violations after 11,591, 1,468, 849, 22, 3 and 3 in
       its passes
   * - top, fill stage with the threshold-voltage ECO, final report and GDS
     - 10 min
   * - top sign-off (twelve jobs; DRC ends last, at 52 min)
     - 52 min
   * - own checks, beside the top's sign-off
     - 30 min

The times are read from the make log and from the dates of the flow's logs and
the checks' status files in the build folder.

The threshold-voltage ECO read setup +2.98 ps and hold +9.89 ps on its own
extraction, no pin over the slew limit, no clock pin over 67 ps at SS and a
port-register spread of 39.95 ps over 558 port registers. It swapped three
buffers to LVT for setup and read +7.24 ps after them.

Sign-off
~~~~~~~~

The tile: SIGNOFF PASS, 28 checks passed, with the figures of
``runs/signoff.csv`` (setup +17.9 ps, hold +4.77 ps, 10.05 mW, drop 0.28% on
VDD and 0.24% on VSS). ``--release`` on the same tile: SIGNOFF PASS, 28 checks
passed.

The top: SIGNOFF OPEN, 29 checks passed. The only open item is the n-well item
of lvs, the ``tool:`` row in ``signoff/pending``, which counts 1,040 wells
inside the tiles, as in every run before.

.. code-block:: text

   PASS  clocks       port_skew/func/SS 0.039954 ns (at most 0.0444); TT 0.033603; FF 0.030488
                      slew/func/TT 55.674 ps (at most 60), 0 of 7357 pins over
   PASS  electrical   slew/func/SS 0 pins over; worst u_tile_0/load_data[122] 0.2581 ns (at most 0.32)
   PASS  slack        setup/func/SS 0.004832 ns, in_data[208] to u_stream_ingest.beat[208]
                      hold/func/FF 0.009893 ns, u_digest0_high.read_data[93] to u_sequencer.load_data[215]
   PASS  ir           VDD 1.2659 %, VSS 1.285 % (at most 1.5)
   PASS  drc          3 of 3 items; the deck ran on 250 of the die's 1,250 windows
   PASS  record       16 of 16 items
   OPEN  lvs          fail wells: 1040 n-wells reach no tap [open: tool: ...]
   figures: synth_cells=21485 cell_area_um2=6169.8 wire_length_um=7.615e+05 power_mw=143.84
            setup_slack_ns=0.004832 hold_slack_ns=0.009893
   SIGNOFF OPEN giewont_mtb (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults

``runs/signoff.csv`` now holds the top's figures from this run; the tile's
figures were already equal to it.

.. list-table::
   :header-rows: 1

   * - figure
     - first release run
     - second release run
     - third release run
   * - setup at SS
     - +9.4 ps
     - +6.98 ps
     - +4.83 ps
   * - hold at FF
     - +6.6 ps
     - +10.42 ps
     - +9.89 ps
   * - pins over the slew limit at SS
     - 2 (326.0 and 321.6 ps)
     - 0 (258.1 ps at worst)
     - 0 (258.1 ps at worst)
   * - port registers outside the 44.4 ps band
     - 1 (46.96 ps)
     - 0 (39.97 ps at worst, SS)
     - 0 (39.95 ps at worst, SS)
   * - clock-pin slew at TT
     - passed
     - 56.0 ps at worst (limit 60 ps)
     - 55.7 ps at worst
   * - drop, VDD and VSS
     - 1.26%, 1.28%
     - 1.266%, 1.285%
     - 1.266%, 1.285%
   * - power (workload, TT)
     - 143.7 mW
     - 143.8 mW
     - 143.8 mW
   * - cell area (sign-off's figure)
     - 5,995 um2
     - 6,169.8 um2
     - 6,169.8 um2
   * - flat timing, func setup at SS
     - -20.6 ps
     - -0.0 ps (a miss under 0.05 ps)
     - +7.2 ps
   * - flat timing, func hold at FF
     - +2.9 ps
     - +2.9 ps
     - +2.9 ps
   * - own checks passed
     - 6 of 7
     - 5 of 7
     - 7 of 7
   * - top detailed route
     - 3 h 21 min at twelve threads
     - 2 h 29 min
     - 2 h 29 min
   * - whole run
     - about nine hours, with a stop
     - 5 h 33 min, no stop
     - 5 h 33 min, no stop

Own checks
~~~~~~~~~~

.. code-block:: text

   check-floorplan        pass   51.70% (4097.7 um2 of cells in 7926.3 um2 of core)
   check-scan             pass   tile 9 chains of 392 to 393 flops, top 92 chains of 367 to 393
   check-four-state       pass   no unknown control output in 11384 cycles
   check-vt               pass   SLVT 0.41% of the tile's cells, 0.00% of the top's
   check-flat             pass   func SS setup +7.2 ps (into a tile +12.3 ps, out of a tile
                                 +48.7 ps), FF hold +2.9 ps; shift passes
   check-clocks           pass   tile 311.8 ps (SS), 75.4 ps skew; top 723.3 ps (SS), 80.4 ps
                                 skew, 425.4 ps (FF), 62.1 ps skew; each SRAM behind its own
                                 buffer beside a register leaf
   check-wells            pass   2632 n-wells in giewont_mtb, each with a tap
   12 passed, 1 did not pass

The one step that did not pass is the top's sign-off, OPEN on the ``tool:``
row. check-flat now counts the port budgets from the register nearest the
mean over the top's own registers, as sign-off does (``runs/flat_timing.rst``),
and passes. check-clocks ran with its rule for an SRAM behind a buffer of its
own for the first time in a run of ``make signoff``, and passes.

Release bars
~~~~~~~~~~~~

``signoff run --release`` ran at both levels on this build, each with its own
``--out`` under ``build/signoff-release``.

* The tile: SIGNOFF PASS, 28 checks passed (65 min at four jobs, beside the
  top's router; DRC on 36 of the tile's 96 windows).
* The top: SIGNOFF FAIL, 29 checks passed and one failed, the n-well item of
  lvs (48 min at twelve jobs, after ``make handoff``, with nothing else on the
  machine). The release bars allow no open item, so the ``tool:`` row that
  holds the n-well item open at sign-off fails there. Every other check passes
  with the same figures as the run's sign-off.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 1102 s
           fail wells: 1040 n-wells reach no tap (fill every row): 436.401,184.57 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2891 s
           note: the deck ran on 250 of the die's 1250 windows; --seed draws others
   SIGNOFF FAIL giewont_mtb (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

So the top is not signed off by the sign-off command at either bar. The one
item that holds it is the command's count of the wells inside the tiles, and
the project's own check of the merged layout (``make check-wells``) stands in
for it: 2,632 n-wells, each with a tap.

Second release run
------------------

``make signoff`` ran in a clean clone of ``2522628`` with an empty build folder
and an empty HOME, from start to end without a stop, with nothing else on the
machine but a run of ``signoff run signoff/hash_tile.toml --release`` at four
jobs beside the top's flow. It took 5 h 33 min (20:34 to 02:07), and then
``make handoff`` ran on the same build.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - tile, synthesis to views (fourteen threads)
     - 57 min, detailed route 23 min of it; views 2 min
   * - tile sign-off, beside the top's flow (four jobs)
     - 56 min
   * - top, synthesis to the tree
     - 20 min
   * - top, global route with its repairs (fifteen threads)
     - 40 min
   * - top, detailed route (fifteen threads)
     - 2 h 29 min, 0 violations after 11,781 in the first pass
   * - top, fill stage with the threshold-voltage ECO, final report and GDS
     - 13 min
   * - top sign-off (twelve jobs; DRC 53 min of it)
     - 53 min
   * - own checks, beside the top's sign-off
     - 30 min

The tile came out byte for byte the tile of the restarted run (rel8), views
included, and its sign-off figures equal ``runs/signoff.csv``.

The threshold-voltage ECO read setup +3.43 ps and hold +10.42 ps on its own
extraction, no pin over the slew limit, no clock pin over 67 ps at SS and a
port-register spread of 39.97 ps, and swapped two cells for setup (+6.95 ps).

Sign-off
~~~~~~~~

The tile: SIGNOFF PASS, 28 checks passed. ``--release`` on the same tile gave
SIGNOFF PASS as well.

The top: SIGNOFF OPEN, 29 checks passed. The only open item is the n-well item
of lvs, the ``tool:`` row in ``signoff/pending`` (1,040 wells inside the
tiles, as in every run before).

.. code-block:: text

   PASS  clocks       port_skew/func/SS 0.039974 ns (at most 0.0444); TT 0.033628; FF 0.030444
                      slew/func/TT 56.022 ps (at most 60), 0 of 7357 pins over
   PASS  electrical   slew/func/SS 0 pins over; worst u_tile_0/load_data[122] 0.2581 ns (at most 0.32)
   PASS  slack        setup/func/SS 0.00698 ns, in_data[208] to u_stream_ingest.beat[208]
                      hold/func/FF 0.010419 ns
   PASS  ir           VDD 1.2659 %, VSS 1.285 % (at most 1.5)
   PASS  drc          250 of the die's 1,250 windows
   PASS  record       16 of 16 items within 2% of runs/signoff.csv
   OPEN  lvs          fail wells: 1040 n-wells reach no tap [open: tool: ...]
   figures: synth_cells=21485 cell_area_um2=6169.8 wire_length_um=7.6156e+05 power_mw=143.84
            setup_slack_ns=0.00698 hold_slack_ns=0.010419
   SIGNOFF OPEN giewont_mtb (not signed off): 29 passed; open: lvs

.. list-table::
   :header-rows: 1

   * - figure
     - first release run
     - second release run
   * - setup at SS
     - +9.4 ps
     - +6.98 ps
   * - hold at FF
     - +6.6 ps
     - +10.42 ps
   * - pins over the slew limit at SS
     - 2 (326.0 and 321.6 ps)
     - 0 (258.1 ps at worst)
   * - port registers outside the 44.4 ps band
     - 1 (46.96 ps)
     - 0 (39.97 ps at worst, SS)
   * - clock-pin slew at TT
     - passed
     - 56.0 ps at worst (limit 60 ps)
   * - drop, VDD and VSS
     - 1.26%, 1.28%
     - 1.266%, 1.285%
   * - power (workload, TT)
     - 143.7 mW
     - 143.8 mW
   * - cell area (sign-off's figure)
     - 5,995 um2
     - 6,169.8 um2
   * - flat timing, func setup at SS
     - -20.6 ps
     - -0.0 ps (a miss under 0.05 ps)
   * - flat timing, func hold at FF
     - +2.9 ps
     - +2.9 ps
   * - own checks passed
     - 6 of 7
     - 5 of 7
   * - whole run
     - about nine hours, with a stop
     - 5 h 33 min, no stop

Own checks
~~~~~~~~~~

.. code-block:: text

   check-floorplan        pass
   check-scan             pass
   check-four-state       pass
   check-vt               pass
   check-flat             fail   func SS setup -0.0 ps on in_data[208] into u_stream_ingest.beat[208];
                                 FF hold +2.9 ps; worst into a tile +15.35 ps; shift passes
   check-clocks           fail   all seven SRAMs "off the register tree"
   check-wells            pass
   10 passed, 3 did not pass

check-flat misses on an input-port path by less than 0.05 ps. The top's
sign-off passes the same path at +6.98 ps. Flat timing takes the register
nearest the mean clock arrival as the port budgets' reference over the top's
and the tiles' registers together, the tiles' mean being 4.3 ps later at SS,
so its budgets start later than sign-off's. The item is in
``signoff/pending``.

check-clocks failed because its rule, that the net at an SRAM's clock pin
also clocks standard cells, no longer fits the tree: since ``0a0c72f`` each
SRAM has a buffer of its own, hung from the net above the nearest leaf
buffer. The SRAMs' arrivals are 25.0 ps before to 15.3 ps after the
registers' mean at SS. The rule now also accepts a buffer of the SRAM's own
whose input net drives a leaf buffer, and the check passes on this build.
Moving ``u_leaf_low``'s buffer to the ``clk`` net fails it. No run of
``make signoff`` has yet shown the new rule.

Not run
~~~~~~~

``signoff run --release`` on the top, which takes about as long as its
sign-off, did not fit in this session.

First release run
-----------------

``make signoff`` ran in a clean clone with an empty build folder, from
``3c4e44a``. While the tile was building, the clone was brought forward to
``f740410``. Between those commits the build changes only in the tile views'
copy step, which now keeps a view's date unless its content changes, in the
threshold-voltage ECO's port-skew step and its ``TOP_ECO_PORT_BAND`` setting,
and in the slew guards of that ECO. The run was stopped once, at the start of
the top's detailed route, and started again in the same clone. The flows then
redid only the tile's views, which came out the same and kept their dates, and
its sign-off, and went on with the top's router. The tile was built at four
threads (``TILE_THREADS``) and the top at the committed thread counts.

Times
~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - tile, synthesis to views
     - 1 h 50 min at four threads
   * - tile sign-off (run again after the restart, beside the top's router)
     - 79 min
   * - top, synthesis to global route
     - 78 min, global route 47 min of it
   * - top, detailed route at twelve threads
     - 3 h 21 min, 0 violations after 9,042, 1,479 and 1,085 in the first three passes
   * - top, fill stage with the threshold-voltage ECO, final report and GDS
     - 14 min
   * - top sign-off at twelve jobs (DRC 61 min of it)
     - 61 min, beside a CI run
   * - own checks
     - 48 min

The fourth routing pass (``runs/top_route4.rst``) was built from the same
synthesis netlist at four threads up to global route, so its placement and
routes differ from this run's. Its sign-off figures come out close to these.

Sign-off
~~~~~~~~

The tile: SIGNOFF PASS, 27 checks passed, as on the earlier release run
(setup +17.9 ps, hold +4.8 ps, 10.05 mW, 0.28% drop).

The top: SIGNOFF OPEN, 27 checks passed, among them slack, DRC (on 250 of the
die's 1,250 windows), routing, ir, mutants, levels and record. The three open
checks stand in ``signoff/pending``:

.. code-block:: text

   fail slew/func/SS 2 pins over; worst _30346_/B 0.326 ns (at most 0.32), _25151_/C2 0.3216 ns (at most 0.32)
   fail port_skew/func/SS/core_clk 0.046958 ns (at most 0.0444), u_digest_collector.status_sent$_SDFF_PN0_/CLK at 0.7744, mean 0.7274; 1 of 558 port registers over
   fail wells 1040 n-wells reach no tap (fill every row): ...
   figures: ... cell_area_um2=5995 wire_length_um=7.534e+05 power_mw=143.74 period_ns=0.888
            setup_slack_ns=0.009374 hold_slack_ns=0.006628 ...
   SIGNOFF OPEN giewont_mtb (not signed off): 27 passed; open: lvs, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass
     - release run
   * - setup at SS
     - +9.3 ps (+9.9 ps after the port-skew step)
     - +9.4 ps
   * - hold at FF
     - +5.7 ps (+5.4 ps)
     - +6.6 ps
   * - pins over the slew limit at SS
     - 1 (328.2 ps)
     - 2 (326.0 and 321.6 ps)
   * - port registers outside the band
     - 22 (1 after the port-skew step)
     - 1 (46.96 ps)
   * - drop, VDD and VSS
     - 1.26%, 1.28%
     - 1.28% at worst
   * - power (workload, TT)
     - 143.7 mW
     - 143.7 mW

The ECO's own extraction read setup at -9.36 ps on 3 endpoints and 7 pins over
the slew limit before its swaps, and +6.12 ps and 2 pins after them (11 swaps:
4 for setup, 3 for slew, 4 for port skew).

Own checks
~~~~~~~~~~

``make check-own`` ran at the end of the same command. The run's summary:

.. code-block:: text

   check-floorplan        pass   51.70% (4097.7 um2 of cells in 7926.3 um2 of core)
   check-scan             pass   tile 9 chains of 392 to 393 flops, top 92 chains of 367 to 393
   check-four-state       pass   no unknown control output in 11384 cycles
   check-vt               pass   SLVT 0.41% of the tile's cells, 0.00% of the top's
   check-flat             open   func SS setup -20.6 ps, u_west_stage/load_data_out[199] into
                                 u_tile_0 bank_load_data[199]; FF hold +2.9 ps; shift passes
   check-clocks           pass   tile 311.8 ps (SS), 75.4 ps skew; top 727.4 ps (SS), 87.2 ps
                                 skew, 431.9 ps (FF), 60.5 ps skew
   check-wells            pass   2632 n-wells in giewont_mtb, each with a tap
   11 passed, 2 did not pass

The two that did not pass are the top's sign-off (OPEN) and check-flat, both in
``signoff/pending``. The flat setup miss runs through five buffers inside the
tile behind a top net driven at 172.6 ps of slew, the case that the mended
views now model.

Not checked in this run: the routing ECO (off by default) and the tile views
with slew tables, which came later (``runs/top_eco.rst``,
``runs/tile_views.rst``).
