# Global and detailed routing
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/checks.tcl

# Slow and fast corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(OUT)/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

set reports $::env(REPORTS)

# Detailed routing must start from a global route without overflow, so the
# router's log is searched for the final total.
proc route_globally {args} {
  utl::teeStringBegin
  global_route {*}$args
  set log [utl::teeStringEnd]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $log]
  if {[llength $totals] == 0} {
    error "no congestion total in the global router's log"
  }
  lassign [lrange $totals end-3 end] total horizontal vertical overflow
  if {$overflow > 0} {
    error "global routing ends with an overflow of $overflow"
  }
  return [regsub -all {\s+} $total { }]
}

# Global route
set congestion [route_globally -congestion_iterations 30 -verbose \
  -congestion_report_file $reports/route_congestion.rpt]
estimate_parasitics -global_routing

# Repair on global routes
# Cells that move are routed again incrementally. Detailed routes and
# extraction have read worse than the global routes, so the repair keeps
# margins on slew, capacitance, setup and hold.
repair_design -slew_margin $::env(ROUTE_DRV_MARGIN_PCT) -cap_margin $::env(ROUTE_DRV_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -repair_tns 100 -setup_margin $::env(ROUTE_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set global_setup [sta::worst_slack -max -corner slow]
set global_hold [sta::worst_slack -min -corner fast]
if {[info exists ::env(PORT_SKEW_PS)]} {
  source $::env(FLOW_DIR)/port_skew.tcl
  lassign [port_skew_measure [ord::get_db_block] $::env(PORT_SKEW_PS) $reports/route_global_port_registers.txt] \
    port_worst port_worst_name port_over
  utl::info FLW 182 [format "Port registers on the global routes: worst %+.1f ps (%s), %d beyond %.1f ps." \
    $port_worst $port_worst_name $port_over $::env(PORT_SKEW_PS)]
}
if {$global_setup < $::env(ROUTE_MIN_SLACK_PS)} {
  write_db $::env(OUT)/6_route_global.odb
  error [format "setup slack at global route is %.1f ps, too far from met to start detailed routing" $global_setup]
}

# Antennas
# The kit has no antenna rules, so this finds nothing here. It stays for
# levels on other rules.
repair_antennas -iterations 3
check_placement -verbose
global_connect

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.txt

set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(OUT)/6_route.odb
write_def $::env(OUT)/6_route.def

if {$drc_count > 0} {
  error "detailed routing ends with $drc_count violations, listed in $reports/route_drc.rpt"
}

# Extraction
# The rules are one set for the kit, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/6_route.spef
read_spef -corner slow $::env(OUT)/6_route.spef
read_spef -corner fast $::env(OUT)/6_route.spef

# Timing reports
if {[info exists ::env(PORT_SKEW_PS)]} {
  lassign [port_skew_measure [ord::get_db_block] $::env(PORT_SKEW_PS) $reports/route_port_registers.txt] \
    port_worst port_worst_name port_over
  utl::info FLW 183 [format "Port registers after routing: worst %+.1f ps (%s), %d beyond %.1f ps." \
    $port_worst $port_worst_name $port_over $::env(PORT_SKEW_PS)]
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.txt

# Cell counts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] == "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / $dbu / $dbu}]

# Summary
set report [open $reports/route.txt w]
puts $report [format "setup_wns_ps_global_route %.1f" $global_setup]
puts $report [format "hold_wns_ps_fast_global_route %.1f" $global_hold]
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_ps_fast %.1f" [sta::worst_slack -min -corner fast]]
puts $report [format "hold_wns_ps_slow %.1f" [sta::worst_slack -min -corner slow]]
puts $report "routing_overflow $congestion"
puts $report "drc_violations $drc_count"
puts $report "cells $cells"
puts $report [format "utilization_pct %.1f" [expr {100 * $total_area / $core_area}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
