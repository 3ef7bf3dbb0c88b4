Giewont-MTB Integration Notes
=============================

Giewont-MTB is delivered as one hard macro, ``giewont_mtb``, with the
hardened ``hash_tile`` placed eight times inside it. The chip sees only the top
level. The tile views are delivered as well, because the top's timing and
flat timing across both levels use them.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - View
     - File
     - Written by
   * - Tile abstract
     - ``build/hash_tile/views/hash_tile.lef``
     - ``make tile-views``
   * - Tile timing, slow, fast and typical
     - ``build/hash_tile/views/hash_tile_slow.lib``,
       ``build/hash_tile/views/hash_tile_fast.lib``,
       ``build/hash_tile/views/hash_tile_typical.lib``
     - ``make tile-views``, one session a corner and input slew
   * - Tile layout, netlist, constraints, parasitics
     - ``6_final.gds``, ``6_final.v``, ``6_final.sdc``, ``6_final.spef`` in
       ``build/hash_tile/results/asap7/hash_tile/base/``
     - The flow's final stage
   * - Top layout, netlist, constraints, parasitics
     - ``6_final.gds``, ``6_final.v``, ``6_final.sdc``, ``6_final.spef`` in
       ``build/giewont_mtb/results/asap7/giewont_mtb/base/``
     - The flow's final stage
   * - Constraints by mode
     - ``constraints/giewont_mtb_func.sdc``, ``constraints/giewont_mtb_shift.sdc``,
       ``constraints/hash_tile_func.sdc``, ``constraints/hash_tile_shift.sdc``
     - Committed

The tile's files are built by ``make tile-final`` and ``make tile-views``, and
the top's by ``make top-final``. The top's routed stages have not yet run to
the end, so its files above have not been built. No target writes the top's
own abstract and timing views.

Clock and reset
---------------

``clk`` is the only clock pin. It carries ``core_clk`` in the functional mode
and ``shift_clk`` in the shift mode, with the periods and uncertainties of the
specification (Clocking). ``scan_en`` selects the mode. The clock tree inside
the macro starts at the ``clk`` pin at the centre of the north edge.

``rst_n`` is asynchronous and active low. It goes only to a two-flop
synchronizer, so the chip can drive it from any domain. It must be low for at
least the minimum reset length of the specification, and the stream ports
accept nothing while the logic behind them is in reset. The edges concerned
are given in the interface document.

North edge pins
---------------

Both streams and ``clk`` and ``rst_n`` are on the north edge on M7. Pin shapes
are 0.032 x 0.256 um, and each pin centre sits on an M7 track (0.064 um
pitch). The order, west to east, is:

1. ``in_data[0]`` to ``in_data[127]``, then ``in_valid`` and ``in_ready``, then
   ``in_data[128]`` to ``in_data[255]``, over the west half. ``in_valid`` loads
   all 256 beat registers within its 400 ps budget, so it enters above the
   middle of the bus.
2. ``clk`` at the centre of the edge and ``rst_n`` 1.5 um east of it.
3. ``out_valid`` and ``out_ready``, then ``out_data[0]`` to ``out_data[255]``,
   over the east half.

With die width W, the 258 pins of each half share a span of W / 2 - 5 um at a
pitch of (W / 2 - 5 um) / 258. Pin n of the west half (n = 0 for
``in_data[0]``, 128 for ``in_valid``) is centred at 2 + (n + 0.5) x pitch from the west edge, and pin
n of the east half (n = 0 for ``out_valid``) at W / 2 + 3 + (n + 0.5) x pitch,
each moved to the nearest track. This leaves 2 um at each end of the edge and
3 um on either side of the centre for ``clk`` and ``rst_n``. At the die that
follows from the tile's placement run at RF_DEPTH = 48 (W = 496.3 um, see the
specification, Floorplan) the pitch is 0.942 um. The pitch is final once the
outline is fixed at RTL freeze.

Scan ports
----------

