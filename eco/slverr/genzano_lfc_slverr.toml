# Genzano-LFC release 1.1: the ECO slverr on release 1.0's final database
include = "signoff/genzano_lfc.limits.toml"
design = "build/genzano_lfc_slverr/design.json"

[files]
synth = "build/genzano_lfc_slverr/synth.v"
odb = "build/genzano_lfc_slverr/final.odb"
gds = "build/genzano_lfc_slverr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# Reset synchronizers
# Both resets are asserted and released through two plain flops in their own
# clock domain. In the test modes the tester holds the resets steady, and the
# synchronizer flops are scan flops whose scan input takes the chain.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "two-flop reset synchronizers in genzano_lfc_reset_sync, one for each clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "test modes: the tester holds both resets steady while it shifts and captures"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other, added by the stitch"

# AXI4-Lite ports that the register set does not use
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "a response is OKAY or SLVERR, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot"]
reason = "registers are 32-bit words, so the byte offset is unused, and protection attributes are ignored"


# The start of the ECO
[frozen]
start = "build/genzano_lfc/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 changes only the two response bits, as an ECO on release 1.0's layout"
# Nothing is excepted: the patch removes, moves and resizes no cell, and the
# cells that it adds (named eco_slverr*) change none of the kept items.

# The ECO's own targets, set from its estimate before it ran: 42 cells in the
# two cones of the new netlist, nothing removed or moved, and the nets of the
# cones, their 22 register outputs, the tie net and the nets of every cell
# within a micron of a new one routed again
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800
