Giewont-MTB Integration Notes
=============================

Giewont-MTB is delivered as one hard macro, ``giewont_mtb``. The hardened
``hash_tile`` is placed eight times inside it, beside seven SRAMs. The chip sees
its outline, the stream pins on the north edge, the scan pins on the west and
east edges, the M9 supply straps, one clock and one reset.

Figures are from the third release run of ``make signoff``, built from commit
``8cba3a5`` (release 1.0), and the hand-off is ``make handoff`` on that build.
Where a figure was read from that run's routed database by a query, and no
report of the run prints it, the text says so. The pin positions of both edges
and the M8 and M9 straps were read from that database and equal those of the
first release run (``f740410``). Two sets of figures come from the first
release run's routed database and were not measured again: the clearances at
the edges (Outline) and the ``scan_en`` timing (Scan). The tile signs off in
the third release run, and the top is open on one item of the sign-off
command (Open items).


Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 496.260 x 248.130 um, origin (0, 0) at the lower left corner
   * - Core
     - (1.080, 1.080) to (495.180, 247.050) um
   * - Orientation
     - R0 only, long edge north
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M8 and M9, supply pins on M9
   * - Tiles
     - ``u_tile_0`` to ``u_tile_3`` in R0 from west to east at y = 174.040 um,
       ``u_tile_4`` to ``u_tile_7`` in MX at y = 2.000 um, each 115.506 x
       72.090 um
   * - SRAMs
     - Seven, upright in the spine between y = 82.080 and 166.080 um

The block must not be mirrored or rotated. A mirror about the vertical axis
would put bit 0 of each stream at the east end of its bus, and any other
orientation moves the stream pins off the north edge. The pin centres lie on
the kit's stock tracks counted from the block's origin (M7 at x = 0.016 +
0.064 k um, M6 at y = 0.016 + 0.064 k um). Placed at a multiple of 0.064 um
from the chip's track origin in both axes, the pins stay on the chip's tracks.

The NoC router abuts the north edge and may do so along its whole length,
from x = 0 to 496.260 um. The block's shapes reach its boundary there. Its
stream pins touch the north edge, and its signal routes come within 0.2 um of
it on M2 to M7. On the west and east edges the scan pins touch the boundary,
and signal routes on M2 to M6 come within 0.2 um of it. The M8 and M9 straps
stop at least 0.765 um short of every edge. An abutting block keeps the kit's
spacing between its own shapes and this boundary. The south edge has no pins
and no signal route within 39 um of it, and the south tile row sits 2.000 um
from it. These clearances were read from the first release run's routed
database.


North edge pins
---------------

Both streams, ``clk`` and ``rst_n`` are on the north edge on M7. Each pin is a
0.032 um wide and 0.256 um deep rectangle from y = 247.874 to 248.130 um,
centred on an M7 track. This order is the router's pin order. Within each bus
bit 0 is westmost, and the router's facing pins take the same order from west
to east, so every connection is a straight M7 run.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Pins, west to east
     - Count
     - First centre x (um)
     - Last centre x (um)
     - Spacing (um)
   * - ``in_data[0]`` to ``in_data[127]``
     - 128
     - 2.448
     - 122.128
     - 0.896 or 0.960
   * - ``in_valid``
     - 1
     - 123.088
     -
     -
   * - ``in_ready``
     - 1
     - 124.048
     -
     -
   * - ``in_data[128]`` to ``in_data[255]``
     - 128
     - 125.008
     - 244.688
     - 0.896 or 0.960
   * - ``clk``
     - 1
     - 248.144
     -
     -
   * - ``rst_n``
     - 1
     - 249.616
     -
     -
   * - ``out_valid``
     - 1
     - 251.600
     -
     -
   * - ``out_ready``
     - 1
     - 252.560
     -
     -
   * - ``out_data[0]`` to ``out_data[255]``
     - 256
     - 253.456
     - 493.776
     - 0.896 or 0.960

