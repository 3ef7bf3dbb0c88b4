Cell counts at first synthesis
==============================

Tile
----

The flow's own synthesis (``make tile-synth``, hierarchical, LVT and RVT, ASAP7
slow corner). The per-unit split is from the hierarchical netlist at 40 entries.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``mds_row``
     - 11,246
     - 1,131
   * - ``tile_regfile``
     - 6,887
     - 1,333
   * - ``mul_reduce``
     - 6,810
     - 362
   * - ``const_add``
     - 712
     - 37
   * - ``tile_ctrl``
     - 685
     - 329
   * - whole tile, RF_DEPTH 40
     - 26,412
     - 3,192

The register-file depth was then set from the whole-tile count:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - clock gates
   * - RF_DEPTH 40
     - 26,412
     - 3,192
     - 63
   * - RF_DEPTH 48
     - 27,071
     - 3,440
     - 71
   * - RF_DEPTH 48 with copied port registers
     - 28,046
     - 3,530
     - 71

48 entries, the deepest the plan allows, come nearest the planned 28,000
cells. The tile places 28,487 instances, 1,105 of them taps.

Top
---

Yosys with the tiles and SRAMs as black boxes (``synth``, ``dfflibmap`` and
``abc`` on the RVT slow-corner libraries), on the top RTL of the first full
simulation:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``job_scheduler``
     - 6,196
     - 1,978
   * - ``digest_collector``
     - 5,185
     - 2,642
   * - ``stream_ingest``
     - 1,591
     - 542
   * - ``sequencer``
     - 1,089
     - 401
   * - ``broadcast_stage`` (each of two)
     - 457
     - 448
   * - ``config_decoder``
     - 447
     - 112
   * - SRAM wrappers (six and one)
     - 6 x 132 + 36
     -
   * - whole top
     - 16,591
     - 7,381

The flow's own synthesis of the top gives 20,940 cells, of which 1,459 are
buffers and ties. The plan estimated 14,000; the job table and the corner turn
are the largest parts, and both are set by the architecture (sixteen entries,
8 x 8 x 31 bits).
