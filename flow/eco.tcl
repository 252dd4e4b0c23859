# Timing and electrical fixes on the routed database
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

# The last round's routes can leave a pin over the slew limit (R14: one
# output buffer's input at 332.7 ps after round 2, against 320 ps). A
# second session (ECO_FINAL_SWAP=1) reads the stage's result and its
# extraction and swaps such drivers to a faster flavour once more, which
# needs no routing. It writes the database without extracting, since
# extraction drops the router's patches.
set final_swap [expr {[info exists ::env(ECO_FINAL_SWAP)] && $::env(ECO_FINAL_SWAP)}]
if {!$final_swap} {
  file delete -force $::env(OUT)/7_eco.spef
}
read_db $::env(OUT)/[expr {$final_swap ? "7_eco.odb" : "6_route.odb"}]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

set reports $::env(REPORTS)
set block [ord::get_db_block]
set hold_margin $::env(HOLD_MARGIN_PS)

# Parasitics
# The first round reads sign-off's extraction of this database when the
# Makefile names it, else the route stage's own.
if {$final_swap && ![file exists $::env(OUT)/7_eco.spef]} {
  utl::info FLW 129 "No ECO round ran, so the first session's swaps stand."
  exit
}
if {$final_swap} {
  read_spef -corner slow $::env(OUT)/7_eco.spef
  read_spef -corner fast $::env(OUT)/7_eco.spef
} else {
  read_spef -corner slow $::env(ECO_SLOW_SPEF)
  read_spef -corner fast $::env(ECO_FAST_SPEF)
}

# Port budgets
# The SDC takes as its reference the register nearest the mean clock
# arrival, chosen when it is read, so it is read again once the parasitics
# are there and after every change to the clock nets. Read before them, it
# chose u_output_stage.leave_op_valid[0] on R14's final database, about
# 25 ps after the mean, and the flow read +9.6 ps of hold at SS on
# restore_id[0] where sign-off, with leave_preg[55], read -13.7 ps.
proc read_port_budgets {} {
  read_constraints
  set_wire_rc -clock -layer M5
  utl::info FLW 139 "Port budgets read again: reference [join [lsort [array names ::clock_arrival::chosen]] {, }]."
  array unset ::clock_arrival::chosen
}
array unset ::clock_arrival::chosen
read_port_budgets

# Each pin of a net, with its cell, place and orientation. A net whose list
# changes in a round loses its wires and is routed again. The kit's flavours
# of a cell share their pins and metal, so a swap between them (the last
# word of the name) keeps the wires.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] \
        [regsub {_[^_]+$} [[$inst getMaster] getName] {}] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# Signal nets named in the router's report
proc violation_nets {block report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

proc remaining_misses {hold_margin} {
  set misses {}
  set setup [sta::worst_slack -max]
  if {$setup < 0} {
    lappend misses [format "setup %.1f ps" $setup]
  }
  set hold [sta::worst_slack -min]
  if {$hold < $hold_margin} {
    lappend misses [format "hold %.1f ps" $hold]
  }
  foreach kind {slew capacitance} {
    set count [sta::max_${kind}_violation_count]
    if {$count > 0} {
      lappend misses "$count $kind"
    }
  }
  return $misses
}

# Faster flavours
# A driver whose pins are over the slew or capacitance limit is first
# swapped to the next faster flavour of its cell. The flavours share their
# pins and metal, so the wires stay as they are and no routing pass is
# needed.
proc flavour_faster {inst} {
  set name [[$inst getMaster] getName]
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match "*$from" $name]} {
      return [[ord::get_db] findMaster "[string range $name 0 end-[string length $from]]$to"]
    }
  }
  return "NULL"
}