Each half of the edge holds 258 pins at a nominal pitch of (W / 2 - 5 um) /
258 = 0.94236 um for the die width W. Pin n of the west half (n = 0 for
``in_data[0]``, 128 for ``in_valid``, 129 for ``in_ready`` and i + 2 for
``in_data[i]`` from i = 128) is centred on the M7 track nearest to 2 + (n +
0.5) x 0.94236 um. Pin n of the east half (n = 0 for ``out_valid``, 1 for
``out_ready`` and i + 2 for ``out_data[i]``) is centred on the track nearest to
251.130 + (n + 0.5) x 0.94236 um. Neighbouring pins are therefore 14 or 15
tracks apart, and the mean is 0.942 um. ``in_valid`` enters above the middle of
its bus because it must reach all 256 beat registers within its budget. The
positions were read from the third release run's routed database.


Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps, which run north to south over the whole die. The M8 straps below them
run east to west and are not pins. All straps are 1.6 um wide.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 42 28

   * - Net
     - Layer
     - Straps
     - Centres (um)
     - Extent (um)
   * - ``VDD``
     - M9
     - 69
     - x = 3.486 + 7.143 k, k = 0 to 68
     - y = 0.765 to 247.059
   * - ``VSS``
     - M9
     - 69
     - x = 7.057 + 7.143 k, k = 0 to 68
     - y = 1.071 to 247.365
   * - ``VDD``
     - M8
     - 25
     - y = 1.565 + 10 k, k = 0 to 24
     - x = 1.320 to 493.470 at most
   * - ``VSS``
     - M8
     - 25
     - y = 6.565 + 10 k, k = 0 to 24
     - x = 1.512 to 493.581

The grid is designed for one bump of each rail every 50 um in both axes.
``VDD`` bumps sit at x = 10.630 + 50 i and y = 11.565 + 50 j, and ``VSS`` bumps
at x = 35.630 + 50 i and y = 36.565 + 50 j, with i = 0 to 9 and j = 0 to 4,
which gives each rail 50 sites. The lattice is centred on the die. Three M9
straps of the site's own rail pass within the 16 um pad of every site, and the
top's drop analysis feeds each site at nine points on those straps, 450 a
rail.

At each site the chip must hold the nominal supply, 0.7 V in the drop
analysis. In the workload at the typical corner the block takes 143.8 mW,
about 205 mA on each rail, or 4.1 mA a site on average. Of this the tiles take
10.05 mW each. Each SRAM is counted at the statement of work's 3 mW, which
makes the figure an estimate.

The specification allows 2% of static drop per rail, and the drops of the
levels add. The whole 2% is shared between the top and the tile, and the
chip's own grid up to the bump sites has no share.

.. list-table::
   :header-rows: 1
   :widths: 14 42 14 30

   * - Level
     - From, to
     - Share
     - Third release run (VDD, VSS)
   * - Chip
     - Supply to the bump sites
     - 0
     - Not analysed
   * - Top
     - Bump sites to the tile and SRAM pins and the top's own cells
     - 1.5%
     - 1.26%, 1.28%
   * - Tile
     - Tile supply pins (M5 straps) to its cells
     - 0.5%
     - 0.28%, 0.24%

The worst top drop (8.99 mV on ``VSS`` at ``u_tile_0``) and the worst tile
drop add to at most 1.56%, which leaves 0.44% of the limit unused but
allocated to no level. The kit's RC data give M8 and M9 no resistance, and
sign-off's analysis took 0.401 ohm per square for both.


Clock
-----

``clk`` is the only clock pin. It carries ``core_clk`` (888 ps) in the
functional mode and ``shift_clk`` (10 ns) in the shift mode. The tree inside
the block starts at the pin at the centre of the north edge, runs down the
middle channel of the north tile row to the spine, and branches west and east.
It is built of ``BUFx12_ASAP7_75t_L``, the tile's own clock buffer.

The top's tree is balanced against the tiles' own insertion delay, and the
tiles' registers and the top's registers see the edge at nearly the same time.
Delays are counted from the edge at ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock pins of
     - SS (ps)
     - FF (ps)
     - Source
   * - Top registers, mean (range)
     - 723.3 (683.4 to 763.8)
     - 425.4 (394.9 to 457.0)
     - Clock report
   * - Input port registers, mean (range)
     - 717.0 (704.4 to 730.6)
     - 424.2 (414.9 to 433.9)
     - Clock report, ``CLOCK_PORTS=1``
   * - Output port registers, mean (range)
     - 708.4 (683.4 to 734.7)
     - 413.3 (394.9 to 432.8)
     - Clock report, ``CLOCK_PORTS=1``
   * - Tile clock pins
     - 430.6 to 468.9
     - 253.5 to 282.0
     - Clock report
   * - Tile registers, mean (range)
     - 727.6 (663.5 to 777.4)
     - 424.8 (381.6 to 454.7)
     - Flat timing
   * - SRAM clock pins
     - 698.4 to 739.5
     - 410.5 to 441.4
     - Clock report

