# Sado-RTI top sign-off
include = "signoff/top.limits.toml"
design = "designs/top.json"

# The tile's sign-off views, written once per corner after the tile is routed
[vars]
tile_views = "build/tile/views"

[files]
synth = "build/top/1_2_yosys.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "sado_tile"
lef = "$tile_views/sado_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "$tile_views/sado_tile_slow.lib", typical = "$tile_views/sado_tile_typical.lib", fast = "$tile_views/sado_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets are asynchronous pins with a synchronizer for each domain"
