Top: third routing pass and an ECO on the routed top
====================================================

This pass takes on the top's misses that the release run of ``make signoff``
left (``runs/top_route2.rst``): hold at FF, the clock slew at register pins,
the output registers' port skew, the VSS drop at the north edge and the slew
of a few data nets. It first reads the release run's routed top, then routes
in detail the trial of ``runs/top_route2.rst`` (gate runs that end at the
SRAMs' edges in the spine, and a bump lattice centred on the die) and puts a
new ECO step on it. It also completes the release run's own checks.

Release run: the checks that the stop cut off
---------------------------------------------

On the release run's database (clean build of ``71ec257``):

* ``signoff run signoff/giewont_mtb.toml --only mutants,levels,goals,faults``
  (three jobs): mutants pass (2 of 2 items, 1,802 s; survivors in the
  write enable of ``u_leaf_high``, the scheduler's ``head_select``, a
  register-file write hit and the scheduler's ``last_second``), levels pass;
  goals report no figure, since the bench's figures come only from a run
  with the bench in it; faults is N/A (no ``[[fault]]`` entry). Its drc was
  started at four jobs beside the detailed route below and stopped after 8
  of the 250 windows in 25 minutes: the top's DRC on that database stays
  unknown.
* ``make check-own`` (two cores): floorplan (51.70%), scan shift (9 chains
  of 392 or 393 flops in the tile, 92 chains of 367 to 393 at the top), the
  four-state reset simulation (11,384 cycles, no unknown control output),
  the SLVT share (0.41% and 0%), the clock report and the n-well taps (130
  and 2,632 wells, each with a tap) pass. Flat timing misses:

  .. list-table::
     :header-rows: 1

     * - mode, corner
       - setup
       - hold
     * - func SS
       - -2.1 ps (total -3.9 ps)
       - +7.7 ps
     * - func FF
       - +192.1 ps
       - -20.4 ps (total -188.5 ps)
     * - shift SS
       - +5,416.3 ps
       - +7.7 ps
     * - shift FF
       - +5,619.4 ps
       - -20.4 ps (total -188.5 ps)

  The worst hold path runs from ``u_tile_2/u_add/sum[6]`` to
  ``u_east_stage/digest_data_out[6]``. Against the tile's fast view the same
  endpoint has +21.0 ps (the view's clock-to-output arc is 264.7 ps), so flat
  and view timing part by 41 ps there. On ``scan_in[59]`` into ``u_tile_6``
  flat hold is -15.0 ps and the view gives +134.6 ps. The cause is not traced;
  an arc of the view carries one delay for every path between two pins, which
  would hide a short internal path, but that has not been shown.
* The clock report: top insertion delay 705.9 ps at SS (644.3 to 781.1 ps,
  skew 136.8 ps) and 420.3 ps at FF (skew 100.8 ps); tile 311.8 ps at SS
  (skew 75.4 ps) and 176.9 ps at FF (skew 45.6 ps).

Causes read on the release run's routed top
-------------------------------------------

The hold misses at FF (-13.1 ps on 36 endpoints) were not in the estimate at
global route (+7.4 ps). The flow's own final report gives the same -13.13 ps
as sign-off, so the flow's extraction sees what sign-off sees. On the worst
path the capture register's leaf buffer ``clkbuf_leaf_130_clock_spine_regs``
comes 91.5 ps after the level above it at FF, of which 31.5 ps is the
buffer: its input slew is 176 ps. The net above it,
``clknet_5_24__leaf_clock_spine_regs``, runs 136 um (71 um on M4, 61 um on
M5) from a level-5 buffer at x 290 um to ten leaf buffers at x 335 to
358 um. The mean clock arrival at FF moved from 464.4 ps at global route to
420.3 ps after extraction, while such nets came out slower.

The register clock pins over 60 ps of slew at TT sit on leaf nets of 9 to
17 sinks that span up to 56 um, such as the read-data registers of
``u_digest1_high``, where a BUFx12 at (417.5, 79.4) um drives 151 um of wire
to flops at x 453 um (116.5 ps at TT).

ECO step
--------

``flow/scripts/top_eco.tcl`` runs as the hook before the flow's fill step,
on the routed database (``PRE_FILLCELL_TCL``):

#. it extracts the routed top as the final report does, reads the result at
   both corners and reads the constraints again, since the port budgets
   follow the extracted clock arrival;
#. each register clock pin over ``TOP_ECO_CLOCK_SLEW`` (50 ps) at the fast
   corner moves, with the other pins over the mark on its net, to a new
   BUFx12 at their centroid;
#. ``repair_design``, then ``repair_timing`` for setup and for hold with a
   margin of ``TOP_ECO_HOLD_MARGIN`` (5 ps) and the HB delay cells freed,
   then the delay-cell patch for hold on shared nets;
#. the new and resized cells are legalized with every other cell locked,
   fill goes back in, the nets on changed cells lose their wires, and the
   incremental global route and the detailed router route them again;
#. it extracts again and writes the result to ``5_3_eco.rpt``; it stops the
   flow (FLW 952) where the router leaves a violation.

A development run on the release run's routed top (three threads, the
constraints then read before the extraction) found hold at -17.9 ps on 44
endpoints and 88 clock pins over 50 ps, and placed 10 clock buffers, 10
slew buffers and 140 hold buffers, after which hold read +5.0 ps before
routing. Its detailed route was stopped unfinished, to free the cores.

Reading the constraints before the extraction put the stream inputs' budget
31 ps late: on the new build below it showed setup at -36.6 ps on 84
endpoints where the budgets from the extracted arrival give -5.6 ps on two.
The step now reads them after each extraction.

New top: the trial's global route, routed in detail, with the ECO
-----------------------------------------------------------------

The trial's global route of ``runs/top_route2.rst`` (a working build of
``27893ec``, whose flow files are those of this commit but for the ECO step
and the sign-off jobs) was routed in detail at twelve threads: 2 h 52 min
beside other runs, 24.5 GB; the violation count went 6,184, 814, 442, 12, 3,
3 and 0. The ECO step then ran on it at twelve threads. Before its edits it
read setup at -5.6 ps on two endpoints, hold at -13.3 ps on 23 and 43 clock
pins over 50 ps at the fast corner; it placed 8 clock buffers, 9 slew
buffers, 115 hold buffers and swapped 2 cells' Vt (hold +5.0 ps and setup
+11.9 ps before routing), and routed 264 nets again. Its detailed route
reported 235,618 violations at 20% and 543,082 at 30% of its first
iteration (11 min 45 s) and was stopped. The cause is not traced; the step
is off by default (``TOP_ECO=1`` runs it), and the top below has no ECO.

