# Sado-RTI tile sign-off
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/1_2_yosys.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

# Port budgets of the tile, from the top's register-to-register paths through the neighbouring tiles
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or divider to bypass, and keeps the port so that both levels have the same test pins"