The clock report is ``make check-clocks`` of the third release run. The port
registers are the 261 registers that the stream inputs reach and the 259 that
drive the stream outputs. Their rows come from the same clock report run again
on that build with ``CLOCK_PORTS=1``, outside ``make signoff``, on the routed
database and sign-off's extraction. The output port registers see the edge
about 15 ps (SS) and 12 ps (FF) before the mean, which gives the outputs that
much more of their budget.

The stream budgets count from the mean clock arrival at the top's registers,
723.3 ps at SS, 533.0 ps at TT and 425.4 ps at FF. The constraints reference
the register nearest that mean at every corner. The router's stream registers
must therefore see the edge when the block's mean register does. The chip's
tree must treat the ``clk`` pin as a sink with an insertion delay of 723.3 ps
at SS and 425.4 ps at FF, and deliver the edge there that much earlier than to
the router's registers. Any difference in that balance, at any corner, comes
out of the 400 ps outside the block, for setup in one direction and hold in
the other. The block's delay grows by a factor of 1.68 from FF to SS, and a
chip tree of the same buffer tracks it best. Every port register lies within
44.4 ps of the mean at every corner: 39.95 ps at worst, at SS.


Reset
-----

``rst_n`` is active low and asynchronous at the pin. It reaches only the first
of two plain flops in ``reset_sync``, which are not scanned. The chip may drive
it from any clock domain or none. The constraints bound the path from the
pin to that flop to one period of the mode's clock and check no hold. ``rst_n``
must be low for at least the minimum reset length of the specification, 8
rising edges of ``clk`` (Giewont-MTB Specification, Reset).

The synchronized reset asserts and releases at a clock edge, two or three
edges after ``rst_n`` changes. While it is asserted ``in_ready`` and
``out_valid`` are low, so no transfer completes while the logic behind a port
is in reset. An input beat taken at the first two edges after ``rst_n`` falls
is lost to the reset. The reset clears every packet in flight, any output not
yet taken and the constants-valid flag. The first packet after a reset must
therefore be a constant packet, since a tree header before it gets the status
NO_CONSTANTS. ``in_ready`` is first high in the cycle that ends at edge 5
after ``rst_n`` rises (edge 6 with a late release). The edge
at which each port closes and opens is given in the Giewont-MTB Interface
(Reset at the ports).


Scan
----

The scan pins are on M6 within the spine's height, ``scan_in`` and ``scan_en``
on the west edge and ``scan_out`` on the east edge. Each pin is a 0.256 um
deep and 0.032 um tall rectangle against the edge, centred on an M6 track.
Neighbouring pins are 1.024 to 1.088 um apart.

.. list-table::
   :header-rows: 1
   :widths: 32 12 28 28

   * - Pins, north to south
     - Edge
     - First centre y (um)
     - Last centre y (um)
   * - ``scan_in[0]`` to ``scan_in[35]``
     - West
     - 171.536
     - 135.440
   * - ``scan_en``
     - West
     - 134.352
     -
   * - ``scan_in[72]`` to ``scan_in[91]``
     - West
     - 133.328
     - 113.744
   * - ``scan_in[36]`` to ``scan_in[71]``
     - West
     - 112.720
     - 76.624
   * - ``scan_out[0]`` to ``scan_out[35]``
     - East
     - 171.536
     - 134.992
   * - ``scan_out[72]`` to ``scan_out[91]``
     - East
     - 133.968
     - 114.128
   * - ``scan_out[36]`` to ``scan_out[71]``
     - East
     - 113.104
     - 76.624

Bit 9t + c of ``scan_in`` and ``scan_out`` is chain c of tile t, and bits 72 to
91 are the top's own chains. Every flop is on a chain except the two in
``reset_sync``, 35,595 in all. SDFHx1 has only an inverted output, and a bit
leaves ``scan_out`` inverted after a chain of odd length.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Chains
     - Bits
     - Flops
     - Output
   * - Chain c of tile t, c = 4 or 8
     - 9t + c
     - 393
     - Inverted
   * - Other tile chains
     - 9t + c
     - 392
     - True
   * - Top chains 72, 76, 80, 84 and 88
     - 72 to 91
     - 367
     - Inverted
   * - Other top chains
     - 72 to 91
     - 368
     - True

