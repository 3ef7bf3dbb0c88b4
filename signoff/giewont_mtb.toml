include = ["signoff/giewont_mtb.limits.toml", "signoff/giewont_mtb.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/giewont_mtb/results/asap7/giewont_mtb/base/1_2_yosys.v"
odb = "build/giewont_mtb/results/asap7/giewont_mtb/base/6_final.odb"
gds = "build/giewont_mtb/results/asap7/giewont_mtb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/giewont_mtb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/giewont_mtb_shift.sdc"]

# scan ports have no budget in the specification; the chip holds them in this mode, so 10% is left outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0888]
output_ns = [0.0, 0.0888]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "hash_tile"
lef = "build/hash_tile/views/hash_tile.lef"
gds = "build/hash_tile/results/asap7/hash_tile/base/6_final.gds"
report = "build/signoff/hash_tile/report.json"
lib = { slow = "build/hash_tile/views/hash_tile_slow.lib", fast = "build/hash_tile/views/hash_tile_fast.lib", typical = "build/hash_tile/views/hash_tile_typical.lib" }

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
reason = "the top's flops are swapped to scan flops after floorplan and stitched into chains 72 to 91 after global placement; the RTL ties those scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
stages = 2
reason = "rst_n is asynchronous at the pin and enters only the two plain flops of reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
stages = 2
reason = "reset_sync stays out of the scan chains, so shift mode keeps the same two-flop synchronizer"