proc electrical_drivers {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set drivers {}
  foreach line $lines {
    if {![string match "*VIOLATED*" $line] || ![regexp {^\s*(\S+)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin == ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}

proc swap_faster_drivers {report} {
  set swapped 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set changed 0
    foreach inst [electrical_drivers $report] {
      set master [flavour_faster $inst]
      if {$master != "NULL"} {
        $inst swapMaster $master
        incr changed
      }
    }
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  utl::info FLW 136 "$swapped drivers of pins over the slew or capacitance limit swapped to a faster flavour."
  return $swapped
}
# Stronger drivers
# A buffer or inverter of the fastest flavour whose net still breaks the
# slew limit is swapped for a stronger one of the same kind, at least half
# as strong again. On R17's tile a BUFx10 of the fastest flavour drove 89
# pins at up to 322.1 ps at FF; as BUFx16f the worst read 315.6 ps. The
# larger cell is legalized and its nets are routed again in the round.
proc dont_use {name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc stronger_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)x(\d+)f?_(ASAP7_75t_SL)$} $name -> kind drive suffix]} {
    return "NULL"
  }
  set best "NULL"
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp "^${kind}x(\\d+)f?_${suffix}\$" [$master getName] -> other]
          || $other < 1.5 * $drive || [dont_use [$master getName]]} {
        continue
      }
      if {$best == "NULL" || $other < $best_drive} {
        set best $master
        set best_drive $other
      }
    }
  }
  return $best
}

proc size_up_drivers {report} {
  set sized 0
  foreach inst [electrical_drivers $report] {
    if {[flavour_faster $inst] != "NULL"} {
      continue
    }
    set master [stronger_master $inst]
    if {$master != "NULL"} {
      utl::info FLW 176 "[$inst getName]: [[$inst getMaster] getName] swapped for [$master getName] for slew."
      $inst swapMaster $master
      incr sized
    }
  }
  return $sized
}

