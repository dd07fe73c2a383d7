# dfm_tile: sign-off of the array tile, hardened once and placed eight times

include = "signoff/dfm_tile.limits.toml"
design  = "designs/dfm_tile.json"

[files]
synth = "build/dfm_tile/synth.v"
odb   = "build/dfm_tile/final.odb"
gds   = "build/dfm_tile/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/sdc/dfm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/dfm_tile_shift.sdc"]

# Port budgets of the tile-to-tile hop, as flow/sdc/dfm_tile_common.sdc
# derives them: the driving tile keeps 130 ps to its output pin and the
# receiving tile 715 ps from its input pin at SS, and each side gives 19 ps
# of hold margin at FF.
[[timing.port]]
name      = ["scan_en_in"]
modes     = ["shift"]
input_ns  = [-0.011, 3.0]

[[timing.port]]
name      = ["scan_en_out"]
modes     = ["shift"]
output_ns = [0.019, 6.912]

[[timing.port]]
name      = ["*"]
input_ns  = [-0.011, 0.200]
output_ns = [-0.011, 0.785]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# The top's SRAMs stand in the bench that tests the tile in place
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en_in = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in and the four chains stitched after synthesis"
