# ECO 1 on the routed top of release 1.0.1: ERROR is cleared by writing ones.
# The limits and bump list are the frozen top's. The design is the frozen
# tree with the patches of eco/ applied (make eco-tree).
include = ["signoff/rat_top.limits.toml", "signoff/rat_top.bumps.toml"]
name = "rat_top_eco"
design = "$eco_tree/design.json"
patience = 4

# The reference for equivalence is the patched RTL, synthesized as the frozen
# top was.
[files]
synth = "build/rat_top_eco/1_synth.v"
odb = "build/rat_top_eco/final.odb"
gds = "build/rat_top_eco/final.gds"

# Kept: ports, pins, pin order, outline, placement and the clock tree. Not
# kept: the netlist and the logic, which the functional change alters by
# design (17 cells and the hold buffers added, frozen pins moved to new
# nets), and the base layers, since new cells stand in free sites and fill
# is placed again. No wire layer is held, because incremental routing of the
# changed nets moves some neighbouring wires. The three new flip-flops are
# new sinks of the pclk tree.
[frozen]
start = "build/rat_top/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb_slave.request_write*", "u_apb_slave.request_clear*"]
reason = "the ECO's three flip-flops are new sinks of the pclk tree under u_apb_slave.u_address_gate; netlist, logic, base layers and wires change by the functional edit, its placement in free sites and its incremental routing"

[[mode]]
name = "func"
sdc = ["constraints/rat_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rat_top.sdc"]

# CI's early check points bank_views at views of the placed tile.
[vars]
eco_tree = "build/eco"
bank_views = "build/rat_bank/views"
bank_signoff = "build/so/bank-full"

[[macro]]
name = "rat_bank"
lef = "$bank_views/rat_bank.lef"
gds = "$bank_views/rat_bank.gds"
lib = { slow = "$bank_views/rat_bank_SS.lib", typical = "$bank_views/rat_bank_TT.lib", fast = "$bank_views/rat_bank_FF.lib" }
# The tile's own sign-off run (make bank-signoff)
report = "$bank_signoff/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# Register map: every word of the map carries its fields in bits 7 to 0, and
# the upper bits read 0.
[[allow]]
what = "constant_output"
names = ["apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "the APB map's words are eight bits wide; apb_prdata[31:8] reads 0"

# Writes complete with apb_pslverr and have no effect, and words are
# addressed on four-byte boundaries.
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the only writable bits are ERROR's 1 and 0, and address bits 1 and 0 are ignored"

# Clock crossings of the APB read
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reader.acknowledge", "u_apb_slave.request"]
reason = "four-phase read handshake: the request crosses into clk and the acknowledge into pclk, each through rat_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_word"]
to = ["u_apb_reader.word"]
reason = "the word address is held while the request is up and is taken in clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_clear"]
to = ["u_checkpoint_control.bad_restore", "u_checkpoint_control.bad_commit"]
reason = "a write's direction and clear bits are loaded with the word and held while the request is up; the flags take them only while step[2] of the sequence that the synchronized request starts is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb_reader.read_data", "u_apb_reader.read_error"]
to = ["u_apb_slave.prdata", "u_apb_slave.apb_pslverr"]
reason = "read data and its error flag are held while the acknowledge is up and are taken in pclk after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
reason = "the core reset enters its own rat_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage", "u_reader_reset.stage"]
reason = "the APB reset enters one rat_reset_sync in pclk and one in clk for the core side of the handshake"

[power]
workload = "test=power_virus"

# The ECO's own goals, from the figures of the ECO stage with the new
# flip-flops on a leaf of the address gate's tree (run R28's development
# build): the 17 cells of the edit, one slew repair buffer and two hold
# buffers; no frozen cell moved, removed or resized; the 38 nets of the
# edit, the 6 of the repair and the neighbours that the router rerouted
# with them, 76 in all.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 76