The scan ports are on M6 within the spine's height, spread evenly from its
north end southward with 2 um kept clear at each end. The pin script takes
the number of chains from the width of ``scan_in`` in the netlist and the
top's own chains from the flow's SCAN_CHAINS setting (20), and gives each
tile row half of the remaining 72.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Order, north to south
   * - West
     - ``scan_in[0]`` to ``scan_in[35]`` (north tiles), ``scan_en``,
       ``scan_in[72]`` to ``scan_in[91]`` (top), ``scan_in[36]`` to
       ``scan_in[71]`` (south tiles)
   * - East
     - ``scan_out[0]`` to ``scan_out[35]``, ``scan_out[72]`` to
       ``scan_out[91]``, ``scan_out[36]`` to ``scan_out[71]``

The chain numbering is given in the interface document and the chain lengths
and their inversion in the specification (Scan). The north tiles are
``u_tile_0`` to ``u_tile_3`` and the south tiles ``u_tile_4`` to ``u_tile_7``.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The macro's supply pins are its M9
straps, 1.6 um wide. The M9 straps run at a pitch of 50 / 7 um and the M8 straps
below them at 10 um, placed so that a strap of each rail lies under every bump
site of that rail. The bump sites are on a 50 um grid for each rail, ``VDD`` at
the odd multiples of 25 um and ``VSS`` at the multiples of 50 um in both axes,
counted from the die's lower left corner. The mesh reaches the tiles through
their M5 straps and the SRAMs through their M4 pins.

The static drop limit is shared between the top's mesh, from the bumps to the
tile and SRAM pins, and the tiles, as the specification gives (Power and
layers).

Port budgets
------------

Budgets count from the mean clock arrival at the macro's registers. Inputs are
driven by ``BUFx2_ASAP7_75t_R``, and each output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Ports
     - Mode
     - Outside the macro (max)
     - Hold (min)
   * - ``in_*``, ``out_*``
     - ``func``
     - 400 ps
     - 0
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 89 ps (10% of the period)
     - 0
   * - ``scan_en``
     - ``func``
     - 0, held low by case analysis
     - 0
   * - ``scan_in``, ``scan_out``, ``in_*``, ``out_*``
     - ``shift``
     - 4 ns (40% of the period)
     - 0
   * - ``rst_n``
     - both
     - At most one period to the synchronizer, clock latency ignored
     - Not checked

Each stream input goes straight into a flop, and each stream output comes
from a flop, through the reset gate for ``in_ready`` and ``out_valid``. Inside
the top, each ``hash_tile`` port is given 60% of the period outside the tile
(533 ps in ``func``) by the tile's constraints.

The chip must hold the scan ports in the functional mode. They are given
only 10% of the period outside the macro there, and the rest is left inside,
because the tile chains run from the west and east edges across the spine to
the far tiles (up to 450 um).

Limits of the views
-------------------

The SRAM views of the kit are typical-only, so timing through the SRAMs is
derated by 10% at all corners in place of real slow and fast views. All
figures that rest on them (SRAM paths, the top's slack, power and the IR drop)
are estimates.

The tile's timing views are written from its routed database with the
extracted parasitics (``TILE_VIEW_SOURCE`` = 6_final). Figures of the top that
rest on the earlier placed views are estimates.

Each input pin's setup and hold times are tables over the slew at the pin
(10, 40, 80, 160 and 320 ps), and the pin carries a 320 ps transition limit, so
the top's repair keeps the nets into the tiles inside the tables. Every point is
written in its own session with that slew at all inputs but ``clk``. The other
statements of a view come from a session with a ``BUFx2_ASAP7_75t_R`` at each
input, and the merge (``flow/scripts/view_merge.py``) stops if a slew view
differs from it anywhere else. The placed views of CI have only the 10 and
320 ps points.

OpenSTA leaves the tile's 5% on-chip variation out of the input constraints
that it writes. Each slew session therefore times every input twice, with the
derates of the tile's SDC and with none, and the merge adds the difference in
setup and hold slack to each table point. On ``load_data[37]`` at SS that is
25.6 ps of setup. The output arcs are as OpenSTA writes them in a session with
the derates loaded.

The kit's technology data give M8 and M9 no resistance, so a drop analysis of
the macro must set their resistance first.

The simulation models of the SRAMs are the project's own (``tb/models``),
because the kit's model merges a write into the old word.
