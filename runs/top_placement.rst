Top placement
=============

The first placement of the top (tiles and SRAMs fixed, the tile's placed
views) missed the stage target by a wide margin: WNS -134.9 ps after the
flow's repair. The worst paths were decision logic in the RTL:

- ``u_job_scheduler.scan_head`` to ``entry_take``, 24 cells with an XNOR and
  majority chain, which also fed the tile-valid and slot-assignment enables;
- ``u_sequencer.read_slot`` to ``u_job_scheduler.read_row``, 25 cells,
  -132.5 ps;
- ``u_stream_ingest.beat`` to ``lane_count``, 20 cells of OR5 chains,
  -93.5 ps;
- ``u_job_scheduler.head`` to ``u_digest_collector.request_row``, 23 cells,
  -52 ps.

The RTL of these four cones was restructured. The next placement gave WNS -135.6 ps after global placement and +1.9 ps after the
flow's repair (TNS 0, hold +0.5 ps before the clock tree), with 24,012 cells
and 8,273 taps placed, 5.5% LVT and no SLVT.

Scan chains
-----------

The top has 7,381 flops, mostly the 1,984-bit corner turn, about 1,200
broadcast and return flops, 800 SRAM output flops and the job table. Sixteen
chains of at most 400 flops hold 6,400, so ``scan_stitch.tcl`` refused the
netlist (FLW-0911). The top now has twenty chains (at most 370 flops each), and
the scan ports are 92 bits wide with the tile's nine chains.

Placement at the final RTL
--------------------------

With the 48-entry tile's placed views (``make tile-placed-views``) the die is
496.260 x 248.130 um (tile 115.506 x 72.090 um, spine 99.950 um, channels 10 um,
east and west margins 2.118 um). ``make top-place`` from a clean build then
gave, at the slow corner with placement parasitics and an ideal clock:

.. list-table::
   :header-rows: 1

   * - stage
     - worst slack
     - TNS
   * - detailed placement
     - -255.89 ps
     - -535.24 ps
   * - placement repair
     - +2.02 ps
     - 0
   
The 24,566 placed cells (8,702 taps besides) include 5,010 buffers, and no
SLVT cell (``scripts/vt_share --placed``). The twenty top chains hold 367 or
368 flops each. The worst path after repair runs from the collector's output
register to an ``out_data`` pin.

.. image:: ../doc/images/giewont_mtb_placed.png

Not yet run: the clock tree against the routed tile's views, routing, IR drop
with the tiles' power.
