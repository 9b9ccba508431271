# Sado-RTI top sign-off
include = "signoff/top.limits.toml"
design = "designs/top.json"

# Give the tools three times their time-outs: the top streams and checks eight copies of the tile
patience = 3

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
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan data into the tiles' chains: in the functional mode scan_en holds every tile's scan flops on their functional inputs, so no tile takes its scan input; the shift mode times these paths against clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets are asynchronous pins with a synchronizer for each domain"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every AXI4-Lite response is OKAY (interface specification, section Registers)"

[[allow]]
what = "unread_input"
names = [
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[1]",
  "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
  "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
  "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
  "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"
]
reason = "the register map uses write data bits 0 and 15 to 8 with byte strobes 1 and 0, and ignores address bits 1 and 0 (interface specification, section Registers)"

# Feed the grid from bumps 50 um apart on each rail, VDD and VSS interleaved
# Each 16 um pad lands on the M9 straps of its rail under it, fed at three points along each strap.
[power]
sources.VDD = [
  ["M9", 19.08, 19], ["M9", 19.08, 25], ["M9", 19.08, 31],
  ["M9", 29.88, 19], ["M9", 29.88, 25], ["M9", 29.88, 31],
  ["M9", 73.08, 19], ["M9", 73.08, 25], ["M9", 73.08, 31],
  ["M9", 127.08, 19], ["M9", 127.08, 25], ["M9", 127.08, 31],
  ["M9", 170.28, 19], ["M9", 170.28, 25], ["M9", 170.28, 31],
  ["M9", 181.08, 19], ["M9", 181.08, 25], ["M9", 181.08, 31],
  ["M9", 224.28, 19], ["M9", 224.28, 25], ["M9", 224.28, 31],
  ["M9", 267.48, 19], ["M9", 267.48, 25], ["M9", 267.48, 31],
  ["M9", 278.28, 19], ["M9", 278.28, 25], ["M9", 278.28, 31],
  ["M9", 321.48, 19], ["M9", 321.48, 25], ["M9", 321.48, 31],
  ["M9", 332.28, 19], ["M9", 332.28, 25], ["M9", 332.28, 31],
  ["M9", 375.48, 19], ["M9", 375.48, 25], ["M9", 375.48, 31],
  ["M9", 418.68, 19], ["M9", 418.68, 25], ["M9", 418.68, 31],
  ["M9", 429.48, 19], ["M9", 429.48, 25], ["M9", 429.48, 31],
  ["M9", 472.68, 19], ["M9", 472.68, 25], ["M9", 472.68, 31],
  ["M9", 526.68, 19], ["M9", 526.68, 25], ["M9", 526.68, 31],
  ["M9", 19.08, 69], ["M9", 19.08, 75], ["M9", 19.08, 81],
  ["M9", 29.88, 69], ["M9", 29.88, 75], ["M9", 29.88, 81],
  ["M9", 73.08, 69], ["M9", 73.08, 75], ["M9", 73.08, 81],
  ["M9", 127.08, 69], ["M9", 127.08, 75], ["M9", 127.08, 81],
  ["M9", 170.28, 69], ["M9", 170.28, 75], ["M9", 170.28, 81],
  ["M9", 181.08, 69], ["M9", 181.08, 75], ["M9", 181.08, 81],
  ["M9", 224.28, 69], ["M9", 224.28, 75], ["M9", 224.28, 81],
  ["M9", 267.48, 69], ["M9", 267.48, 75], ["M9", 267.48, 81],
  ["M9", 278.28, 69], ["M9", 278.28, 75], ["M9", 278.28, 81],
  ["M9", 321.48, 69], ["M9", 321.48, 75], ["M9", 321.48, 81],
  ["M9", 332.28, 69], ["M9", 332.28, 75], ["M9", 332.28, 81],
  ["M9", 375.48, 69], ["M9", 375.48, 75], ["M9", 375.48, 81],
  ["M9", 418.68, 69], ["M9", 418.68, 75], ["M9", 418.68, 81],
  ["M9", 429.48, 69], ["M9", 429.48, 75], ["M9", 429.48, 81],
  ["M9", 472.68, 69], ["M9", 472.68, 75], ["M9", 472.68, 81],
  ["M9", 526.68, 69], ["M9", 526.68, 75], ["M9", 526.68, 81],
  ["M9", 19.08, 119], ["M9", 19.08, 125], ["M9", 19.08, 131],
  ["M9", 29.88, 119], ["M9", 29.88, 125], ["M9", 29.88, 131],
  ["M9", 73.08, 119], ["M9", 73.08, 125], ["M9", 73.08, 131],
  ["M9", 127.08, 119], ["M9", 127.08, 125], ["M9", 127.08, 131],
  ["M9", 170.28, 119], ["M9", 170.28, 125], ["M9", 170.28, 131],
  ["M9", 181.08, 119], ["M9", 181.08, 125], ["M9", 181.08, 131],
  ["M9", 224.28, 119], ["M9", 224.28, 125], ["M9", 224.28, 131],
  ["M9", 267.48, 119], ["M9", 267.48, 125], ["M9", 267.48, 131],
  ["M9", 278.28, 119], ["M9", 278.28, 125], ["M9", 278.28, 131],
  ["M9", 321.48, 119], ["M9", 321.48, 125], ["M9", 321.48, 131],
  ["M9", 332.28, 119], ["M9", 332.28, 125], ["M9", 332.28, 131],
  ["M9", 375.48, 119], ["M9", 375.48, 125], ["M9", 375.48, 131],
  ["M9", 418.68, 119], ["M9", 418.68, 125], ["M9", 418.68, 131],
  ["M9", 429.48, 119], ["M9", 429.48, 125], ["M9", 429.48, 131],
  ["M9", 472.68, 119], ["M9", 472.68, 125], ["M9", 472.68, 131],
  ["M9", 526.68, 119], ["M9", 526.68, 125], ["M9", 526.68, 131],
  ["M9", 19.08, 169], ["M9", 19.08, 175], ["M9", 19.08, 181],
  ["M9", 29.88, 169], ["M9", 29.88, 175], ["M9", 29.88, 181],
  ["M9", 73.08, 169], ["M9", 73.08, 175], ["M9", 73.08, 181],
  ["M9", 127.08, 169], ["M9", 127.08, 175], ["M9", 127.08, 181],
  ["M9", 170.28, 169], ["M9", 170.28, 175], ["M9", 170.28, 181],
  ["M9", 181.08, 169], ["M9", 181.08, 175], ["M9", 181.08, 181],
  ["M9", 224.28, 169], ["M9", 224.28, 175], ["M9", 224.28, 181],
  ["M9", 267.48, 169], ["M9", 267.48, 175], ["M9", 267.48, 181],
  ["M9", 278.28, 169], ["M9", 278.28, 175], ["M9", 278.28, 181],
  ["M9", 321.48, 169], ["M9", 321.48, 175], ["M9", 321.48, 181],
  ["M9", 332.28, 169], ["M9", 332.28, 175], ["M9", 332.28, 181],
  ["M9", 375.48, 169], ["M9", 375.48, 175], ["M9", 375.48, 181],
  ["M9", 418.68, 169], ["M9", 418.68, 175], ["M9", 418.68, 181],
  ["M9", 429.48, 169], ["M9", 429.48, 175], ["M9", 429.48, 181],
  ["M9", 472.68, 169], ["M9", 472.68, 175], ["M9", 472.68, 181],
  ["M9", 526.68, 169], ["M9", 526.68, 175], ["M9", 526.68, 181],
  ["M9", 19.08, 219], ["M9", 19.08, 225], ["M9", 19.08, 231],
  ["M9", 29.88, 219], ["M9", 29.88, 225], ["M9", 29.88, 231],
  ["M9", 73.08, 219], ["M9", 73.08, 225], ["M9", 73.08, 231],
  ["M9", 127.08, 219], ["M9", 127.08, 225], ["M9", 127.08, 231],
  ["M9", 170.28, 219], ["M9", 170.28, 225], ["M9", 170.28, 231],
  ["M9", 181.08, 219], ["M9", 181.08, 225], ["M9", 181.08, 231],
  ["M9", 224.28, 219], ["M9", 224.28, 225], ["M9", 224.28, 231],
  ["M9", 267.48, 219], ["M9", 267.48, 225], ["M9", 267.48, 231],
  ["M9", 278.28, 219], ["M9", 278.28, 225], ["M9", 278.28, 231],
  ["M9", 321.48, 219], ["M9", 321.48, 225], ["M9", 321.48, 231],
  ["M9", 332.28, 219], ["M9", 332.28, 225], ["M9", 332.28, 231],
  ["M9", 375.48, 219], ["M9", 375.48, 225], ["M9", 375.48, 231],
  ["M9", 418.68, 219], ["M9", 418.68, 225], ["M9", 418.68, 231],
  ["M9", 429.48, 219], ["M9", 429.48, 225], ["M9", 429.48, 231],
  ["M9", 472.68, 219], ["M9", 472.68, 225], ["M9", 472.68, 231],
  ["M9", 526.68, 219], ["M9", 526.68, 225], ["M9", 526.68, 231],
]
sources.VSS = [
  ["M9", 48.28, 44], ["M9", 48.28, 50], ["M9", 48.28, 56],
  ["M9", 102.28, 44], ["M9", 102.28, 50], ["M9", 102.28, 56],
  ["M9", 145.48, 44], ["M9", 145.48, 50], ["M9", 145.48, 56],
  ["M9", 156.28, 44], ["M9", 156.28, 50], ["M9", 156.28, 56],
  ["M9", 199.48, 44], ["M9", 199.48, 50], ["M9", 199.48, 56],
  ["M9", 242.68, 44], ["M9", 242.68, 50], ["M9", 242.68, 56],
  ["M9", 253.48, 44], ["M9", 253.48, 50], ["M9", 253.48, 56],
  ["M9", 296.68, 44], ["M9", 296.68, 50], ["M9", 296.68, 56],
  ["M9", 307.48, 44], ["M9", 307.48, 50], ["M9", 307.48, 56],
  ["M9", 350.68, 44], ["M9", 350.68, 50], ["M9", 350.68, 56],
  ["M9", 393.88, 44], ["M9", 393.88, 50], ["M9", 393.88, 56],
  ["M9", 404.68, 44], ["M9", 404.68, 50], ["M9", 404.68, 56],
  ["M9", 447.88, 44], ["M9", 447.88, 50], ["M9", 447.88, 56],
  ["M9", 501.88, 44], ["M9", 501.88, 50], ["M9", 501.88, 56],
  ["M9", 48.28, 94], ["M9", 48.28, 100], ["M9", 48.28, 106],
  ["M9", 102.28, 94], ["M9", 102.28, 100], ["M9", 102.28, 106],
  ["M9", 145.48, 94], ["M9", 145.48, 100], ["M9", 145.48, 106],
  ["M9", 156.28, 94], ["M9", 156.28, 100], ["M9", 156.28, 106],
  ["M9", 199.48, 94], ["M9", 199.48, 100], ["M9", 199.48, 106],
  ["M9", 242.68, 94], ["M9", 242.68, 100], ["M9", 242.68, 106],
  ["M9", 253.48, 94], ["M9", 253.48, 100], ["M9", 253.48, 106],
  ["M9", 296.68, 94], ["M9", 296.68, 100], ["M9", 296.68, 106],
  ["M9", 307.48, 94], ["M9", 307.48, 100], ["M9", 307.48, 106],
  ["M9", 350.68, 94], ["M9", 350.68, 100], ["M9", 350.68, 106],
  ["M9", 393.88, 94], ["M9", 393.88, 100], ["M9", 393.88, 106],
  ["M9", 404.68, 94], ["M9", 404.68, 100], ["M9", 404.68, 106],
  ["M9", 447.88, 94], ["M9", 447.88, 100], ["M9", 447.88, 106],
  ["M9", 501.88, 94], ["M9", 501.88, 100], ["M9", 501.88, 106],
  ["M9", 48.28, 144], ["M9", 48.28, 150], ["M9", 48.28, 156],
  ["M9", 102.28, 144], ["M9", 102.28, 150], ["M9", 102.28, 156],
  ["M9", 145.48, 144], ["M9", 145.48, 150], ["M9", 145.48, 156],
  ["M9", 156.28, 144], ["M9", 156.28, 150], ["M9", 156.28, 156],
  ["M9", 199.48, 144], ["M9", 199.48, 150], ["M9", 199.48, 156],
  ["M9", 242.68, 144], ["M9", 242.68, 150], ["M9", 242.68, 156],
  ["M9", 253.48, 144], ["M9", 253.48, 150], ["M9", 253.48, 156],
  ["M9", 296.68, 144], ["M9", 296.68, 150], ["M9", 296.68, 156],
  ["M9", 307.48, 144], ["M9", 307.48, 150], ["M9", 307.48, 156],
  ["M9", 350.68, 144], ["M9", 350.68, 150], ["M9", 350.68, 156],
  ["M9", 393.88, 144], ["M9", 393.88, 150], ["M9", 393.88, 156],
  ["M9", 404.68, 144], ["M9", 404.68, 150], ["M9", 404.68, 156],
  ["M9", 447.88, 144], ["M9", 447.88, 150], ["M9", 447.88, 156],
  ["M9", 501.88, 144], ["M9", 501.88, 150], ["M9", 501.88, 156],
  ["M9", 48.28, 194], ["M9", 48.28, 200], ["M9", 48.28, 206],
  ["M9", 102.28, 194], ["M9", 102.28, 200], ["M9", 102.28, 206],
  ["M9", 145.48, 194], ["M9", 145.48, 200], ["M9", 145.48, 206],
  ["M9", 156.28, 194], ["M9", 156.28, 200], ["M9", 156.28, 206],
  ["M9", 199.48, 194], ["M9", 199.48, 200], ["M9", 199.48, 206],
  ["M9", 242.68, 194], ["M9", 242.68, 200], ["M9", 242.68, 206],
  ["M9", 253.48, 194], ["M9", 253.48, 200], ["M9", 253.48, 206],
  ["M9", 296.68, 194], ["M9", 296.68, 200], ["M9", 296.68, 206],
  ["M9", 307.48, 194], ["M9", 307.48, 200], ["M9", 307.48, 206],
  ["M9", 350.68, 194], ["M9", 350.68, 200], ["M9", 350.68, 206],
  ["M9", 393.88, 194], ["M9", 393.88, 200], ["M9", 393.88, 206],
  ["M9", 404.68, 194], ["M9", 404.68, 200], ["M9", 404.68, 206],
  ["M9", 447.88, 194], ["M9", 447.88, 200], ["M9", 447.88, 206],
  ["M9", 501.88, 194], ["M9", 501.88, 200], ["M9", 501.88, 206],
  ["M9", 48.28, 244], ["M9", 48.28, 250], ["M9", 48.28, 256],
  ["M9", 102.28, 244], ["M9", 102.28, 250], ["M9", 102.28, 256],
  ["M9", 145.48, 244], ["M9", 145.48, 250], ["M9", 145.48, 256],
  ["M9", 156.28, 244], ["M9", 156.28, 250], ["M9", 156.28, 256],
  ["M9", 199.48, 244], ["M9", 199.48, 250], ["M9", 199.48, 256],
  ["M9", 242.68, 244], ["M9", 242.68, 250], ["M9", 242.68, 256],
  ["M9", 253.48, 244], ["M9", 253.48, 250], ["M9", 253.48, 256],
  ["M9", 296.68, 244], ["M9", 296.68, 250], ["M9", 296.68, 256],
  ["M9", 307.48, 244], ["M9", 307.48, 250], ["M9", 307.48, 256],
  ["M9", 350.68, 244], ["M9", 350.68, 250], ["M9", 350.68, 256],
  ["M9", 393.88, 244], ["M9", 393.88, 250], ["M9", 393.88, 256],
  ["M9", 404.68, 244], ["M9", 404.68, 250], ["M9", 404.68, 256],
  ["M9", 447.88, 244], ["M9", 447.88, 250], ["M9", 447.88, 256],
  ["M9", 501.88, 244], ["M9", 501.88, 250], ["M9", 501.88, 256],
]
