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

[[macro]]
name = "rat_bank"
lef = "$bank_views/rat_bank.lef"
gds = "$bank_views/rat_bank.gds"
lib = { slow = "$bank_views/rat_bank_SS.lib", typical = "$bank_views/rat_bank_TT.lib", fast = "$bank_views/rat_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

[power]
workload = "test=power_virus"
