include = "signoff/hash_tile.limits.toml"
design = "designs/hash_tile.json"

[files]
synth = "build/hash_tile/results/asap7/hash_tile/base/1_2_yosys.v"
odb = "build/hash_tile/results/asap7/hash_tile/base/6_final.odb"
gds = "build/hash_tile/results/asap7/hash_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hash_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hash_tile_shift.sdc"]

# tile ports are registered at the edge, with 60% of the period outside the tile
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5328]
output_ns = [0.0, 0.5328]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# The sequencer sends one fixed program, so this bench drives the tile's own ports, where every
# entry can be read on every port, W0 and W1 can write one entry, and a constant can be p.
[[extra_bench]]
top = "hash_tile_ports_tb"
files = ["tb/hash_tile_ports_tb.sv"]
plusargs = ["+test=registers", "+test=arithmetic"]
