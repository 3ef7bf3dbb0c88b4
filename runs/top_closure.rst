Top closure, first pass: grid, port registers, slew and the tile's hold budget
==============================================================================

This pass builds the top on the mended tile views (slew tables, the tile's own
OCV and a 320 ps limit on the inputs) and takes up the release run's open
items at the stages that cause them. The release run of ``make signoff``
(``runs/release_run.rst``, commit ``f740410``, build rel7) is the reference.

Power grid for the router
-------------------------

Grid C put the core's M5 straps every 2.7 um, and its via stacks down to M2
doubled the V2 to V4 shapes that the detailed router sees (161,835 against
81,867 at 5.4 um). The fourth pass's router took half as long again as the
third's (``runs/top_route4.rst``). The cluster that needed the denser straps
sits in a channel between two tiles, so the grid now keeps 5.4 um in the spine
and at the edges and adds the in-between straps only across the channels
(``flow/scripts/top_pdn.tcl``). On the release run's routed top, with its grid
ripped up and built again this way, ``signoff run --only ir`` passed:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop VDD
     - worst drop VSS
     - mean drop VDD
     - mean drop VSS
   * - C, 2.7 um throughout (release run's sign-off)
     - 1.26%
     - 1.28%
     - 0.93 mV
     - 0.90 mV
   * - 5.4 um, 2.7 um across the channels (probe)
     - 1.26%
     - 1.28%
     - 1.08 mV
     - 1.06 mV

Both worst points lie inside tiles (``u_tile_7`` for VDD, ``u_tile_0`` for
VSS), which the M8 straps above them feed. Among the top's own cells the worst
VDD drop rises from 4.76 mV (``input65`` at the top of a channel) to 7.36 mV
(``clkbuf_leaf_25_clock_spine`` in the spine, 1.05%), and the worst VSS drop
from 4.61 mV to 5.24 mV, against the limit of 10.5 mV (1.5%). The probe keeps the release run's signal routes and placement, so it
reads the grid against that run's currents. The router's time on this grid is
measured by the build below.