In the shift mode ``scan_en`` is held high, which also opens every clock gate,
and ``clk`` carries ``shift_clk`` at 10 ns. Capture cycles run in the
functional mode with ``scan_en`` low. The scan shift simulation of the third
release run shifts every chain end to end on the routed netlists.

Sign-off holds ``scan_en`` at one value in each mode and times none of its
changes. With ``scan_en`` freed on the first release run's routed database
(not measured again on the third), it
reaches the farthest tile pin (``u_tile_7``) 5,038 ps after it changes at the
pin at SS, and the tile needs it 983 ps ahead of its own clock pin. The chip
must therefore change ``scan_en`` at least 5.61 ns before the next rising edge
of ``clk`` at the pin, and no sooner than 0.53 ns after the previous one (0.34
ns at FF). Both figures include the clock uncertainty. A change of
``scan_en`` therefore needs at least 6.14 ns between two edges of ``clk``,
which a shift cycle gives and a core clock cycle does not.


Modes and timing
----------------

Modes and corners
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 16 42

   * - Mode
     - Clock
     - Period
     - ``scan_en``
     - Use
   * - ``func``
     - ``core_clk``
     - 888 ps
     - 0
     - Operation and scan capture
   * - ``shift``
     - ``shift_clk``
     - 10 ns
     - 1
     - Scan shift

Both clocks are defined on ``clk`` with 27 ps of setup and 8 ps of hold
uncertainty. The constraints are ``constraints/giewont_mtb_func.sdc`` and
``constraints/giewont_mtb_shift.sdc``. Sign-off times setup and hold in each
mode at SS (0.63 V, 100 C), TT and FF, with 5% early and late derates on cells
and nets and 10% on the SRAMs.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers (Clock).
Inputs are driven by ``BUFx2_ASAP7_75t_R``, and each output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Ports
     - Mode
     - Outside the block, max
     - Outside the block, min
   * - ``in_*``, ``out_*``
     - ``func``
     - 400 ps
     - 0
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 88.8 ps (10% of the period)
     - 0
   * - ``scan_en``
     - ``func``
     - Held low by case analysis
     -
   * - All but ``clk``, ``rst_n`` and ``scan_en``
     - ``shift``
     - 4 ns (40% of the period)
     - 0
   * - ``rst_n``
     - Both
     - One period to the synchronizer, clock latency ignored
     - Not checked

Each stream input goes straight into a flop, and each stream output comes from
a flop, through the reset gate for ``in_ready`` and ``out_valid``. No input
reaches an output through logic alone. The chip must hold the scan ports in the
functional mode. Only 10% of the period is left outside there, because the tile
chains run from the west and east edges across the spine to the far tiles (up
to 450 um).

Results
~~~~~~~

The table gives the worst path of each kind in the top's sign-off of the
third release run. All but the worst hold path end or start at a port.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Check
     - Corner
     - Slack
     - Path
   * - Setup, ``func``
     - SS
     - +4.83 ps
     - ``in_data[208]`` to the beat register
   * - Output setup, ``func``
     - SS
     - +27.2 ps
     - Output register to ``out_data[77]``
   * - Hold, ``func``
     - FF
     - +9.89 ps
     - ``u_digest0_high`` read register to ``u_sequencer.load_data[215]``
   * - Output hold, ``func``
     - FF
     - +42.4 ps
     - Output register to ``out_data[121]``
   * - Setup, ``shift``
     - SS
     - +5,301.3 ps
     - ``scan_in[71]`` to ``u_tile_7`` chain 8
   * - Output setup, ``shift``
     - SS
     - +5,352.7 ps
     - ``u_tile_0`` chain 3 to ``scan_out[3]``

Limits of the views
~~~~~~~~~~~~~~~~~~~

