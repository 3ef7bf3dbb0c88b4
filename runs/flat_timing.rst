Flat timing on one joined extraction
====================================

``make check-flat`` times both levels flat in OpenSTA, on sign-off's netlists
and extractions of the tile and the top. Until this change it read the tile's
SPEF once for each copy (``read_spef -path u_tile_N``) and then the top's. A net
that crosses a tile's edge is one net in the flat design, but each level's SPEF
holds only its own half of it: the top's ends at the tile pin, and the tile's
starts at its port. Neither network holds both the driver and the leaf load, so
OpenSTA gave those loads no wire delay. The check reported the 1,859 nets as
"partly" annotated and went on.

On the third pass's top after the threshold-voltage ECO this hid 118.2 ps of
wire from ``wire4226/Y`` to ``u_tile_6/hold5488/A`` at FF (a 4.2 kOhm, 46 fF
route to ``u_tile_6/scan_in[5]``). That is the -24.6 ps hold miss on
``scan_in[59]`` that the run records of the third pass could not explain.

Fix
---

``scripts/spef_stitch`` writes one flat SPEF from the top's SPEF and the tile's.
Each tile net is renamed under every tile instance, and each top net that
reaches a tile pin takes in the tile's port net, joined at one node where the
pin was. Its connection list keeps only the real driver and leaf loads. It stops
on any line it does not parse. ``scripts/flat_timing.tcl`` reads that one file,
and the annotation check now fails on any partly annotated net. It also prints
the worst paths anywhere, not only those through the tile pins.

The check was run on a copy of the tile's SPEF without the D_NET of
``scan_in[5]``. It failed as it should: ``FAIL flat timing: 8 nets reach 8 loads
off their parasitic networks``.

Result
------

Both runs read the same inputs: the release run's tile (sign-off outputs of
``71ec257``) and the third pass's top after the ECO (``runs/top_eco.rst``), at two
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - per-level SPEFs
     - joined SPEF
   * - partly annotated nets
     - 1,859
     - 0
   * - func SS setup
     - +11.0 ps
     - -16.2 ps (-50.8 ps on 5 endpoints)
   * - func SS hold
     - +3.1 ps
     - +3.1 ps
   * - func FF hold
     - -24.6 ps (-199.6 ps in all)
     - -6.5 ps (-41.8 ps in all)
   * - shift SS setup
     - +5,385.6 ps
     - +5,277.7 ps
   * - shift FF hold
     - -24.6 ps
     - -6.5 ps
   * - ``scan_in[59]`` into ``u_tile_6``, FF hold
     - -24.6 ps
     - +127.8 ps
   * - tile minus top clock arrival, SS / FF
     - -1.9 / -0.9 ps
     - +7.8 / +5.6 ps

The shift figures of the joined run come from a copy of the script with added
path reports, not from ``make check-flat`` itself.

The check still fails, now on real misses. The setup miss runs from
``u_west_stage/load_data_out[214]`` through ``place9549`` (BUFx6f, 52.6 fF) into
``u_tile_0/u_ctrl/bank_load_data[214]``. At the tile pin its slew is 303.5 ps at
SS. The tile's timing view gives the pin a scalar setup time (40.2 ps), worked out
with a BUFx2 at the input, so the top's sign-off reads +42.6 ps on the same path.
Flat timing gives -16.2 ps, because the tile's first buffer (``hold6783``) then
takes 185.2 ps with its wire. The top's repair sees no slew limit at a tile pin,
since the view carries none. The hold miss lies inside the top, from
``u_stream_ingest.beat[104]`` to ``leaf_write_data[104]``, the path family of the
top's own -4.0 ps hold miss.

Open
----

* The tile's views need a transition limit on their input pins, and a setup time
  worked out at that slew, so that the top's repair keeps the nets into the tiles
  sharp. On the same top at SS, 2,445 of the 2,624 tile input pins see more than
  80 ps and 2,062 more than 120 ps, up to 586.4 ps at ``u_tile_3/uop_const[18]``,
  and neither the views nor sign-off's electrical check set a limit there. The
  median is 201 ps (90th percentile 337 ps); the broadcast micro-op pins
  (``uop_const``, ``uop_code``) are the slowest, at a median of 267 and 255 ps,
  and the load bus (1,984 pins) sits at 183 ps. A
  slow view written from the same routed tile with a fixed 80 ps at every input,
  in place of the BUFx2 drive, moves the pins' setup times by -45.2 to +18.6 ps
  (median +6.0 ps): the drive's own delay no longer counts into the time. Not
  done yet, since it changes the views and so the top's build.
