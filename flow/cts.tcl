# Clock tree, timing repair after the tree, and legal placement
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

read_db $::env(OUT)/4_place.odb
read_constraints
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# The platform estimates clock wires at 51 ohm/um, which fits the lower
# layers. The tree is routed on M4 to M6, so it is built and timed with M5's
# values, here and after each read of the constraints, which sources the
# platform's values again.
set_wire_rc -clock -layer M5

# Tree
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -sink_clustering_enable -repair_clock_nets {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Delay buffers on free-running branches
# The tree builder delays the free-running registers to match its estimate
# of the gated branches, and that estimate ran about 100 ps long on the tile:
# the command flops were clocked at 408 ps and the gated hit flops at 307 ps.
# A delay buffer is removed while the registers behind it arrive later than
# all others, on average, by more than half its delay.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] != "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

if {$::env(TRIM_DELAY_BUFFERS)} {
  set block [ord::get_db_block]
  set all_sinks {}
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend all_sinks "[$inst getName]/CLK"
    }
  }
  set removed 0
  while {1} {
    set candidate ""
    set worst_excess 0.0
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} {
        continue
      }
      set name [$inst getName]
      set behind [clock_sinks [[$inst findITerm Y] getNet]]
      set others [lmap pin $all_sinks {expr {$pin in $behind ? [continue] : $pin}}]
      if {[llength $behind] == 0 || [llength $others] == 0} {
        continue
      }
      set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      set excess [expr {[mean_arrival $behind] - [mean_arrival $others] - $delay / 2}]
      if {$excess > $worst_excess} {
        set worst_excess $excess
        set candidate $name
      }
    }
    if {$candidate == ""} {
      break
    }
    utl::info FLW 160 [format "Delay buffer %s removed, %.1f ps beyond balance." $candidate $worst_excess]
    remove_buffers $candidate
    incr removed
    estimate_parasitics -placement
  }
  utl::info FLW 161 "$removed delay buffers removed from the tree."
}

# Long clock wires
# At the top the register tree's leaf buffers can sit 80 um from their
# flops, which gave up to 110 ps of clock slew at TT against 60 ps. Where a
# limit is set, longer clock wires are cut with buffers.
if {[info exists ::env(CLOCK_MAX_WIRE_UM)] && $::env(CLOCK_MAX_WIRE_UM) > 0} {
  repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_UM)
  detailed_placement
  estimate_parasitics -placement
}

# Late port registers on cut leaves
if {[info exists ::env(PORT_SKEW_PS)]} {
  source $::env(FLOW_DIR)/port_skew.tcl
  set hoisted [port_skew_hoist [ord::get_db_block] $::env(PORT_SKEW_PS)]
  utl::info FLW 187 "$hoisted cut clock wires hoisted for late port registers."
  if {$hoisted > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
}

# Port budgets
# The SDC counts the port delays from the registers' mean clock arrival
# once the tree is built, so it is read again before any repair.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

utl::teeStringBegin
report_clock_skew -setup
report_clock_skew -hold
set skew [utl::teeStringEnd]

# Repair
repair_design -slew_margin 10 -cap_margin 10
# Setup is repaired with a margin here, where it is cheaper than on the
# global routes, because extraction reads the routed tile worse.
repair_timing -setup -repair_tns 100 -setup_margin $::env(CTS_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

write_db $::env(OUT)/5_cts.odb

# Timing reports
set reports $::env(REPORTS)
if {[info exists ::env(PORT_SKEW_PS)]} {
  source $::env(FLOW_DIR)/port_skew.tcl
  lassign [port_skew_measure [ord::get_db_block] $::env(PORT_SKEW_PS) $reports/cts_port_registers.txt] \
    port_worst port_worst_name port_over
  utl::info FLW 181 [format "Port registers after the tree: worst %+.1f ps (%s), %d beyond %.1f ps." \
    $port_worst $port_worst_name $port_over $::env(PORT_SKEW_PS)]
}
set file [open $reports/cts_skew.txt w]
puts $file $skew
close $file
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt

# Cell counts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set buffers 0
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
set report [open $reports/cts.txt w]
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_ps_fast %.1f" [sta::worst_slack -min -corner fast]]
puts $report [format "hold_wns_ps_slow %.1f" [sta::worst_slack -min -corner slow]]
puts $report "cells $cells"
puts $report [format "utilization_pct %.1f" [expr {100 * $total_area / $core_area}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