The kit's SRAM views are typical-only, so timing through the SRAMs is derated
by 10% at every corner in place of real slow and fast views. Every figure that
rests on them (the SRAM paths, the top's slack, power and the drop) is an
estimate.

The tile's views give each input's setup and hold as tables over the slew at
the pin (10, 40, 80, 160 and 320 ps), with the tile's own 5% derates, and give
each input a 320 ps transition limit. The third release run's top was built
and signed off on them.

The simulation models of the SRAMs are the project's own, because the kit's
model merges a write into the old word.


Hand-off views
--------------

``make handoff`` writes the files for chip integration from a signed-off
build into ``build/handoff``, one folder for each level (``hash_tile`` and
``giewont_mtb``). It reads the routed databases, sign-off's runs and the own
checks of that build. By default that is this checkout's ``build`` folder, and
``HANDOFF_TILE_WORK``, ``HANDOFF_TOP_WORK``, ``HANDOFF_SIGNOFF`` and
``HANDOFF_CHECKS`` name the folders of another build, with ``HANDOFF_SOURCE``
the checkout it was built from. The run takes about 20 minutes, with two
OpenROAD or sta sessions at a time (17 minutes on the third release build).

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - File in each level's folder
     - Content
     - Written by
   * - ``LEVEL.gds``
     - Layout as signed off. The top's holds the eight tiles.
     - The flow's final stage
   * - ``LEVEL.v``
     - Netlist. The top's instantiates ``hash_tile`` as a cell, so a flat
       netlist needs both levels' files.
     - The flow's final stage
   * - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``, ``LEVEL_TT.spef``
     - The extraction that sign-off timed at SS with maximum RC, at FF with
       minimum RC and at TT. The kit has a single set of RC rules, so the three
       files hold the same extraction.
     - Sign-off
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints by mode that read no other file
     - ``make handoff``
   * - ``LEVEL.lef``
     - Abstract
     - ``make tile-views`` for the tile, ``make handoff`` for the top
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - Timing views at SS, FF and TT
     - ``make tile-views`` for the tile, ``make handoff`` for the top
   * - ``signoff_report.json``, ``signoff.log``
     - Sign-off's report and the summary that it printed
     - ``make signoff``
   * - ``checks.txt``
     - Result of every own check and sign-off step of the build, with the
       result lines of their logs
     - ``make handoff``, from the build's ``build/checks``
   * - ``handoff_checks.txt``
     - Results of the read-back of the constraints and, for the top, of its
       views
     - ``make handoff``
   * - ``manifest.tsv``
     - Size, SHA-256, commit and origin of every file in the folder
     - ``make handoff``

The project's constraints count the port budgets from the mean clock arrival
at the registers, which only the built tree gives. The hand-off constraints
are therefore written by ``write_sdc`` in an OpenROAD session that holds the
routed database, sign-off's extraction at all three corners and propagated
clocks. Each port delay is stated as a number with ``-reference_pin``, and
counts from the arrival at the one register clock pin nearest the mean at all
three corners. The file's opening comment names that pin with its arrivals.
Sign-off times each corner in a session of its own and may count from another
register at each corner, so the worst slack with these constraints can differ
from sign-off's by a few picoseconds: in the third release build the top's
worst func setup reads +7.24 ps with them against sign-off's +4.83 ps (the run
record, Hand-off of the third release build). Times are in ps and capacitances in fF. Each file is read
back in a fresh sta session on the hand-off netlist and SS extraction, and
must give no message and leave no endpoint or port unconstrained, except
where a maximum delay alone bounds it (``rst_n``).

