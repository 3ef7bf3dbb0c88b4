Tile routing
============

Four routing runs of the 48-entry tile (3,530 flops in nine chains) decided
the repair after global route in ``flow/hash_tile/post_global_route.tcl``.
All four start from the same placement and clock tree (mean clock arrival
301.9 ps slow and 171.4 ps fast at the tree), and global route had no overflow
in any of them (M3 the fullest at 59.2%). The router ran at four threads. Try 3
is the routed tile in use.

Try 1: parasitics read low
--------------------------

The hook repaired slew, setup and hold on global-route parasitics, then slew
and setup once more after the hold buffers. Global route ended at +1.03 ps
setup and +10.05 ps hold. Detailed routing took 25 minutes and reached 0
violations in its 9th iteration. The final report, with one extraction read
for each corner, then gave -61.90 ps setup (TNS -1,214 ps) and over 300
slew misses, all on read-decode nets of the register file:

::

   u_regfile/_10804_/A3                  320.00  376.73  -56.73 (VIOLATED)

The estimate was low on these nets. On ``u_regfile/_03953_`` global
route gave 17.76 fF of wire and 309.7 ps of slew, and extraction 23.05 fF and
376.7 ps. Clock arrival agreed (311.4 ps mean at global route, 309.9 ps
extracted). The worst path ran from the address copy
``u_ctrl/g_ab_copy[0].a[2]`` through the A-port decode (INVx2 at 37 fF, OR4x1
at 31 fF and 330 ps of slew) into ``u_regfile/g_ab_slice[0].a[7]``. The hook
now raises the M2 to M5 capacitance by 1.2 for its own repairs. A sign-off
run on a copy of this layout passed drc, lvs, routing, placement and grid,
with 12,672 markers in 11 rules that stock blocks also break.

Try 2: margins
--------------

With the capacitance raised, global route buffered 45 slew misses and ended
at +0.51 ps setup and +10.01 ps hold. Routed, the same path missed by a few
picoseconds, and sign-off on a copy agreed:

::

   fail setup/func/SS: -0.00236 ns, u_ctrl/g_ab_copy[0].a[2]$_DFF_P_/QN to
        u_regfile/g_ab_slice[0].a[7]$_DFF_P_/D; 2 of 7131 endpoints miss
   fail slew/func/SS: 35 pins over; worst u_regfile/_10109_/C 0.3338 ns (at most 0.32)

The launch clock was 326 ps and the capture clock 279 ps. The hook's slew and
capacitance repair now takes 10% margins, and its setup repair a 15 ps
margin.

Try 3: routed tile in use
-------------------------

Global route placed 164 buffers on 74 nets and 77 hold buffers, and ended at
+15.09 ps setup and +10.01 ps hold. Detailed routing took 26 minutes and
reached 0 violations in its 8th iteration. The final figures are in the
table below, with no slew, capacitance or fanout miss and a minimum period of
870.1 ps. The stock final report gives +2.52 ps hold, because it reads the
extraction once and leaves the fast corner on the slow corner's parasitics.
The hook's corner report reads it for each corner.

The worst hold is a scan path between two branches of the tree
(``u_mds/g_second[0].rows[274]`` through two hold buffers, clocks at 157 and
211 ps at the fast corner). Routing took about 5 ps of the 10 ps margin, which
leaves little for flat timing at the top. A sign-off run on a copy of this
layout passed placement, grid, lvs, routing, electrical, parasitics, slack,
corners, exceptions, constrained, clocks, sdc, drc, power and ir.

Try 4: hold margin, stopped
---------------------------

Try 4 repaired hold to 15 ps at global route. The tile was rebuilt from
synthesis in a clean folder at four threads. Its placement and clock-tree
databases were bit-identical to those of try 3 (``3_place.odb`` sha1 208cc8e4,
``4_cts.odb`` sha1 f8285efc). The hold repair could not reach the margin
everywhere:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global route ended at -0.64 ps setup and +12.97 ps hold, so the hold margin
cost about 16 ps of setup. Detailed routing fell to 3 violations after its
16th iteration and stayed there to the 31st, when it was stopped during the
32nd, an hour after it started. All three touch VDD within 2 um of each other
(x 105.0 um, y 5.6 to 7.3 um):

::

   violation type: Short          srcs: net:VDD net:net5075  on Layer M3
   violation type: Short          srcs: net:VDD net:net6392  on Layer M4
   violation type: Metal Spacing  srcs: net:VDD net:net5073  on Layer M4

The hook went back to the settings of try 3, with setup repaired to 15 ps and
hold to the flow's margin of 10 ps.

Results
-------

Setup and TNS are at the slow corner and hold at the fast corner, after
routing with extracted parasitics. Router violations are those left at the
end of detailed routing. Cell area excludes fill, and utilization is over the
7,926 um2 core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Try 1
     - Try 2
     - Try 3
     - Try 4
   * - Setup at global route (ps)
     - +1.03
     - +0.51
     - +15.09
     - -0.64
   * - Hold at global route (ps)
     - +10.05
     - +10.01
     - +10.01
     - +12.97
   * - Router violations
     - 0
     - 0
     - 0
     - 3, stopped
   * - Setup, slow (ps)
     - -61.90
     - -2.36
     - +17.90
     -
   * - TNS, slow (ps)
     - -1,214
     - -4.16
     - 0
     -
   * - Hold, fast (ps)
     - +4.35
     - +5.06
     - +4.77
     -
   * - Slew misses
     - over 300, worst 376.7 ps
     - 34, worst 333.8 ps
     - 0
     -
   * - Cell area (um2)
     - 4,547
     - 4,554
     - 4,566
     -

Try 3 at both corners, from the hook's corner report:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock arrival, mean
     - Clock arrival, registers
   * - Slow
     - +17.90 ps
     - +15.34 ps
     - 311.8 ps
     - 269.2 to 344.6 ps
   * - Fast
     - +169.00 ps
     - +4.77 ps
     - 176.9 ps
     - 151.3 to 196.9 ps

The cell area of try 3 is 4,566 um2, 57.6% of the core.

Not checked
-----------

The committed flow is taken to rebuild try 3 because placement and the clock
tree came out bit-identical at four threads. Global and detailed routing were
not run again with the settings of try 3 to prove it. No full sign-off run has
been made on try 3. The gate-level runs of its netlists are in the bench window
record.
