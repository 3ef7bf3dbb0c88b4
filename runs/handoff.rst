Hand-off of the third release build
===================================

``make handoff`` ran on the build of the third release run of ``make
signoff`` (``runs/release_run.rst``), in the same clone at ``8cba3a5``, right
after ``make signoff`` ended and with the default folders. It took 17 min
(08:58 to 09:16) with two sessions at a time, and no session needed more than
2.0 GB. ``build/handoff/hash_tile`` holds 15 files (239 MB) and
``build/handoff/giewont_mtb`` 15 files (311 MB). Both manifests give
``8cba3a5`` as the commit of the build and of the hand-off, and the top's
gives its sign-off verdict as OPEN (the n-well ``tool:`` row). The hand-off of
the second release build (``2522628``) had passed in the same way in 19 min.

This hand-off is the one that release 1.0 names. The tile's views in it are
those with slew tables and the tile's derates (``runs/tile_views.rst``).

Read-back of the top's views, third release build
-------------------------------------------------

The worst difference over the stream ports, view less routed top, of each arc
that the read-back compares:

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - FF
     - TT
   * - setup, 30 ps
     - -0.66 ps
     - -0.63 ps
     - -0.76 ps
   * - setup, 80 ps
     - +0.00 ps
     - +0.00 ps
     - -0.00 ps
   * - setup, 200 ps
     - +0.41 ps
     - +0.14 ps
     - +0.39 ps
   * - hold, 30 ps
     - +0.58 ps
     - +0.61 ps
     - +0.71 ps
   * - hold, 80 ps
     - -0.00 ps
     - +0.00 ps
     - +0.00 ps
   * - hold, 200 ps
     - -0.37 ps
     - +0.13 ps
     - -0.35 ps
   * - clock to output, 4 fF
     - +0.00 ps
     - +0.00 ps
     - +0.00 ps
   * - clock to output, 20 fF
     - +0.91 ps
     - +0.89 ps
     - +0.91 ps
   * - earliest clock to output, 4 fF (reported, not judged)
     - +74.44 ps
     - +38.07 ps
     - +51.15 ps

.. code-block:: text

   PASS handoff read-back: 5160 arcs at SS within 2 ps
   PASS handoff read-back: 5160 arcs at FF within 2 ps
   PASS handoff read-back: 5160 arcs at TT within 2 ps

Constraints, third release build
--------------------------------

Each written SDC read back alone, with no message, and left no endpoint or port
unconstrained except ``rst_n``, which a maximum delay alone bounds. The top's
port delays count from ``u_west_stage/load_data_out[159]$_DFF_P_/CLK``, the
register clock pin nearest the mean at every corner: SS 723.6 ps (mean
723.3 ps), FF 425.1 ps (mean 425.4 ps), TT 533.2 ps (mean 533.0 ps). The
worst slack at SS against sign-off's:

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup, written SDC
     - setup, sign-off
     - hold, written SDC
     - hold, sign-off
   * - ``giewont_mtb`` func
     - +7.24 ps
     - +4.83 ps
     - +50.16 ps
     - +46.94 ps
   * - ``giewont_mtb`` shift
     - +5,304.09 ps
     - +5,301.32 ps
     - +50.16 ps
     - +46.94 ps
   * - ``hash_tile`` func
     - +17.90 ps
     - +17.90 ps
     - +15.34 ps
     - +15.34 ps
   * - ``hash_tile`` shift
     - +3,672.19 ps
     - +3,673.21 ps
     - +15.34 ps
     - +15.34 ps

The written SDC counts every corner from one register, while sign-off counts
each corner from the register nearest that corner's mean, in a session of its
own. The references differ, and with them the worst slack: a chip team that
times the block with the written SDC sees the top's worst func setup 2.4 ps
better than sign-off did, and its worst hold 3.2 ps better.

Hand-off of the release build
=============================

