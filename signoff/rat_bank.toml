include = "signoff/rat_bank.limits.toml"
design = "designs/rat_bank.json"
patience = 2

[files]
synth = "build/rat_bank/1_synth.v"
odb = "build/rat_bank/final.odb"
gds = "build/rat_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rat_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rat_bank.sdc"]

# Port budgets of the tile, from the top's floorplan: the group stage flops
# at the north end of the spine drive the tile inputs over up to 300 um, and
# the merge flops at the south end take the results behind an 8-way OR.
[[timing.port]]
name = ["rst", "grp_valid", "lk_*", "wr_*", "ckpt_*", "restore_*", "rd_valid", "rd_index*"]
input_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["hit*", "rd_data*"]
output_ns = [0.0, 0.75]
load_ff = 5.0

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"

# The clock, driven like the data inputs; the tile's timing views leave
# this driver out.
[[timing.port]]
name = ["clk"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 30.0]
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

[power]
workload = "test=power_virus"

# The tile alone, with groups offered while its logic is in reset
[[extra_bench]]
top = "rat_bank_reset_tb"
files = ["tests/rat_bank_reset_tb.sv"]
plusargs = ["+reset_edges=1", "+reset_edges=6"]
