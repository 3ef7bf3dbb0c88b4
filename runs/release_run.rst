Release run of make signoff
===========================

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
-----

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
--------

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
----------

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