``make handoff`` ran on the build of the release run of make signoff, which
was built from commit ``f740410``, with the hand-off scripts of commit
``098f030`` (``f740410`` and the changes since, the hand-off among them). The
make variables pointed at that build's folders::

   make handoff HANDOFF_TILE_WORK=RELEASE/hash_tile HANDOFF_TOP_WORK=RELEASE/giewont_mtb \
      HANDOFF_SIGNOFF=RELEASE/signoff HANDOFF_CHECKS=RELEASE/checks HANDOFF_SOURCE=CHECKOUT

where ``RELEASE`` is the release run's build folder and ``CHECKOUT`` its clone
at ``f740410``. The run took 19 minutes (1,155 s) with two sessions at a
time. The 18 sessions of the top's views took 9.5 minutes of it, writing and
reading back the constraints 5.5 minutes, and the read-back of the views
4 minutes. No session needed more than 2.0 GB.

The tile's views in this build come from ``f740410``, which wrote one setup
and one hold value for each input. Their slew tables came later, so a
hand-off of a newer build carries them.

Read-back of the top's views
----------------------------

Each figure is the worst difference over the stream ports, view less routed
top, of the arcs that the read-back compares. Setup and hold at 80 ps fall on
a table point, and 30 and 200 ps lie between points. The clock-to-output arcs
are fitted at 4 and 40 fF, and 20 fF lies between.

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - FF
     - TT
   * - setup, 30 ps
     - -0.70 ps
     - -0.56 ps
     - -0.70 ps
   * - setup, 80 ps
     - +0.00 ps
     - +0.00 ps
     - +0.00 ps
   * - setup, 200 ps
     - +0.41 ps
     - -0.19 ps
     - +0.32 ps
   * - hold, 30 ps
     - +0.60 ps
     - +0.50 ps
     - +0.64 ps
   * - hold, 80 ps
     - +0.00 ps
     - -0.00 ps
     - -0.00 ps
   * - hold, 200 ps
     - -0.37 ps
     - -0.16 ps
     - -0.28 ps
   * - latest clock-to-output, 4 fF
     - +0.00 ps
     - -0.00 ps
     - -0.00 ps
   * - latest clock-to-output, 20 fF
     - -1.86 ps
     - +0.94 ps
     - -0.98 ps

All 5,160 arcs at each corner are within the 2 ps tolerance, and the check
passed at SS, FF and TT. Before the clock-to-output arcs were fitted, the
views read up to 55 ps low at SS, because ``write_timing_model`` had left out
the 5% late derate (1,092.7 ps against 1,147.3 ps on ``out_data[95]``). With
the derate added as a ratio, ``out_data[58]`` still read 4.8 ps low at 4 fF,
and with its table scaled to meet the routed top at 4 fF alone, 17.4 ps low at
20 fF. Its net holds 26.8 fF of wire, which the view lumps into the pin's
capacitance, so the wire's resistance ahead of the load is lost. The fit at a
second load takes that up.

The views give each output its latest clock-to-output only. The earliest, on
the routed top at 4 fF, is lower by up to the following.

.. list-table::
   :header-rows: 1

   * - output
     - SS
     - FF
     - TT
   * - ``out_data``
     - 139.3 ps
     - 78.9 ps
     - 101.1 ps
   * - ``in_ready``
     - 153.0 ps
     - 83.6 ps
     - 107.8 ps
   * - ``out_valid``
     - 278.2 ps
     - 141.4 ps
     - 190.6 ps

Constraints
-----------

