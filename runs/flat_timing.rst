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
  nets, about 3 fF across a tile's 369 port nets. Pin-shape capacitance at each
  joint counts in both extractions (0.03 to 0.05 fF).
* The stitch takes 93 s and writes a 613 MB SPEF for each mode. A mode took 24
  to 28 minutes at two threads beside the routing runs, with 6.7 GB.
* Reading the top's SPEF first and then each tile's with ``-path`` also left no
  partly annotated net in this OpenSTA. That rests on the order of the reads, not
  on a documented option, and no timing was run that way.
