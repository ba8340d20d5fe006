include = ["signoff/oitc_top.limits.toml", "signoff/oitc_top_bumps.toml"]
design = "design.json"
patience = 4

[vars]
tile_lef = "build/oitc_tile/oitc_tile.lef"
tile_gds = "build/oitc_tile/oitc_tile.gds"
tile_slow = "build/oitc_tile/oitc_tile_slow.lib"
tile_typical = "build/oitc_tile/oitc_tile_typical.lib"
tile_fast = "build/oitc_tile/oitc_tile_fast.lib"

[files]
synth = "build/oitc_top/1_synth.v"
odb = "build/oitc_top/13_final.odb"
gds = "build/oitc_top/oitc_top.gds"

# power from the power-virus run of the testbench, between the figures it prints; the bump sources
# come from the generated file
[power]
mode = "func"
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[mode]]
name = "func"
sdc = ["sdc/oitc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/oitc_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/oitc_top_mbist.sdc"]

# ports that the specification gives no budget outside shift mode
[[timing.port]]
name = "mbist*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_fault.sv", "tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "oitc_tile"
lef = "$tile_lef"
gds = "$tile_gds"
lib = { slow = "$tile_slow", typical = "$tile_typical", fast = "$tile_fast" }

# register access between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["request_toggle", "response_toggle", "core_ready"]
reason = "the request and response toggles of the register handshake and the core-ready flag, each into a two-flop oitc_sync"

[[crossing]]
scheme = "qualified"
from = ["request_index", "request_write", "request_wdata", "response_rdata", "response_error"]
reason = "address, write data and read data of a register access stay still while its toggle is in flight"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_fabric_reset.stage2"]
reason = "each domain's synchronized reset enters the other domain through a two-flop oitc_sync, which clears that domain's half of the handshake"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through oitc_reset_sync, and each is also synchronized into the other domain by oitc_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets on the shift clocks"

# static pins
[[crossing]]
scheme = "static"
from = ["mbist_en", "test_mode"]
reason = "held by case analysis in every mode. mbist_en is read when rst_n is released, and test_mode changes only with the clocks stopped"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the synthesized flops after the power grid and the top's chains are stitched by location after global placement"

# register file bits that the register map leaves constant or unread
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "above bit 15 only the ID register (0x4F495443) drives read data, and these are its zero bits; every other register reads 0 there"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register is wider than 10 bits, so write data above bit 9 is not stored; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"
