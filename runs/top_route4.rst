Top: fourth routing pass, on the new grid and margins
====================================================

The fourth pass is the first top routed to the end with the flow as committed
since ``f35a8d1``: M5 straps every 2.7 um, the SRAMs' own M5 straps joined to
M8, a tile PDN halo of 1 um, and repair margins of 30 ps for hold, 10 ps for
setup and 25% for slew (``runs/top_eco.rst``). It was built in a worktree of
that flow on the release run's tile (``71ec257``, whose tile inputs are
unchanged since), and it carries the threshold-voltage ECO. The release run of
``make signoff`` begun on ``3c4e44a`` reached the same global route: its
repair log matches this build line for line, and its SDC differs only in the
order of two derate lines.

Global and detailed route
-------------------------

Global route took 50.6 minutes with no overflow. After the repairs and the
hold patch the flow read setup +10.3 ps and hold +10.4 ps. Reloaded with the
global routes, every endpoint but one held at least the 30 ps margin; the one
was ``u_digest_collector.status_sent`` from ``out_ready`` (11.2 ps), where the
patch keeps 80 ps of setup and the path has 41.8 ps.

Detailed route took 3 h 27 min at twelve threads (peak 25 GB) and left no
violation:

.. list-table::
   :header-rows: 1

   * - iteration
     - minutes
     - violations after
   * - 0
     - 49
     - 13,968
   * - 1
     - 72
     - 1,771
   * - 2
     - 43
     - 1,179
   * - 3
     - 27
     - 37
   * - 4 to 7
     - 10
     - 0

The third pass's route in the release run took 2 h 17 min to 10,488, 1,155 and
639 violations after its first three iterations. The denser M5 straps cost the
router about half as much time again.

ECO and sign-off
----------------

Read on its own extraction before the ECO, the routed top missed setup at SS
by 9.0 ps on 3 endpoints, held +4.6 ps at FF, and had 7 pins over the slew
limit. The ECO swapped 7 cells (4 on setup paths and 3 slew drivers to LVT) and
left setup at +6.5 ps, hold at +4.6 ps and one pin over the slew limit.

``signoff run`` at twelve jobs took 52 minutes. It passed 24 checks, DRC,
routing, mutants and levels among them. It failed ir and slack only on the
pending rows, which had nothing left under them (both rows are removed), and
record on the new cell area and wire length. It failed electrical on one pin,
and held clocks and lvs open:

.. list-table::
   :header-rows: 1

   * - figure
     - third pass, after the ECO
     - fourth pass
   * - setup, SS
     - +10.5 ps
     - +9.3 ps
   * - hold, FF
     - -4.0 ps on 12 endpoints
     - +5.7 ps
   * - hold, SS and TT
     - met
     - +41.2 and +21.1 ps
   * - pins over the slew limit
     - 0
     - 1 (``_30346_/B``, 328.2 ps against 320 ps at SS)
   * - port skew at SS
     - 58.6 ps, 6 of 557 over
     - 47.6 ps, 22 of 558 over
   * - drop, VDD and VSS
     - 1.62% and 1.65%
     - 1.26% and 1.28%
   * - cell area
     - 5,521.5 um2
     - 5,995.0 um2
   * - wire length
     - 735,650 um
     - 753,333 um
   * - power (TT, workload)
     - 146.6 mW
     - 143.7 mW
   * - clock insertion and skew, SS
     - 734.1 and 127.0 ps
     - 726.9 and 95.8 ps

The hold margin paid off: the 23 ps that the third pass lost between global
route and extraction now leaves +5.7 ps. It cost 8.6% more cell area.

The port-skew misses moved from late to early. Of the 22 registers outside the
band, 21 are ``u_digest_collector.out_data`` registers, which the flow clocks
20 ps ahead of its target to give the stream outputs setup time; they now come
0.1 to 3.2 ps early, the worst ``out_data[191]`` at 679.3 ps against a mean of
726.9 ps. The 22nd is ``status_sent``, 2.7 ps late at 774.0 ps. The SRAM
read-data registers that were late on the third pass are inside the band.

The one slew pin sits on a net driven by ``_30345_`` (NAND2x1), which the ECO
had already moved to LVT. A larger driver or a buffer needs new routes.

The n-well item still counts 1,040 wells inside the tiles (signoff 1.6d), as
before.

With the pending rows brought up to date, ``signoff run --only
bench,size,placement,routing,power,sdc,slack,constrained,exceptions,electrical,clocks,ir
--record`` (six jobs) passed slack and ir, left clocks and electrical open and
renewed ``runs/signoff.csv``.

Own checks
----------

``make check-floorplan``, ``check-four-state``, ``check-wells``, ``check-vt``,
``check-scan`` and ``check-clocks`` pass on this top: 92 chains of 367 to 393
flops shift end to end, the SLVT share is 0%, every one of the 2,632 n-wells
holds a tap, and the tree has 726.9 ps of insertion at SS (679.3 to 775.2 ps)
and 431.6 ps at FF (skew 63.7 ps). The tiles' clock pins arrive 445 to 473 ps at
SS. Flat timing (``check-flat``, the two modes side by side at three threads
each, 27 minutes) passes shift and misses func:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - -19.9 ps
     - +20.6 ps
   * - func FF
     - +198.1 ps
     - +2.9 ps
   * - shift SS
     - +5,279.6 ps
     - +20.6 ps
   * - shift FF
     - +5,546.6 ps
     - +2.9 ps

The setup miss runs from ``u_east_stage/load_data_out[37]`` into
``u_tile_3/u_ctrl/bank_load_data[37]``, on the load bus whose slew at the tile
pins the tile's views do not model (``runs/flat_timing.rst``).

Port-skew step in the ECO
-------------------------

The ECO now has a fifth step: port registers that arrive more than
``TOP_ECO_PORT_BAND`` (40 ps) ahead of the mean at SS get the clock cells above
them moved to RVT, one at a time, under the same guards on hold, setup and slew
as the hold steps. The steps that guard on slew now compare with the count
before the swap: with one pin over the limit that no swap could mend, every swap
would have been refused. The session was run on the fourth pass's routed top,
as the flow runs it, with its output kept apart:

.. code-block:: text

   eco vt: port skew before: 47.57 ps at SS over 558 port registers
   eco vt: port skew: 5 clock cells swapped to RVT
   eco vt: port skew after: 47.07 ps at SS
   eco vt: port skew left: u_digest_collector.status_sent$_SDFF_PN0_ +47.07 ps
   eco vt: extracted, after the ECO: setup 6.51 ps (0 endpoints), hold 4.64 ps
           (0 endpoints), 1 pins over the slew limit

The five cells are the leaf buffers of two of the output gates
(``u_digest_collector.u_out_gate``). The session's worst offset before the step
equals sign-off's (47.57 ps over 558 registers). The 21 early output registers
come inside the band; ``status_sent`` stays 2.7 ps late, and all its clock
cells are LVT already.

The fourth pass's tail (fill stage with the ECO, final report, GDS) was then run
again with this step, and ``signoff run --only slack,electrical,clocks`` (six
jobs) read it: slack passes (setup +9.9 ps, hold +5.4 ps), the slew pin is
unchanged, and port skew has 1 of 558 registers over, ``status_sent`` at
47.07 ps. The rest of sign-off and the own checks were not run again on this
database; ``runs/signoff.csv`` holds the figures from before the step.

Open
----

* Port skew: ``status_sent`` arrives 47.1 ps after the mean at SS. It needs an
  earlier branch, which means new clock routes.
* The slew pin, which needs the routing ECO.
* The release run of ``make signoff`` stopped at the start of its top's
  detailed route, to be resumed.
