# dfm_eco1: sign-off of the top level after ECO 1, release 1.1

include = ["signoff/dfm_eco1.limits.toml", "signoff/dfm_common.toml"]
design  = "build/eco1.json"

# The patched RTL resynthesized for the equivalence check, and the layout
# that the ECO's stages make from the top's routed database
[files]
synth = "build/eco1/synth.v"
odb   = "build/dfm_eco1/final.odb"
gds   = "build/dfm_eco1/final.gds"

# The SRAM model whose read data is valid only in the cycle after a read
# edge, so that every bench run depends on the spill register
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64_volatile.sv", "tb/models/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# The chip has placed release 1.0's abstract, so its ports, pins, pin order
# and outline stay. Every start cell keeps its place, and the clock tree its
# start cells, places and sinks. The change adds the spill bank to the
# tree: its clock gate, the 21 buffers that repeat the skid bank's subtree
# (its 12 load cells are no part of the tree), and the 140 spill flops as
# its sinks. The 16 flops of the two reports' held errors are sinks of
# their request flops' leaves.
[frozen]
start  = "build/dfm/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_result_buffer.u_spill_gate.u_icg", "clkbuf_*_u_result_buffer.spill_clk", "u_result_buffer.spill_word*",
          "u_ob_report.held*", "u_rb_report.held*"]
reason = "the spill bank's clock gate, its subtree repeating the skid bank's, the spill flops and the held-error flops of the two parity reports are what ECO 1 adds to the clock tree; no start cell of the tree changes"

# Targets of the ECO, from the size of the change: 140 spill flops, their
# output inverters and slot-3 selects (420 cells), four control and gate
# cells, 33 clock buffers and load cells repeating the skid bank's tree, and
# 38 cells of each report's held error, 533 in all, with 10% for repair; no
# start cell moves; 711 nets created or reconnected, with 15% for repair
# and the router's local rip-up.
[[goal]]
figure = "cells_added"
max    = 585

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 820

# Text views of release 1.1 for chip integration, committed from a make
# signoff run and written again by make handoff
[[rebuilt]]
committed = "views/eco1/dfm.lef"
built     = "build/handoff/views/eco1/dfm.lef"

[[rebuilt]]
committed = "views/eco1/dfm_*.lib"
built     = "build/handoff/views/eco1/dfm_*.lib"

[[rebuilt]]
committed = "views/eco1/dfm_*.sdc"
built     = "build/handoff/views/eco1/dfm_*.sdc"
