Tile views against flat timing
=============================

On the fourth pass the top's own timing on the tile's views met setup at SS
(+9.9 ps), while flat timing across both levels missed by 19.9 ps on the path
from ``u_east_stage/load_data_out[37]`` into ``u_tile_3``'s load bus
(``runs/flat_timing.rst``). Two faults of the views add up to that gap.

* Every input had one setup and one hold time, worked out for a
  ``BUFx2_ASAP7_75t_R`` at the pin (20.6 ps of slew at ``load_data[37]``). At
  the top the nets into the tile pins reach 206.6 ps at the median and 774.9 ps
  at worst at SS, and the tile's first cell behind each input, a hold buffer,
  is then much slower than the view assumed. The views set no transition limit
  on their inputs, so nothing at the top flagged those slews.
* ``write_timing_model`` leaves the derates of the tile's SDC (5% early and
  late, cells and nets) out of the input constraints. In a tile session with
  an 80 ps input slew, the setup check at ``load_data[37]`` (falling) read
  -1.44 ps of slack with the derates and -27.04 ps without them, and -27.04 ps
  is exactly the view's value. The output arcs leave the derates out as well:
  a tile session at SS wrote byte-identical output arcs with and without them
  (``runs/handoff.rst``). Since then the base session also times each output at
  the SDC's 4 fF and at 40 fF, with the derates, and the merge fits each
  clock-to-output table to those arrivals (``--output-arcs``). On the release
  run's tile at SS this moves the output arcs about 5% later, for example
  ``digest_valid`` rising into the smallest load from 389.3 to 408.9 ps.

Fix
---

``make tile-views`` now writes each corner in one session at the SDC's drive
and five more at fixed input slews of 10, 40, 80, 160 and 320 ps, the range of
the cells' own tables. Each slew session also reads every input's setup and
hold slack with the derates and with none (``tile_views.tcl``), and
``flow/scripts/view_merge.py`` turns each input's constraints into a table
over ``constrained_pin_transition``, adds the derate shift to each point, and
gives each input a ``max_transition`` of 320 ps. Everything else comes from the
session at the SDC's drive, and the merge stops if a slew view differs there.
On ``load_data[37]`` at SS the shift is 25.1 ps (rising) and 25.6 ps
(falling) of setup, and the merged setup table runs from -29.6 ps at 10 ps to
+30.6 ps at 320 ps (rising).

The base views still match the earlier ones byte for byte. The merge was seen
to fail, with no output written, on a slew view with the pin ``uop_valid``
removed, on a shift file without the line for ``uop_valid fall min``, on a
missing shift file, on a missing view, on a value that is not a number, on a
view of another corner and on a single slew.

Result on the fourth top
------------------------

Sign-off's own timing sessions of the fourth top (the routed database and its
extraction, func mode) were run with the tile's views swapped. Only the views
changed, not the top, so the top's repair has not yet seen the new limit.

.. list-table::
   :header-rows: 1

   * - path or figure
     - earlier views
     - slew tables only
     - slew tables and OCV
     - flat timing
   * - setup at SS into ``u_tile_3/load_data[37]``
     - +18.82 ps
     - +2.14 ps
     - -23.72 ps
     - -19.86 ps
   * - setup at SS into ``u_tile_0/load_data[199]``
     - +24.27 ps
     - -0.13 ps
     - -23.69 ps
     - -19.26 ps
   * - setup at SS into ``u_tile_0/load_data[189]``
     - +18.00 ps
     - +4.79 ps
     - -17.02 ps
     - -11.97 ps
   * - worst setup at SS
     - +9.93 ps
     - -0.13 ps
     - -23.72 ps (-88.06 ps in all)
     - -19.9 ps
   * - hold at FF into ``u_tile_1/scan_in[5]``
     - +33.51 ps
     - +45.29 ps
     - +33.87 ps
     - +33.64 ps
   * - tile input pins over 320 ps (of 2,616)
     - 360 at SS, none flagged
     - 360 flagged
     - 360 flagged at SS, 119 at FF
     -

With the new views the top reads setup into the tiles 3.9 to 5.1 ps below flat
timing, and hold within 0.3 ps of it. By a breakdown of the first path, 3.8 ps
of what is left comes from the tile's clock pin, which the views take as ideal
while at the top the derates also reach the clock path to that pin.

Not run: a top built on the new views. Its repair must now bring 360 nets into
the tiles within the 320 ps limit at SS and meet the tighter setup, and no run
has yet shown what that costs. The CI views of the placed tile use only the 10
and 320 ps points.

Derates on the output arcs
--------------------------

The fit of the clock-to-output arcs above took the tile's derated arrivals.
At the top, though, the SDC's cell derates also reach the tile's arcs. In a
session on the closure pass's first top (``4_cts.odb``, placement parasitics,
plain arcs), the path through ``u_tile_0/digest_data[0]`` gave the arc
489.07 ps at SS with the derates cleared and 513.52 ps with the SDC's 5%
(late), and 270.84 ps against 257.29 ps at FF (early). An arc fitted to the
derated arrival therefore counts the derate twice: about 10% late at SS, where
setup from the tile's outputs reads 5% too pessimistic, and about 0% early at
FF, where hold reads 5% of the arc (about 13 ps) too optimistic. This is the
fault that the flow's closing notes warn of, where a view's clock-to-output
hides hold misses at the top.

``tile_views.tcl`` now clears the derates before it times the outputs at 4 and
40 fF, so the fit keeps only the load and wire effect, and the top's derates
give the tile's OCV on its arcs. On the release run's tile, rebuilt into a
scratch folder (three corners, one session a corner and slew), the first point
of each output's rising table now lies within -0.92% to +0.19% of the plain
``write_timing_model`` arcs (median 0.00%) at FF and within -0.43% to +0.07%
at SS. The views of the tile built with the 25 ps input budget, fitted to
derated arrivals, lay 3.3% to 7.5% (median 5.5%) above the plain arcs of the
release run's tile at the same points. ``digest_valid`` at SS now reads
389.44 ps (plain 389.33 ps; the derated fit gave 408.9 ps above).

The hand-off's read-back now derates the one instance's cells by the same 5%
before it compares the top's views with the routed top.
