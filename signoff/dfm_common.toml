# dfm_common: sign-off settings shared by the top's configurations

# The tile's abstract views, written by the tile's flow; an early run may
# point at others with -D tile_views=FOLDER
[vars]
tile_views = "build/dfm_tile/abstract"

[[mode]]
name = "func"
sdc  = ["flow/sdc/dfm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/dfm_shift.sdc"]

# In the functional mode the scan ports carry no data and take the budgets of
# the operand and result ports beside them
[[timing.port]]
name      = ["scan_in"]
modes     = ["func"]
input_ns  = [0.0, 0.425]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.470]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "dfm_tile"
lef  = "$tile_views/dfm_tile.lef"
gds  = "build/dfm_tile/final.gds"
lib  = { slow = "$tile_views/dfm_tile_ss.lib", typical = "$tile_views/dfm_tile_tt.lib", fast = "$tile_views/dfm_tile_ff.lib" }

# Each SRAM draws 3 mW, as the specification assumes for the IR drop; the
# tiles take the power of the tile's own sign-off run
[power]
macro_mw.fakeregfile_128x64 = 3.0

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ob_check", "u_ring_node.rb_check", "u_ring_node.ob_inject", "u_ring_node.rb_inject",
          "u_ring_node.gate_override", "u_ring_node.ob_acknowledge", "u_ring_node.rb_acknowledge"]
reason = "CTRL bits and report acknowledges are ring_clk register levels, each taken into clk by its own dfm_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ob_report.request", "u_rb_report.request"]
reason = "report requests are clk registers held until acknowledged, each taken into ring_clk by its own dfm_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ob_report.index", "u_rb_report.index"]
reason = "an index is held while its request is high, and the ring node loads it only while the synchronized request is high"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through its own dfm_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers are on no chain, so shifting leaves their structure as in the functional mode"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The east end's scan-enable pins take scan_en through the tiles'
# feed-throughs, which the tile's own sign-off proves against its RTL, so
# every scan flop's and clock gate's scan-enable pin is held with the port.
# The chains enter the tiles' scan inputs from the feeder's last scan flops.
[[inserted]]
hold   = { scan_en = 0, "SDFH*/SE" = 0, "ICG*/SE" = 0, "u_tile*/scan_in*" = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched after synthesis"