The flow's final report on the routed top: setup -8.33 ps and hold -13.33 ps;
mean clock arrival 733.9 ps at SS and 437.8 ps at FF (819.1 ps and 482.0 ps
at global route); IR drop 19.3 mV on VDD and 16.1 mV on VSS by the flow's
own analysis.

``signoff run signoff/giewont_mtb.toml`` at twelve jobs on this top (clone of
``77da13c``):

.. list-table::
   :header-rows: 1

   * - check
     - release run (``runs/top_route2.rst``)
     - this top
   * - slack, setup SS
     - -1.9 ps, 2 endpoints
     - -5.8 ps on ``in_data[8]`` into ``beat[8]``, 2 endpoints
   * - slack, hold FF
     - -13.1 ps, 36 endpoints (-111.5 ps)
     - -13.3 ps, 24 endpoints (-86.1 ps), worst into the scan input of
       ``u_west_stage/digest_data_out[92]``
   * - slack, hold SS and TT
     - pass
     - SS -4.4 ps on one endpoint; TT -1.7 ps on three
   * - electrical
     - 4 pins over 320 ps at SS, worst 333.8 ps
     - 2 pins, 324.3 ps and 320.1 ps
   * - clocks, port skew
     - SS 61.6 ps (31 of 558 over), TT 49.7 ps (16 over)
     - SS 58.9 ps (4 of 557 over), TT passes
   * - clocks, clock slew at TT
     - 116.5 ps on 14 pins
     - passes
   * - ir
     - VDD passes, VSS 2.75%
     - VDD 1.62%, VSS 1.65%
   * - lvs, wells
     - 1,040 (``tool:`` row)
     - 1,040 (``tool:`` row)
   * - drc
     - not ended
     - passes: 250 of the die's 1,250 windows (sign-off's draw), 2,808 s;
       91,347 markers in 16 rules that stock blocks break too are not judged
   * - mutants, levels, goals, record
     - not reached
     - pass (record within its 2% of ``runs/signoff.csv``)

The run took 47 minutes (23:39 to 00:26) and ended SIGNOFF FAIL: 25 checks
passed, slack, electrical, lvs and ir were open, and clocks failed on its
pending row for clock slew, which no longer had anything to cover. That row
is removed in this commit and the other rows carry this run's figures; the
run has not been repeated with the new rows. Power is 146.6 mW (workload, TT) and cell area
5,521.5 um2.

The centred bump lattice took the VSS drop at the north edge from 19.3 mV to
11.6 mV, and moved the VDD peak to the constants SRAM ``u_constants``
(11.3 mV). Clock slew at the register pins passes with the gate runs cut at
the SRAMs' edges, and port skew fails on four late registers rather than 31
early ones. Hold and setup stand where the release run left them: they come
from the tree's nets that extract slower than the estimate, and wait for the
ECO step to route.

Own checks on this top
----------------------

``make check-own`` on this top (four cores, after the sign-off run, 00:26 to
01:13): floorplan, scan shift (9 and 92 chains), the four-state reset
simulation, the SLVT share (0.41% and 0%), the clock report and the n-well
taps (130 and 2,632 wells) pass; check-flat is open.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - -4.6 ps (total -4.6 ps)
     - -4.4 ps (total -4.4 ps)
   * - func FF
     - +201.9 ps
     - -23.9 ps (total -262.4 ps)
   * - shift SS
     - +5,383.5 ps
     - -4.4 ps
   * - shift FF
     - +5,603.3 ps
     - -23.9 ps (total -262.4 ps)

The worst flat hold runs from ``scan_in[59]`` into ``u_tile_6``; the next is
-1.5 ps from ``u_tile_2/u_add/sum[27]`` into ``u_east_stage``. The clock
report gives the top 733.9 ps of insertion at SS (689.6 to 816.7 ps, skew
127.0 ps) and 437.8 ps at FF (skew 73.8 ps), against 705.9 ps and 136.8 ps
on the release build; the tile is unchanged (311.8 ps, 75.4 ps at SS).

Open after this pass
--------------------

* The ECO step's detailed route: find why it reports hundreds of thousands
  of violations on a routed top where the ECO changed 264 nets, then run it;
  it is the planned repair for the setup, hold and slew misses.
* The tree's long M4 and M5 nets between levels: their extracted delay is
  what the estimate misses.
* IR drop 1.62% and 1.65% against 1.5%.
* Flat hold into the tiles' scan inputs and from the tiles' outputs.
* A release run of ``make signoff`` from a clean checkout on this flow.