* OpenSTA drops coupling capacitance on the tile-side leaf pins of the joined
  nets, about 3 fF across a tile's 369 port nets. The capacitance at the joints
  is measured in the record of the release run below.
* The stitch takes 93 s and writes a 613 MB SPEF for each mode. A mode took 24
  to 28 minutes at two threads beside the routing runs, with 6.7 GB.
* Reading the top's SPEF first and then each tile's with ``-path`` also left no
  partly annotated net in this OpenSTA. That rests on the order of the reads, not
  on a documented option, and no timing was run that way.

Capacitance at the joints, release run
======================================

The release run's ``make check-flat`` misses setup by 20.6 ps at SS on the
load bus, from ``u_west_stage/load_data_out[199]`` into
``u_tile_0/u_ctrl/bank_load_data[199]``. A double count of capacitance where
the joined SPEF meets a tile pin was suspected of making flat timing
pessimistic there. These figures come from the release run's databases and
sign-off outputs (the flow of ``f740410``).

What the joint holds
--------------------

The stage bit reaches ``u_tile_0`` and ``u_tile_4`` on ``net9545``, driven by
``place9546`` (BUFx3). The top's SPEF gives the net 24.2539 fF, and the tile's
SPEF gives its port net ``load_data[199]`` 2.7018 fF, so the joined net must
hold 29.6575 fF. It holds exactly that. Neither SPEF contains pin capacitance
(``PIN_CAP NONE``). Each extraction puts the capacitance of its own end of the
route on the pin node, and the stitch adds both at the one joint node.

.. list-table::
   :header-rows: 1

   * - at ``u_tile_0/load_data[199]``
     - metal (top coordinates)
     - capacitance at the pin node
   * - top's extraction
     - M3 from y 173.772 to the pin centre at 174.057 um
     - 0.0114 fF
   * - tile's extraction
     - M3 from y 174.052 to its via at 174.148 um
     - 0.0053 fF
   * - pin shape
     - M3, 18 x 37 nm
     - none in either file

The two stubs are different metal, and they overlap on the pin shape for 5 nm
only. OpenSTA adds the leaf pins' own capacitance (two BUFx2 inputs, 1.013 fF)
and nothing for the tile's hierarchical pin. In the flat run ``report_net``
reads 29.573 fF of wire and 1.013 fF of pins, since it drops 0.084 fF of
coupling at the two buffer pins (noted above). The top's sign-off sees the same
load through the view, 24.2539 fF and 3.2083 fF at each tile pin, 30.67 fF in
all.

To bound the effect, ``net9545`` alone was timed at SS in OpenSTA with an
85.9 ps input slew.

.. list-table::
   :header-rows: 1

   * - joint capacitance
     - net
     - ``u_tile_0/hold6425/Y``
   * - as joined
     - 29.6575 fF
     - 191.64 ps
   * - without the tile's 0.0053 fF at both joints
     - 29.6469 fF
     - 191.60 ps
   * - without any capacitance at either joint node
     - 29.2394 fF
     - 190.26 ps

Over all 2,945 joined pins the tile's own capacitance at the joint nodes is
91.98 fF, at most 0.292 fF at one pin, and that is the most that both
extractions can hold twice. The joint accounts for 0.04 ps on the worst path,
so the stitch keeps it as it is.

Check
-----

``scripts/spef_stitch`` now reads the joined file back. Every net that crosses
a tile's edge must hold exactly the capacitance of its top half and of each
tile half, and its ``*D_NET`` total must match the capacitances listed, or the
stitch fails and flat timing stops. It prints the sum and the tile's
capacitance at the joints.

The check was run on a small case made from the two halves of ``net9545``,
with the coupling to other tile pins left out, and passed. A copy of the stitch
that writes the tile's capacitance at each joint node a second time (0.0106 fF
on this net) failed as it should::

  FAIL spef stitch: joined_stitch_twice.spef: net *15329 holds 29.2644 fF (total 29.2538 fF), and its halves 29.2538 fF

