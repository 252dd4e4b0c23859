# Top-level constraints; times in ps, loads in fF
source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
set core_period 1111
set apb_period 10000
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Functional mode holds scan enable and test mode low, shift mode holds both
# high. The flow leaves them free so that shift paths also get hold repair.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Groups and allocated registers, north edge
set group_inputs [get_ports -filter "direction == input" grp_*]
set_input_delay {*}$core_outside -max 450 $group_inputs
set_input_delay {*}$core_outside -min 0 $group_inputs
set_output_delay {*}$core_outside -max 450 [get_ports grp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports grp_ready]
set_input_delay {*}$core_outside -max 500 [get_ports alloc_*]
set_input_delay {*}$core_outside -min 0 [get_ports alloc_*]

# Branch unit, west edge
set_input_delay {*}$core_outside -max 610 [get_ports {restore_* commit_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {restore_* commit_*}]

# Dispatch and reorder buffer, south edge
set_output_delay {*}$core_outside -max 450 [get_ports dsp_*]
set_output_delay {*}$core_outside -min 0 [get_ports dsp_*]
set_output_delay {*}$core_outside -max 560 [get_ports rob_*]
set_output_delay {*}$core_outside -min 0 [get_ports rob_*]

# APB, west edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan, east edge
# Chains 0 to 18 shift on clk and chain 19 on pclk; each port gets 30% of
# the period of its own clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set apb_scan_in [get_ports {scan_in[19]}]
set apb_scan_out [get_ports {scan_out[19]}]
set core_scan_budget [expr {0.3 * $core_period}]
set apb_scan_budget [expr {0.3 * $apb_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in

set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# The flow leaves scan enable and test mode free so that shift paths get
# hold repair, and times everything at the functional period. Both are held
# low in functional mode and only switch while the clocks run at 10 ns, so
# their setup is given the nine extra cycles of that period; hold stays at
# the same edge. Neither sign-off mode reads this.
if {$mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]
}
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max $apb_scan_budget $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max $apb_scan_budget $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# Clock crossings
# The APB read handshake crosses through two-flop synchronizers, and the
# address and read data it carries are held stable while the request or the
# acknowledge is up. Each path between the clocks is bounded to one core
# period so the held data settles before the synchronized strobe is seen.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# In the flow's mode scan enable and test mode also reach the pclk flops,
# where the crossing bound above would time them from the mean clock arrival
# at one core period. They switch only at the 10 ns shift period, as above,
# so they get that period here.
if {$mode eq "flow"} {
  set_max_delay 10000 -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
}

# Asynchronous resets
# Both resets enter two-flop synchronizers, so only a bound is kept.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
