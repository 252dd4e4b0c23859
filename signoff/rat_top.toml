# The bumps' feed points are generated from the grid stage's bump list.
include = ["signoff/rat_top.limits.toml", "signoff/rat_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rat_top/1_synth.v"
odb = "build/rat_top/final.odb"
gds = "build/rat_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rat_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rat_top.sdc"]

# CI's early check points bank_views at views of the placed tile.
[vars]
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
names = ["apb_pwdata", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the map is read-only, so the write data is unused, and address bits 1 and 0 are ignored"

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