It failed in the same way when the copy also raised the total. Read back with
the new check, the release run's own joined SPEF passes::

  spef stitch: 1839 joined nets hold 49743.1 fF, each exactly the sum of its halves
  spef stitch: the block's own capacitance at its 2945 joined pins is 91.98 fF, at most 0.292 fF at one

Before and after
----------------

``make check-flat`` was run again on the release run's inputs with the new
stitch, at two threads. The joined SPEF is byte for byte the one of the
release run.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - new stitch
   * - func SS setup
     - -20.6 ps (-69.4 ps in all)
     - -20.6 ps (-69.4 ps in all)
   * - func SS hold
     - +20.6 ps
     - +20.6 ps
   * - func FF setup
     - +198.2 ps
     - +198.2 ps
   * - func FF hold
     - +2.9 ps
     - +2.9 ps
   * - shift SS setup
     - +5,278.5 ps
     - +5,278.5 ps
   * - shift FF hold
     - +2.9 ps
     - +2.9 ps

The check still fails in the func mode, and the miss stays in
``signoff/pending``. The paths below were read in a separate OpenSTA session
on the same joined SPEF, with the same libraries and SDC as the check.

The load bus path
-----------------

The five worst setup endpoints at SS all lie on the load bus into the tiles.

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack, 5% OCV
     - slack, no derate
   * - ``u_tile_0/u_ctrl/bank_load_data[199]``
     - -20.6 ps
     - +81.2 ps
   * - ``u_tile_3/u_ctrl/bank_load_data[37]``
     - -18.1 ps
     - +83.6 ps
   * - ``u_tile_0/u_ctrl/bank_load_data[237]``
     - -13.1 ps
     - +86.7 ps
   * - ``u_tile_0/u_ctrl/bank_load_data[189]``
     - -13.0 ps
     - +87.3 ps
   * - ``u_tile_0/u_ctrl/bank_load_data[244]``
     - -4.6 ps
     - +94.8 ps

At SS the worst path spends 106.0 ps from the clock to ``QN`` of the stage
register, 483.7 ps from there to the first cell in ``u_tile_0``, and 206.5 ps
in five buffers inside the tile. Three things add up to the miss. The stage
register sits 237 um east of its farthest tile pin and reaches it through five
stages. Four hold buffers behind the pin take 183.2 ps at SS, although the top
leaves the same path +302.9 ps of hold at FF. The 5% OCV on about 640 ps of
clock that launch and capture do not share costs 63.9 ps after CRPR, and the
derate on the data path 37.9 ps more.

Inside the tile
~~~~~~~~~~~~~~~

The 248 ``load_data`` pins sit on the south edge of the tile between x 82.7
and 100.4 um, about 72 nm apart. The ``u_ctrl/bank_load_data`` registers that
they feed fill the bottom rows (y 1.5 to 5.0 um) from x 10.2 to 108.1 um, so a
register sits a median 15.7 um from its pin and at most 86.4 um. Bit 199 has
its pin at (97.0, 0.0) and its register at (103.0, 1.5), 7.5 um apart, but its
chain of five buffers runs 50.0 um of route.

.. list-table::
   :header-rows: 1

   * - cell
     - placed at (um)
     - put in by
     - SS delay and the wire before it
   * - ``hold6425``
     - (98.2, 12.3)
     - hold repair after CTS
     - 79.6 + 42.1 ps
   * - ``hold4857``
     - (106.4, 5.3)
     - hold repair after CTS
     - 41.5 + 1.1 ps
   * - ``hold6426``
     - (110.7, 1.8)
     - hold repair after CTS
     - 30.0 + 0.7 ps
   * - ``input119``
     - (110.3, 2.6)
     - port buffering in global placement
     - 20.6 + 0.1 ps
   * - ``hold4858``
     - (111.5, 1.8)
     - hold repair after CTS
     - 32.1 + 0.1 ps

