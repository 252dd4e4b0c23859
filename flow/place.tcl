# Timing repair and detailed placement
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/checks.tcl

read_libraries
read_db $::env(OUT)/4_1_global_place.odb
read_constraints
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
estimate_parasitics -placement

# Repair
buffer_ports -buffer_cell $::env(PORT_BUFFER)
if {[info exists ::env(MAX_FANOUT)] && $::env(MAX_FANOUT) ne ""} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100

# Legal placement
# At the top, repeaters on nets that cross a tile land where there are no
# rows, and are legalized into the spine, up to a tile's width away.
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

write_db $::env(OUT)/4_place.odb

# Timing reports
# Global routing below changes the parasitics, so slack is taken first.
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
set worst_slack [sta::worst_slack -max]
set total_negative_slack [sta::total_negative_slack -max]

# Cell counts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $area}]
  if {[$master getType] == "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# Congestion estimate
utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion -verbose
set routing_log [utl::teeStringEnd]
set overflow [regexp -all -inline -line {^Total\s.*$} $routing_log]
estimate_parasitics -global_routing
set routed_slack [sta::worst_slack -max]

# Static IR drop estimate
# Activity is the timer's default, so the drop is scaled linearly to the
# tile's planned power. The top sets no planned power and skips this: its
# tiles' timing models carry no power, so most of the current through its
# grid would be missing.
set drops {}
if {[info exists ::env(PLANNED_POWER_MW)]} {
  set planned_mw $::env(PLANNED_POWER_MW)
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net == "VDD" ? $::env(SUPPLY_V) : 0}]
    utl::teeStringBegin
    analyze_power_grid -net $net -source_type FULL
    set ir_log [utl::teeStringEnd]
    if {![regexp {Total power\s*:\s*(\S+)} $ir_log -> power_w]
        || ![regexp {Worstcase IR drop\s*:\s*(\S+)} $ir_log -> drop_v]} {
      error "no IR drop figure for $net"
    }
    lappend drops $net [expr {1000 * $drop_v * $planned_mw / (1000 * $power_w)}]
  }
}

# Summary
set report [open $reports/place.txt w]
puts $report [format "setup_wns_ps %.1f" $worst_slack]
puts $report [format "setup_tns_ps %.1f" $total_negative_slack]
puts $report [format "setup_wns_ps_global_route %.1f" $routed_slack]
puts $report "cells $cells"
puts $report "flops $flops"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100 * $total_area / $row_area}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report "routing_overflow [join $overflow { / }]"
foreach {net drop} $drops {
  puts $report [format "ir_drop_%s_mv_at_%s_mw %.2f (%.2f%%)" $net $planned_mw $drop [expr {100 * $drop / 1000 / $::env(SUPPLY_V)}]]
}
close $report

# Picture
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/4_place.png
