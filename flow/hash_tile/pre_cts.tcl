# the platform's clock wire estimate is for thin metal, while the tree runs on M4 and M5
set_wire_rc -clock -layer M5

# every register file entry has its own gate, so the gates are spread over the whole region
set_cts_config -macro_clustering_size 4 -macro_clustering_max_diameter 20

# the tree builder takes its leaf fanout from the design's limit
set_max_fanout $::env(TILE_CLOCK_FANOUT) [current_design]