The input buffer comes from the port buffering of the tile's global
placement (``Inserted 327 BUFx2_ASAP7_75t_L input buffers``). The four hold
buffers come from the repair in the tile's post-CTS hook (``Found 1330
endpoints with hold violations``, ``Inserted 2228 hold buffers``), which reads
the tile SDC against the built tree with a hold margin of 10 ps. That SDC sets
``set_input_delay -min 0`` at the mean clock arrival, whose reference is
``u_ctrl/row_constant[1]``. At FF in a tile session on sign-off's extraction
that register's clock arrives at 149.8 ps, and the data reaches the pin at
154.7 ps behind the SDC's driving cell. The clock of ``bank_load_data[199]``
arrives at 195.7 ps, and with 8 ps of uncertainty and 3.8 ps of hold time the
path must take 52.7 ps. The five buffers give it 71.6 ps, and the slack is
+18.9 ps. Of the 248 bits, 142 carry four hold buffers, 7 carry five, and the
worst (``bank_load_data[119]``) has +2.8 ps.

The top gives much more. At FF in flat timing the same bit reaches
``u_tile_0/hold6425/A`` at 684.6 ps, against 471.1 ps for the capture clock,
and the hold slack is +302.9 ps. The cell delays of the four hold buffers
take 74.4 ps of that at FF, and 183.2 ps at SS. Part of the 79.6 ps of
``hold6425`` at SS belongs to the 207.3 ps slew that arrives from the top,
which any first cell behind the pin would see.

In the top
~~~~~~~~~~

The ``load_data_out`` registers of ``u_west_stage`` are placed in the spine
from x 215.6 to 357.2 um, mostly east of the die's centre at 248.1 um, while
the four tiles they feed span x 2.1 to 243.2 um. Bit 199 starts at (336.5, 105.4) and its farthest pin
(``u_tile_0``) is at (99.1, 174.1), 237 um west and 69 um north. The tree has
five stages.

.. list-table::
   :header-rows: 1

   * - stage
     - drives
     - routed
     - delay at SS
     - slew at its output
     - slew at the next input
   * - register ``QN`` (SDFHx1)
     - 3.4 fF
     - 5.4 um
     - 106.0 + 0.7 ps
     - 61.7 ps
     - 61.7 ps
   * - ``u_west_stage/_637_`` (INVx4)
     - 28.0 fF
     - 148.7 um to ``place9548``, 108.9 um away
     - 52.1 + 45.8 ps
     - 127.5 ps
     - 178.9 ps
   * - ``place9548`` (BUFx5)
     - 25.9 fF
     - 112.2 um to ``place9547`` (20.7 um), ``u_tile_5`` (31.4 um) and ``u_tile_1`` (68.6 um)
     - 105.0 + 6.6 ps
     - 94.2 ps
     - 95.4 ps
   * - ``place9547`` (BUFx5)
     - 23.9 fF
     - 134.5 um to ``place9546``, 122.3 um away
     - 72.2 + 52.4 ps
     - 85.9 ps
     - 172.2 ps
   * - ``place9546`` (BUFx3)
     - 30.6 fF
     - 102.2 um to ``u_tile_4`` (14.4 um) and ``u_tile_0`` (90.0 um)
     - 106.8 + 42.1 ps
     - 172.6 ps
     - 207.3 ps

The second figure of each delay is the wire to the next cell. ``u_tile_1`` and
``u_tile_5`` hang on ``place9548`` and meet setup with +270.7 and +264.4 ps,
while ``u_tile_4`` (+6.4 ps) and ``u_tile_0`` (-20.6 ps) sit two stages
further on. The second worst path, from ``u_east_stage/load_data_out[37]``
into ``u_tile_3``, is alike: the register drives 15.8 fF itself (251.3 ps of
slew, 185.0 ps), and ``u_tile_3`` puts five hold buffers and an input buffer
behind the pin.

On-chip variation
~~~~~~~~~~~~~~~~~

The launch and capture clocks part at ``clock_root/Y``, 93.0 ps after the
clock edge. From there the launch clock runs through 14 delay buffers and the
spine register tree to the stage register at 728.8 ps without derates. The
capture clock runs through the spine macro tree and five alignment buffers to
the tile's first clock buffer at 455.0 ps, and through the tile's own tree to
the register at 733.0 ps. The tiles' clock pins see 444.9 to 473.2 ps at SS,
and the tile's mean insertion is 311.8 ps (``make check-clocks``). The same path was
timed with each derate alone.

