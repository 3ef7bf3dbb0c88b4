# the platform's clock wire estimate is for thin metal, while the tree runs on M4 and M5
set_wire_rc -clock -layer M5

# Each register file entry has its own gate, so the gates and their flops are spread over the
# whole region. Leaves of five sinks and gates clustered within 20 um keep the clock slew at the
# flops under 60 ps on routed wires.
set_cts_config -macro_clustering_size 4 -macro_clustering_max_diameter 20
set_max_fanout 5 [current_design]

# the incremental router of the later repairs fails on clock nets with a spacing rule (GRT-0183)
set_cts_config -apply_ndr none
