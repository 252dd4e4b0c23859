# Hardened blocks' registers balanced against the top's own, after the tree

# The tree builder clocks a hardened block that much earlier than the top's
# own registers as the clock tree path of the block's timing model says,
# which runs to the block's latest register. Most of the tile's registers
# arrive well before that one: on R13 flat timing read the tiles'
# registers 64.1 ps before the top's own on average at SS (549.8 against
# 613.9 ps) and 36.4 ps at FF, and hold at the top's input registers missed
# by as much, since the port budgets count from the mean over all of them.
#
# The block's views give its mean clock arrival from its clock pin at SS
# (BLOCK_CLOCK_FILE). Buffers go in front of each block's clock pin, one at
# a time, until the pin's arrival plus that mean lies within half a
# buffer's delay of the top's own mean at the slow corner, at most
# BLOCK_CLOCK_MAX_BUFFERS a pin. Hold is then repaired again and the new
# cells are legalized. This step reads and writes 5_cts.odb.
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/checks.tcl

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
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set file [open $::env(BLOCK_CLOCK_FILE)]
set block_means [read $file]
close $file
if {[llength $block_means] == 0 || [llength $block_means] % 2} {
  error "$::env(BLOCK_CLOCK_FILE) holds no list of clocks and mean arrivals"
}

# A pin's latency at a corner, midway between early and late, as the SDC's
# helper takes it for a register
proc latency_at {pin clock corner} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $found $clock $corner]} {
    error "no latency of $clock at $pin ($corner)"
  }
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

proc top_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    error "no mean arrival of $clock at the slow corner"
  }
  return [sta::time_sta_ui [dict get $means slow]]
}

# A buffer between a pin and its net, by the database: insert_buffer
# crashed on the tile's clock pin.
proc add_clock_buffer {block iterm master location name} {
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
if {$master == "NULL"} {
  error "no cell $::env(CLOCK_ROOT_BUFFER)"
}
set inserted 0
set blocks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr blocks
  foreach {clock block_mean} $block_means {
    set iterm [$inst findITerm $clock]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      error "block [$inst getName] has no connected clock pin $clock"
    }
    set pin "[$inst getName]/$clock"
    # Beside the pin, outside the block on the side that it faces
    set box [$iterm getBBox]
    set block_box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > ([$block_box xMin] + [$block_box xMax]) / 2} {
      set x [expr {[$block_box xMax] + 2 * $dbu}]
    } else {
      set x [expr {[$block_box xMin] - 2 * $dbu}]
    }
    set location [list $x $y]
    set first [latency_at $pin $clock slow]
    set step 0.0
    set wanted [expr {[top_mean $clock] - $first - $block_mean}]
    utl::info FLW 164 [format "%s: block registers %+.1f ps from the top's own at SS." $pin [expr {-$wanted}]]
    for {set count 0} {$count < $::env(BLOCK_CLOCK_MAX_BUFFERS)} {incr count} {
      set before [latency_at $pin $clock slow]
      set wanted [expr {[top_mean $clock] - $before - $block_mean}]
      if {$wanted < $::env(BLOCK_CLOCK_MIN_PS) || $wanted <= $step / 2} {
        break
      }
      add_clock_buffer $block $iterm $master $location "block_clock_${blocks}_$count"
      estimate_parasitics -placement
      set step [expr {[latency_at $pin $clock slow] - $before}]
      incr inserted
    }
    set after [latency_at $pin $clock slow]
    utl::info FLW 162 [format "%s: %d buffers, %.1f ps later; block registers now %+.1f ps from the top's own." \
      $pin $count [expr {$after - $first}] [expr {$after + $block_mean - [top_mean $clock]}]]
  }
}
if {$blocks == 0} {
  error "no hardened block to balance"
}
utl::info FLW 163 "$inserted buffers in front of the clock pins of $blocks blocks."

# Hold and legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS)/block_clock_hold.txt
utl::info FLW 165 [format "After the blocks' clock buffers: setup %.1f ps, hold %.1f ps." \
  [sta::worst_slack -max] [sta::worst_slack -min]]
if {[info exists ::env(PORT_SKEW_PS)]} {
  source $::env(FLOW_DIR)/port_skew.tcl
  lassign [port_skew_measure $block $::env(PORT_SKEW_PS) $::env(REPORTS)/cts_port_registers.txt] \
    port_worst port_worst_name port_over
  utl::info FLW 181 [format "Port registers after the tree: worst %+.1f ps (%s), %d beyond %.1f ps." \
    $port_worst $port_worst_name $port_over $::env(PORT_SKEW_PS)]
}

write_db $::env(OUT)/5_cts.odb
