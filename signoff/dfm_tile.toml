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
# derives them: the driving tile keeps 140 ps to its output pin and the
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
output_ns = [-0.011, 0.775]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# The tile alone, driven at its ports, with each gate's opening judged
# against its enable terms edge by edge
[[extra_bench]]
top      = "dfm_tile_tb"
files    = ["tb/dfm_tile_tb.sv"]
plusargs = ["+test=gates"]

# The top's SRAMs stand in the bench that tests the tile in place
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en_in = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in and the four chains stitched after synthesis"

# The five lowest retired digits leave the bus at every tile; they are zero
# at every tile's input, but the tiles are identical and tile 7 must still
# drive all forty digits
[[allow]]
what   = "unread_input"
names  = ["retired_in[0]", "retired_in[1]", "retired_in[2]", "retired_in[3]", "retired_in[4]", "retired_in[5]", "retired_in[6]", "retired_in[7]", "retired_in[8]", "retired_in[9]", "retired_in[10]", "retired_in[11]", "retired_in[12]", "retired_in[13]", "retired_in[14]", "retired_in[15]", "retired_in[16]", "retired_in[17]", "retired_in[18]", "retired_in[19]"]
reason = "each tile shifts the retired bus down by five digits, so its five lowest input digits are dropped"
