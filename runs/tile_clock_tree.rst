Tile clock tree and global route (trial)
========================================

These runs started from the 40-entry placed tile (-4.6 ps at placement), before
the tile grew to 48 entries, and stopped at global route. They decided the
tree and routing settings now in ``flow/hash_tile/``.

Clock tree
----------

The stock tree (BUFx12 list, ``set_wire_rc -clock -layer M5``) put the 63
clock gates on a macro tree. After the post-tree repair, with the SDC read
again so that the port budgets follow the tree, setup was +0.08 ps and hold
+9.85 ps against a 10 ps margin, at the cost of 2,178 hold buffers (1,025
endpoints, mostly input ports against the mean-arrival reference and scan SI
paths). The mean clock arrival was 267.0 ps slow and 150.8 ps fast.

Global route
------------

The closing notes' layer adjustments (0.6, 0.45, 0.2, 0.15 on M2 to M5)
derated M2 by 64.7% and M3 by 49.4% (GRT-0053), and the congestion iterations
did not converge in ten minutes. Trial routes on the tree database without
repair compared two settings:

.. list-table::
   :header-rows: 1

   * - adjustment M2 / M3 / M4 / M5
     - overflow
     - usage M2 / M3 / M4 / M5
     - wire length
   * - 0.25 on every layer
     - 0
     - 47.8 / 56.8 / 28.8 / 25.1%
     - 262 mm
   * - 0.35 / 0.3 / 0.15 / 0.1
     - 0
     - 51.0 / 58.3 / 28.4 / 24.4%
     - 256 mm

The second was taken. Global route with repair then had no overflow (M3 the
fullest at 60.1%) and reached +0.19 ps before the incremental route, but the
stage report after it read WNS -86.0 ps, TNS -635 ps and hold -51.5 ps at
57.7% utilization.

The cause is the tree. On global-route parasitics the registers spread from 255
to 382 ps at the slow corner, the register file most. The leaf nets of the
register-file entry gates span the whole region (nine sinks, 25 fF, 123 ps of
slew at a flop, over the kit's 60 ps), and the input ports' reference pin,
chosen at the tree, moved from the mean to 363 ps, so input paths that had hold
buffers then failed setup. The next run clusters the gates within 20 um with
leaves of at most five sinks (``flow/hash_tile/pre_cts.tcl``) and drops the
tree's spacing rule, which stopped the incremental router (GRT-0183).

That tree was then built on the 48-entry tile and routed, as the Tile
routing record gives.