The top's abstract and timing views are written the way ``make tile-views``
writes the tile's, from the routed top with the flow's extraction, which must
equal sign-off's. Each corner takes one OpenROAD session at the SDC's drive
and one at each input slew of 10, 40, 80, 160 and 320 ps, and reads the tile's
views and the SRAMs' Liberty. ``flow/scripts/view_merge.py`` turns each
input's setup and hold into a table over the input slew, adds the shift that
the top's own 5% derates give, and sets a 320 ps transition limit on each
input. ``write_timing_model`` lumps each port's net into the pin
capacitance, which drops the wire's resistance ahead of the load. The session
at the SDC's drive therefore times every output again, without the derates, at
4 fF (the SDC's load) and at 40 fF, and the merge moves each clock-to-output
table onto those two arrivals, linearly in the load between them. No session
drives ``clk``, because ``write_timing_model`` would add that driver's delay
to every arc.

The clock-to-output arcs hold no derates, as a timing model's delays do not.
The reader's cell derates apply to a macro's arcs: in OpenSTA the top SDC's
5% moves the tile output ``u_tile_0/digest_data[0]`` from 489.07 to 513.52 ps
at SS (late) and from 270.84 to 257.29 ps at FF (early). The chip applies its
own OCV to each instance of the block the same way, for example
``set_timing_derate -early -cell_delay 0.95`` and ``-late -cell_delay 1.05``
on the instance, which gives the block's own 5%. The setup and hold
constraints at the inputs are checks, which a cell-delay derate does not
reach, so they carry the block's derates already. Arcs fitted to derated
arrivals would count the derates twice, and at FF would give hold 5% of the
arc too much.

The top's views leave the following out.

* The SRAMs have typical timing only, derated by 10% at every corner, so
  figures that rest on them are estimates. No stream port's path passes an
  SRAM.
* Each output has its latest clock-to-output only. The earliest is up to
  139 ps earlier on ``out_data`` and 278 ps on ``out_valid`` at SS (79 and
  141 ps at FF), so hold at the chip's receiving registers must be checked
  against the routed top, not against the view.
* The arcs count from an ideal edge at ``clk`` and have no table over the
  clock's slew.
* The views are of the functional mode, written as the flow reads its
  constraints, with ``scan_en`` free. Scan shift timing is not in them.
* ``clk``'s clock tree arcs are as ``write_timing_model`` writes them, without
  the derates. They give the clock latency into the macro and take no part in
  its checks when the clock is propagated.
* The supply pins appear in the Liberty as inputs, and no view holds power.

The tile's views are those of ``make tile-views`` for the build, written in
the same way, with the tile's derates in the input constraints and the
clock-to-output arcs fitted to the tile's arrivals, without derates, at 4 and
40 fF. The top's SDC derates them by its own 5%, which equals the tile's.

The read-back checks the top's views. A fresh OpenROAD session reads the
technology LEF, the top's LEF and one corner's Liberty, and a one-instance
netlist made from the ports of ``giewont_mtb.v``, and links it. LEF, Liberty
and netlist must hold the same pins. It derates the instance's cells by 5%
early and late, as the chip would. The session then times the stream ports
with zero external delays: setup and hold at every input at slews of 30, 80
and 200 ps, and clock-to-output at every output into 4 and 20 fF. A second
session times the routed top the same way with sign-off's extraction, the
SDC's derates, ``clk`` undriven and no clock uncertainty. Every arc at every
corner must agree within 2 ps, which is under a tenth of the setup
uncertainty and covers the linear interpolation between the tables' points.
The earliest clock-to-output is reported and not judged. A missing file, a
pin missing in one view, or an arc with no timed path fails the check.

The manifest gives the build's commit for files copied from the build and the
commit that ran ``make handoff`` for files that it wrote. It fails when the
GDS or a tile view is not the one that sign-off judged, or when
``HANDOFF_SOURCE`` does not hold the sources that sign-off judged.


Open items
----------

In the third release run of ``make signoff`` the tile gives SIGNOFF PASS, and
SIGNOFF PASS with ``--release``. The top gives SIGNOFF OPEN, with one open
item, and every own check passes. The table gives the items that were open in
the first release run and where they stand.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 40

   * - Item
     - First release run
     - Limit
     - Third release run
   * - Slew at SS, both modes
     - 2 pins over, 326.0 and 321.6 ps
     - 320 ps
     - Passes: 258.1 ps at worst.
   * - Port register skew
     - ``status_sent`` 47.0 ps after the mean at SS
     - 44.4 ps
     - Passes: 39.95 ps at SS, 33.6 ps at TT, 30.5 ps at FF.
   * - Clock-pin slew at TT
     - Passed
     - 60 ps
     - Passes: 55.7 ps at worst.
   * - Flat timing across both levels
     - Setup -20.6 ps at SS into ``u_tile_0``; hold +2.9 ps at FF
     - 0
     - Passes: setup +7.2 ps at SS (+12.3 ps into the tiles), hold +2.9 ps
       at FF.
   * - N-well taps in sign-off
     - 1,040 wells inside the tiles counted without their taps
     - 0
     - Open, the same 1,040. A fault of the sign-off command, which counts
       the wells inside each tile but credits only the top's own taps. The
       project's own check finds a tap in each of the 2,632 n-wells of the
       merged layout.

``signoff run --release`` on the same build gives SIGNOFF PASS for the tile
and SIGNOFF FAIL for the top, on the n-well item alone, since the release bars
allow no open item. Every other check of the top passes at both bars.

Also open, and outside the sign-off verdict:

* The routing ECO (``TOP_ECO_ROUTE``) is off, and the release build did not
  need it: no pin over the slew limit and no port register outside the band
  were left after the threshold-voltage ECO.
* One mutant of the top survives every bench run without a proof of
  equivalence, the leaf buffer's write enable held high (Giewont-MTB Design
  Review, Mutant survivors).
* The locked planned cell counts are twice the specification's estimates, and
  the bench takes longer than its 40 s aim (``signoff/pending``).