.. list-table::
   :header-rows: 1

   * - derates
     - launch clock
     - capture clock
     - CRPR
     - slack at SS
   * - none
     - 728.8 ps
     - 733.0 ps
     - 1.9 ps
     - +81.2 ps
   * - data path only
     - 728.8 ps
     - 733.0 ps
     - 1.9 ps
     - +43.3 ps
   * - clock paths only
     - 765.3 ps
     - 696.4 ps
     - 11.1 ps
     - +17.3 ps
   * - both (the check)
     - 765.3 ps
     - 696.4 ps
     - 11.1 ps
     - -20.6 ps

The derates cost 101.8 ps on this path. The data path takes 37.9 ps of it. The
clock paths take 73.1 ps (36.5 ps late at launch and 36.6 ps early at
capture), of which the common path returns 9.2 ps through CRPR, so the clocks
cost 63.9 ps net. That is the derate on about 640 ps of clock on each side
below ``clock_root``. The 1.9 ps of CRPR without derates is the difference
between the late and early arrivals at ``clock_root/Y`` (93.0 and 91.1 ps).

Not run
-------

The path figures, the derate splits and the one-net bound come from OpenSTA
sessions outside ``make check-flat``, on the same inputs. The tile-level hold
figures rest on sign-off's extraction, not on the placement estimate that the
repair used. Timing without the hold buffers was not run, and no design change
was made.

The port budgets' reference in flat timing
==========================================

In the second release run of ``make signoff`` check-flat missed func setup at
SS by less than 0.05 ps on ``in_data[208]`` into ``u_stream_ingest.beat[208]``,
an input-port path that the top's sign-off passed at +6.98 ps. The two timed
the same path from different references. The top's SDC counts the port
budgets from the register nearest the mean clock arrival (``at_mean_arrival``).
Sign-off reads the SDC on the top, where every register is the top's own.
Flat timing read the same SDC on the flat design, where the mean took in the
tiles' 28,240 registers as well, whose mean arrival at SS is 4.3 ps later than
the top's 7,364. The reference moved later by about 3.4 ps, and every input
budget with it.

The port budgets are the block's: the integration notes give them from the
mean at the top's registers, and the chip's tree is balanced against that
mean. Flat timing must count them the same way. Since ``8cba3a5`` the top's
SDC takes its reference from a procedure named in ``::top_port_reference``
when one is set, and from ``at_mean_arrival`` otherwise, so sign-off and the
flow read it as before. ``scripts/flat_timing.tcl`` sets that procedure to one
that ranks only the registers outside the tiles, by the rule of
``at_mean_arrival``: the register nearest the mean at every corner. It prints
the register and both means. ``FLAT_PORT_REFERENCE=all`` keeps the old rule.

Both rules were run on the third release build (``8cba3a5``), func mode; the
new rule inside ``make signoff``, the old one afterwards on the same inputs at
three threads.

.. code-block:: text

   flat timing: core_clk port budgets count from u_west_stage/load_data_out[162]$_DFF_P_/CLK, 0.1 ps off
                the mean of the top's 7364 registers: SS 723.3 ps (all registers 726.7 ps),
                FF 417.4 ps (all registers 423.3 ps)

.. list-table::
   :header-rows: 1

   * - figure
     - every register (``FLAT_PORT_REFERENCE=all``)
     - the top's registers (the check)
   * - func SS setup, worst
     - +0.6 ps, ``in_data[208]`` to ``u_stream_ingest.beat[208]``
     - +7.2 ps, ``u_digest_collector.deliver_buffer`` to ``out_data[124]``'s register
   * - func SS hold
     - +20.6 ps
     - +20.6 ps
   * - func FF hold
     - +2.9 ps
     - +2.9 ps
   * - top sign-off, func SS setup
     - +4.83 ps on ``in_data[208]``
     - +4.83 ps on ``in_data[208]``

With the new rule the worst flat path is inside the top, and the input paths
read as they do at sign-off. The worst path into a tile is +12.3 ps. The shift
mode passes under both rules (+5,308.5 ps setup at SS, +2.9 ps hold at FF with
the new rule).

The old rule's run was not repeated for the shift mode. The new procedure's
own failures (no register outside the tiles, every such register clocked
inverted) have not been seen to fire on a bad input in this build.