if {$final_swap} {
  if {[swap_faster_drivers $reports/eco_electrical_final.txt] > 0} {
    write_db $::env(OUT)/7_eco.odb
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv_final.txt
  exit
}
swap_faster_drivers $reports/eco_electrical.txt

# Delay buffers taken out after routing
# The tree stage balances the free-running registers against the gated
# branches on estimated clock wires, and the routed tree of R23 put the
# free-running ones 17 ps later against the gated ones than the estimate
# did. Where port registers are still later than the limit, the delay
# buffer nearest above the latest of them is taken out in the ECO's first
# round, if every port register behind it then stays within the limit.
proc ps_clock_path {register} {
  set path {}
  set net [[$register findITerm CLK] getNet]
  while {1} {
    set driver [ps_driver $net]
    if {$driver == "" || ![ps_is_buffer $driver] || [ps_input_net $driver] == ""} {
      return $path
    }
    lappend path $driver
    set net [ps_input_net $driver]
  }
}

# A planned removal: {buffer delay registers}, or an empty list
proc port_skew_trim_plan {block limit} {
  lassign [ps_latencies $::env(PORT_SKEW_CLOCK) $::env(PORT_SKEW_CORNER)] latencies mean
  set offsets [dict create]
  set late ""
  set late_offset $limit
  foreach register [ps_port_registers $block] {
    set pin [ps_name "[$register getName]/CLK"]
    if {![dict exists $latencies $pin]} {
      continue
    }
    set offset [expr {[dict get $latencies $pin] - $mean}]
    dict set offsets $register $offset
    if {$offset > $late_offset} {
      set late $register
      set late_offset $offset
    }
  }
  if {$late == ""} {
    return {}
  }
  set buffer ""
  foreach inst [ps_clock_path $late] {
    if {[string match delaybuf_* [$inst getName]]} {
      set buffer $inst
      break
    }
  }
  if {$buffer == ""} {
    utl::info FLW 189 [format "Port register %s at %+.1f ps has no delay buffer above it." \
      [ps_name [$late getName]] $late_offset]
    return {}
  }
  set name [$buffer getName]
  set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  set behind {}
  dict for {register offset} $offsets {
    if {$buffer in [ps_clock_path $register]} {
      if {$offset - $delay < -$limit} {
        utl::info FLW 190 [format "Taking out %s (%.1f ps) would put %s at %+.1f ps; kept." \
          $name $delay [ps_name [$register getName]] [expr {$offset - $delay}]]
        return {}
      }
      lappend behind $register
    }
  }
  return [list $name $delay $behind]
}

# Port registers
# Where a limit is set, port registers further than it from the mean clock
# arrival are moved to other leaf nets of their branch in the first round,
# and a delay buffer above the latest of them may be taken out
# (flow/port_skew.tcl).
set port_moves {}
set port_trim {}
set port_limit 0
if {[info exists ::env(PORT_SKEW_PS)] && $::env(PORT_SKEW_PS) > 0} {
  source $::env(FLOW_DIR)/port_skew.tcl
  set port_limit $::env(PORT_SKEW_PS)
  lassign [port_skew_measure $block $port_limit $reports/eco_port_registers_before.txt] worst worst_name over
  set port_moves [port_skew_plan $block $port_limit]
  set port_trim [port_skew_trim_plan $block $port_limit]
  if {[llength $port_trim] > 0} {
    set behind [lmap register [lindex $port_trim 2] {$register getName}]
    set port_moves [lmap move $port_moves {expr {[lindex $move 0] in $behind ? [continue] : $move}}]
  }
  utl::info FLW 174 [format "Port registers before the ECO: %d further than %.1f ps, the worst %s at %+.1f ps; %d moves planned." \
    $over $port_limit $worst_name $worst [llength $port_moves]]
}

# Rounds
# Markers that stay after a few of the router's passes stay for all of them
# (R08, R11), so each detailed route of a round is cut short and the nets
# at its markers are handled below.
set iterations $::env(ECO_ROUTE_ITERATIONS)
set rounds 0
set drc_count 0
set misses [remaining_misses $hold_margin]
if {[llength $port_moves] > 0} {
  lappend misses "[llength $port_moves] port registers to move"
}
if {[llength $port_trim] > 0} {
  lappend misses "a delay buffer to take out"
}
while {[llength $misses] > 0 && $rounds < $::env(ECO_ROUNDS)} {
  incr rounds
  utl::info FLW 131 "ECO round $rounds for [join $misses {, }]."
  set before [net_pins $block]
  set footprints [dict create]
  foreach inst [$block getInsts] {
    dict set footprints [$inst getName] [regsub {_[^_]+$} [[$inst getMaster] getName] {}]
  }

  if {$rounds == 1 && [llength $port_trim] > 0} {
    lassign $port_trim name delay behind
    remove_buffers $name
    utl::info FLW 188 [format "Delay buffer %s (%.1f ps) taken out above %d port registers." \
      $name $delay [llength $behind]]
    read_port_budgets
  }
  if {$rounds == 1 && [llength $port_moves] > 0} {
    port_skew_apply $block $port_moves
    read_port_budgets
  }

  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  size_up_drivers $reports/eco_electrical_round$rounds.txt
  repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN_PS)
  repair_timing -hold -hold_margin $hold_margin

  # Only new and resized cells are legalized, so that the rest keep their
  # wires. Cells that were fixed before stay fixed.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $footprints $name]
        && [dict get $footprints $name] == [regsub {_[^_]+$} [[$inst getMaster] getName] {}]
        && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set after [net_pins $block]
  set rerouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] == $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 132 "ECO round $rounds: $rerouted nets to route again."
  global_route -end_incremental
  global_connect

  # A round that changed no net would only run the router again over the
  # whole level (R17: a 25 minute pass), and the next round would change
  # nothing either. The incremental global route can still drop the wires
  # of the nets that the round before routed (R22: 16 tile nets), so such a
  # round ends here only if every net has its wires.
  set unwired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] == "NULL"} {
      incr unwired
    }
  }
  if {$rerouted == 0 && $unwired == 0} {
    utl::info FLW 177 "ECO round $rounds changed no net; the rounds end with [join $misses {, }]."
    write_db $::env(OUT)/7_eco.odb
    break
  }
  if {$rerouted == 0} {
    utl::info FLW 178 "ECO round $rounds changed no net, but $unwired nets have no wires and are routed again."
  }

  # The router can stop on a pin without an access point (DRT-1231), on a
  # net that the round did not touch. The wires of every net at that pin's
  # cell are removed and the router runs again, up to three times; then
  # every signal wire is removed and the router runs from the global routes.
  # The second took about an hour at the top on five threads.
  set attempts 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $iterations} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    incr attempts
    set inst "NULL"
    if {[regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $log -> inst_name]} {
      set inst [$block findInst $inst_name]
    }
    if {$attempts <= 3 && $inst != "NULL"} {
      utl::warn FLW 137 "A pin of [$inst getName] lost its access point: the nets at that cell are routed again."
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      continue
    }
    utl::warn FLW 134 "A pin lost its access point: every signal net is routed again."
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $iterations
    break
  }
  set drc_count [violation_count $reports/eco_drc.rpt]

  # Markers that the router leaves on clock nets with their non-default
  # rule, at cells beside the row ends, are cleared by routing those nets
  # again without the rule: in R11 a full reroute stayed at 104 markers, all
  # at the top's delay buffers beside the spine's edge cells.
  for {set retry 1} {$drc_count > 0 && $retry <= 1} {incr retry} {
    set nets [violation_nets $block $reports/eco_drc.rpt]
    utl::warn FLW 135 "ECO round $rounds: $drc_count routing markers, [llength $nets] nets routed again without non-default rules."
    foreach net $nets {
      $net setNonDefaultRule NULL
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $iterations
    set drc_count [violation_count $reports/eco_drc.rpt]
  }
  # The router's own markers are not sign-off's DRC. R11's routed top,
  # read back with no change at all, shows such markers to the router at
  # the spine's edge cells from the first pass on (49 before a third of the
  # first pass), and sign-off's deck passed that layout in R13. In the ECO
  # of R11 with the port register moves, 106 markers stayed, at the same
  # places, through ten passes and a pass without non-default rules. The
  # round is therefore kept with its markers, which are listed, and the
  # sign-off deck judges the layout.
  if {$drc_count > 0} {
    file copy -force $reports/eco_drc.rpt $reports/eco_drc_round$rounds.rpt
    utl::warn FLW 138 "ECO round $rounds ends with $drc_count router markers, listed in $reports/eco_drc_round$rounds.rpt; sign-off's DRC judges the layout."
  }

  # Extraction
  # The database is written first, since extraction drops the router's patches.
  write_db $::env(OUT)/7_eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUT)/7_eco.spef
  read_spef -corner slow $::env(OUT)/7_eco.spef
  read_spef -corner fast $::env(OUT)/7_eco.spef
  read_port_budgets
  set misses [remaining_misses $hold_margin]
}

if {$rounds == 0} {
  if {[llength $misses] == 0} {
    utl::info FLW 130 "Nothing left to fix after the flavour swaps, the database is saved with them."
  } else {
    utl::warn FLW 133 "No ECO round is allowed, the database is saved with [join $misses {, }]."
  }
  write_db $::env(OUT)/7_eco.odb
}

if {$port_limit > 0} {
  lassign [port_skew_measure $block $port_limit $reports/eco_port_registers.txt] worst worst_name over
  utl::info FLW 175 [format "Port registers after the ECO: %d further than %.1f ps, the worst %s at %+.1f ps." \
    $over $port_limit $worst_name $worst]
}

# Timing reports
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.txt

# Cell counts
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
set report [open $reports/eco.txt w]
puts $report "eco_rounds $rounds"
puts $report "remaining [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_ps_fast %.1f" [sta::worst_slack -min -corner fast]]
puts $report [format "hold_wns_ps_slow %.1f" [sta::worst_slack -min -corner slow]]
puts $report "drc_violations $drc_count"
puts $report "cells $cells"
puts $report [format "utilization_pct %.1f" [expr {100 * $total_area / $core_area}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