Each SDC read back in a fresh sta session with no message. The tile's port
delays count from ``u_mds/g_bank[4].element[30]$_DFF_P_/CLK`` and the top's
from ``u_job_scheduler.g_entry[0].k[3]$_DFF_P_/CLK``, within 0.3 ps of the mean
arrival at every corner. Sign-off picked ``u_stream_ingest.beat[62]$_DFFE_PP_/CLK``
for the top at SS, and with that register written into the SDC instead, the
read-back gave sign-off's setup and hold slacks at SS exactly.

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup at SS
     - sign-off
     - hold at SS
     - sign-off
   * - ``hash_tile`` func
     - 17.90 ps
     - 17.90 ps
     - 15.34 ps
     - 15.34 ps
   * - ``hash_tile`` shift
     - 3,672.19 ps
     - 3,673.21 ps
     - 15.34 ps
     - 15.34 ps
   * - ``giewont_mtb`` func
     - 5.91 ps
     - 9.37 ps
     - 38.06 ps
     - 41.40 ps
   * - ``giewont_mtb`` shift
     - 5,355.42 ps
     - 5,351.96 ps
     - 38.06 ps
     - 41.40 ps

The first session of the top's shift mode gave mean arrivals 2.8 ps off
sign-off's at SS (724.6 against 727.4 ps). It read the kit's SEQ libraries,
whose clock gate arc OpenSTA drops while ``scan_en`` holds the gates open.
The hand-off now reads them without that condition, as sign-off and flat
timing do, and stops if a mean arrival differs from sign-off's by more than
0.1 ps.

Checks seen to fail
-------------------

* The read-back failed at SS on a Liberty view with ``out_ready`` removed
  ("the Liberty view lacks 1 pins of the netlist: out_ready"), at every corner
  on a LEF with ``in_valid`` removed, at every corner on a folder without the
  views ("missing .../giewont_mtb.lef"), and at SS on a Liberty view whose
  setup table for rising ``in_data[3]`` was raised by 3 ps ("3 arcs at SS
  differ by more than 2 ps").
* The SDC check failed on a file that sources ``/opt/signoff/sdc.tcl``, on one
  with a false path from a port that does not exist (the message of
  ``read_sdc``), and on one without the input delays of ``load_data[3]``
  ("load_data[3] is unconstrained").
* The manifest failed on a tile LEF with one line added ("hash_tile.lef is not
  the build/hash_tile/views/hash_tile.lef that ... judged") and on a folder
  with files that no entry names.
* The merge failed on a base view whose arrivals lack the 40 fF line of
  ``out_valid`` rising, and on a missing arrival file.

The tile's views are unchanged by the shared scripts. Written again from the
release build's tile with the hand-off's ``tile_views.tcl``, the three base
views and the LEF are byte for byte the release views, and all 15 slew views,
their shift files and the three merged views are byte for byte those of the
scripts before the change.

Not run
-------

The tile's own views were not read back. A session of the tile at SS showed
that their output arcs are the same with the tile's derates and without them,
so the statement of the Tile views record that the output arcs read the
derates does not hold for this OpenROAD, and the tile's clock-to-output arcs
leave out its 5% OCV. ``VIEW_OUTPUT_LOAD`` would fit them as the top's are,
but it changes the tile's views and so the top's build, and it is left off for
the tile. No view of the shift mode and no view with the earliest
clock-to-output was written.

Views without derates on the output arcs
----------------------------------------

Since the views' clock-to-output arcs hold no derates (``runs/tile_views.rst``,
Derates on the output arcs), ``make handoff`` ran again on the same release
build with the scripts of commit ``36fcb3f``, in a scratch clone, in 14
minutes. The read-back now derates the one instance's cells by 5% early and
late (``HANDOFF_VIEW_DERATES``), as the integration notes tell the chip to do.
It passed with all 5,160 arcs at each corner within 2 ps. The worst
clock-to-output differences were -1.86 ps at SS (``out_data[46]`` rising into
20 fF), +0.96 ps at FF and +0.98 ps at TT, and the input arcs were as before.
Run again on the same views with ``HANDOFF_VIEW_DERATES="1.0 1.0"``, the
read-back failed at each corner with 1,032 clock-to-output arcs outside 2 ps,
for example ``in_ready`` rising at SS at 1,027.26 ps in the view against
1,078.63 ps on the routed top.
