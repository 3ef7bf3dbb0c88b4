Tile placement
==============

The placed tile at 48 entries (``make tile-place`` from a clean build, the run
that CI repeats): the multiplier to the west, the register file in the middle,
the MDS unit and constant adder to the east, the port band along the south edge.
Worst slack at the slow corner is +6.15 ps (TNS 0) with placement parasitics
and an ideal clock, at 52.0% utilization in a 113.346 x 69.930 um core.

.. image:: ../doc/images/hash_tile_placed.png

Fences and legalization
-----------------------

With the three units as exclusive regions through detailed placement, the
legalizer moved register-file and MDS cells by about 8 um on average, and WNS
at the slow corner fell to about -250 ps. Clock and repair buffers join no
fence, so the legalizer had to push them out of the regions and the units'
cells with them. The groups are now dissolved before legalization
(``flow/scripts/tile_region_release.tcl``) and the region boxes only steer
global placement. ``scripts/check_floorplan.tcl`` allows up to 2% of a unit's
cells outside its region; the run at 40 entries had 1.5% of ``mul_reduce``
(all on its east edge), 0.45% of the register file and 0.14% of the MDS unit.

Threshold voltages
------------------

With LVT, RVT and SLVT offered to synthesis, SLVT cells were 38% of the tile,
over the limit of 25%. Synthesis now maps to LVT and RVT and leaves SLVT to the
repair steps. The run at 40 entries placed with 1.0% SLVT, 47.0% LVT and 52.0%
RVT.

Register-file depth and fan-out
-------------------------------

At 40 entries the placed tile met the stage target with two paths just short:

.. list-table::
   :header-rows: 1

   * - path
     - 40 entries
     - 48 entries, copied port registers
   * - ``u_ctrl/row_index`` to MDS stage 1
     - -4.6 ps
     - +44.5 ps
   * - ``u_ctrl/gather_addr`` to register-file port C
     - -3.7 ps
     - +6.2 ps
   * - register-file ports A and B
     - +9.2 ps
     - +55.4 ps

One row-index flop drove about 300 select loads, and repair put seven
BUFx16f, an INVx11 and a BUFx24 (about 330 ps) ahead of eight logic stages.
Sixteen copies of the row-index port register, and two to four copies of each
read-address register beside the register file, removed the buffer trees. The
read stays a single cycle with no exception. The 48-entry figures come from a
placement with ``estimate_parasitics -placement`` at the slow corner; the
clock is ideal in both columns.

Not yet run: clock tree, routing, and timing with extracted parasitics.
