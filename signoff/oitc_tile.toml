include = "signoff/oitc_tile.limits.toml"
design = "designs/oitc_tile.json"

[files]
synth = "build/oitc_tile/1_synth.v"
odb = "build/oitc_tile/13_final.odb"
gds = "build/oitc_tile/oitc_tile.gds"

# power and IR drop in the virus run's steady window, as at the top; over the whole run, warm-up and
# drain included, the tile's power read 6.57 mW against 13.62 mW in the window
[power]
mode = "func"
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[mode]]
name = "func"
sdc = ["sdc/oitc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/oitc_tile_shift.sdc"]

# the tile's port budgets, derived in the specification, section Tile port budgets
[[timing.port]]
name = "frag*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bank*_rdata*"
input_ns = [0.060, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bank*"
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tile*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the synthesized flops after the floorplan and are stitched by location after global placement"

# the tile pin order of the integration notes, copied from the views stage by make tile-pin-order
[[rebuilt]]
committed = "doc/oitc_tile_pin_order.csv"
built = "build/oitc_tile/oitc_tile_pins.csv"
