# ECO 1 on the frozen top's routed database: ERROR cleared by writing ones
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

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

set out $::env(OUT)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# The incremental global route is opened before any edit, so that it
# routes every net that the edit creates or changes. Opened after the edit
# (R27's first trial), it routed none of them, and the detailed router left
# 17 new nets without wires.
global_route -start_incremental

# Start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
utl::info FLW 200 "ECO start: [dict size $start_cells] cells in $::env(ECO_START)."

# The database keeps bus brackets escaped in cell names, and the chain list
# writes them plain.
proc db_name {name} {
  return [string map {\\\[ \\\[ \\\] \\\] [ \\\[ ] \\\]} $name]
}

proc plain_name {name} {
  return [string map {\\\[ [ \\\] ]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set inst [$block findInst [db_name $name]]
  }
  if {$inst == "NULL"} {
    error "the frozen top has no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  return [regexp {^(BUFx|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INVx} [[$inst getMaster] getName]]
}

# The net that an input port drives, past its port buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    error "the frozen top has no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    return "NULL"
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
    return [pin_net [[lindex $iterms 0] getInst] Y]
  }
  return $net
}

# New cells and nets
set added {}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master_name name connections} {
  global added
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend added $inst
  return $inst
}

# A gate and its output net, which takes the gate's name with _y, since a
# netlist cannot give a cell and a net one name
proc new_gate {master_name name inputs} {
  set net [new_net ${name}_y]
  new_cell $master_name $name [list {*}$inputs Y $net]
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# The value and its polarity that a pin sees of a flip-flop's state: 1 where
# the pin reads the state itself, 0 where it reads its inverse (QN).
proc state_polarity {pin_net flop} {
  set polarity 0
  set net [pin_net $flop QN]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net == $pin_net} {
      return $polarity
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_buffer $inst] || [is_inverter $inst])} {
        set candidate [pin_net $inst Y]
        if {[is_inverter $inst]} {
          set flipped [expr {1 - $polarity}]
        } else {
          set flipped $polarity
        }
        if {$candidate == $pin_net} {
          return $flipped
        }
        if {$next == "NULL"} {
          set next $candidate
          set next_polarity $flipped
        }
      }
    }
    if {$next == "NULL"} {
      break
    }
    set net $next
    set polarity $next_polarity
  }
  return -1
}

# The input pin of a flip-flop's D gate that feeds its own state back
proc feedback_pin {flop} {
  set gate [[net_driver [pin_net $flop D]] getInst]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set polarity [state_polarity [$iterm getNet] $flop]
    if {$polarity >= 0} {
      return [list $gate [[$iterm getMTerm] getName] $polarity]
    }
  }
  error "no feedback of [$flop getName] into [$gate getName]"
}

# Frozen nets
set flop_suffix {$_DFF_P_}
set address_gate [find_inst u_apb_slave.u_address_gate.u_icg]
set address_clock [pin_net $address_gate GCLK]
set step2 [pin_net [find_inst u_apb_reader.u_capture_gate.u_icg] ENA]
set initialized_flop [find_inst {u_initializer.initialized$_SDFFE_PP0P_}]
set bad_restore_flop [find_inst {u_checkpoint_control.bad_restore$_SDFF_PP0_}]
set bad_commit_flop [find_inst {u_checkpoint_control.bad_commit$_SDFF_PP0_}]
set word_flop [find_inst "u_apb_slave.request_word\[0\]$flop_suffix"]
set scan_enable [pin_net $word_flop SE]

set pwrite [port_net apb_pwrite]
set pwrite_loads {}
foreach iterm [$pwrite getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pwrite_loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set paddr($bit) [port_net "apb_paddr\[$bit\]"]
}

# Write data ports
# apb_pwdata was unread in release 1.0.1. Bits 1 and 0 get a port buffer
# each, as every other input has.
foreach bit {0 1} {
  set bterm [$block findBTerm "apb_pwdata\[$bit\]"]
  set port [$bterm getNet]
  if {$port == "NULL"} {
    set port [new_net "apb_pwdata\[$bit\]"]
    $bterm connect $port
  }
  set pwdata($bit) [new_gate $::env(PORT_BUFFER) "eco_pwdata_$bit" [list A $port]]
}

# APB side
# A write to ERROR (word 0x3FD) takes the read's handshake, so every frozen
# load of apb_pwrite now reads a write to any other word.
set primary ASAP7_75t_R
set address_high [new_gate AND4x1_$primary eco_error_word_high [list A $paddr(11) B $paddr(10) C $paddr(9) D $paddr(8)]]
set address_middle [new_gate AND4x1_$primary eco_error_word_middle [list A $paddr(7) B $paddr(6) C $paddr(5) D $paddr(4)]]
set address_other [new_gate NAND3x1_$primary eco_error_word_n [list A $address_high B $address_middle C $paddr(2)]]
set refused_write [new_gate OA21x2_$primary eco_refused_write [list A1 $address_other A2 $paddr(3) B $pwrite]]
foreach load $pwrite_loads {
  move_pin {*}$load $refused_write
}

# Three scan flip-flops under the request word's clock gate
# Their clock pins are joined after placement, to the nearest leaf net of
# the gate's tree. Hung on the gate's output itself (R27), they took pclk
# 44.4 ps before the mean at SS, and their load on the gate made the
# request word's ten flip-flops 33.5 ps later than in the frozen top.
set request_write_n [new_net eco_request_write_n]
set request_clear_n(0) [new_net eco_request_clear_n_0]
set request_clear_n(1) [new_net eco_request_clear_n_1]
set new_flops [list \
  [new_cell SDFHx1_$primary [db_name "u_apb_slave.request_write$flop_suffix"] \
    [list D $pwrite SE $scan_enable QN $request_write_n]] \
  [new_cell SDFHx1_$primary [db_name "u_apb_slave.request_clear\[0\]$flop_suffix"] \
    [list D $pwdata(0) SE $scan_enable QN $request_clear_n(0)]] \
  [new_cell SDFHx1_$primary [db_name "u_apb_slave.request_clear\[1\]$flop_suffix"] \
    [list D $pwdata(1) SE $scan_enable QN $request_clear_n(1)]]]

# Leaf nets of a clock net's tree: the nets below it, through buffers, that
# drive flip-flops
proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend leaves {*}[clock_leaves [pin_net $inst Y]]
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}
set address_leaves [clock_leaves $address_clock]
if {[llength $address_leaves] == 0} {
  error "the request word's clock gate has no leaf net with flip-flops"
}

# Response data of a write is 0
# The frozen write decode reaches prdata's D gates on one net, the output of
# one of apb_pwrite's loads. Those pins now read that net or request_write.
proc cone_nets {flop depth} {
  set nets {}
  set frontier [list [[net_driver [pin_net $flop D]] getInst]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
          continue
        }
        lappend nets [$iterm getNet]
        set driver [net_driver [$iterm getNet]]
        if {$driver != "NULL" && ![string match *DFF* [[$driver getInst] getName]]} {
          lappend next [$driver getInst]
        }
      }
    }
    set frontier $next
  }
  return $nets
}

set prdata_cone [cone_nets [find_inst "u_apb_slave.prdata\[0\]\$_DFFE_PN_"] 3]
set write_done "NULL"
foreach load $pwrite_loads {
  set output [pin_net [lindex $load 0] Y]
  if {[lsearch -exact $prdata_cone $output] >= 0} {
    set write_done $output
  }
}
if {$write_done == "NULL"} {
  error "no load of apb_pwrite reaches prdata's D gates"
}
set request_write [new_gate INVx1_$primary eco_request_write [list A $request_write_n]]
set write_response [new_gate OR2x2_$primary eco_write_response [list A $write_done B $request_write]]
set masked 0
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [find_inst "u_apb_slave.prdata\[$bit\]\$_DFFE_PN_"]
  set gate [[net_driver [pin_net $flop D]] getInst]
  set frontier [list $gate]
  set found 0
  for {set depth 0} {$depth < 3 && !$found} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
          continue
        }
        if {[$iterm getNet] == $write_done} {
          move_pin $inst [[$iterm getMTerm] getName] $write_response
          set found 1
          incr masked
        } else {
          set driver [net_driver [$iterm getNet]]
          if {$driver != "NULL" && ![string match *DFF* [[$driver getInst] getName]]} {
            lappend next [$driver getInst]
          }
        }
      }
    }
    set frontier $next
  }
  if {!$found} {
    error "prdata\[$bit\] does not read the write decode within three gates"
  }
}
utl::info FLW 201 "Write response: $masked pins of prdata's D gates moved to [$write_response getName]."

# Core side
# One strobe a flag at the capture edge, for a write while initialized. The
# flag's feedback into its D gate is masked by it, so a new error at that
# edge still sets the flag.
set initialized_polarity 0
set initialized_net [pin_net $initialized_flop QN]
foreach iterm [$initialized_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [is_inverter $inst]} {
    set initialized_net [pin_net $inst Y]
    set initialized_polarity 1
    break
  }
}
if {!$initialized_polarity} {
  set initialized_net [new_gate INVx1_$primary eco_initialized [list A $initialized_net]]
}
set served_n [new_gate NAND2x1_$primary eco_clear_served_n [list A $step2 B $initialized_net]]

foreach flag {restore commit} flop [list $bad_restore_flop $bad_commit_flop] bit {0 1} {
  lassign [feedback_pin $flop] gate pin polarity
  set feedback [pin_net $gate $pin]
  if {$polarity == 0} {
    # The gate reads the inverted flag: ~(flag & ~clear) = ~flag | clear
    set clear [new_gate NOR3x1_$primary eco_clear_$flag [list A $served_n B $request_write_n C $request_clear_n($bit)]]
    set kept [new_gate OR2x2_$primary eco_kept_$flag [list A $feedback B $clear]]
  } else {
    set clear_n [new_gate OR3x1_$primary eco_clear_${flag}_n [list A $served_n B $request_write_n C $request_clear_n($bit)]]
    set kept [new_gate AND2x2_$primary eco_kept_$flag [list A $feedback B $clear_n]]
  }
  move_pin $gate $pin $kept
  utl::info FLW 202 "Bad $flag flag: [$gate getName]/$pin reads [$kept getName] (state polarity $polarity)."
}

# Scan chain
# The new flip-flops join chain 19, the pclk chain, between the two
# neighbours nearest to them. The kit's scan flip-flop has only QN, so the
# chain inverts at each of them as at every other.
set x 0
set y 0
set count 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[lsearch -exact $added $other_inst] >= 0 || [$other_inst isPlaced] == 0} {
        continue
      }
      lassign [$other_inst getLocation] ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
  }
}
set centre_x [expr {$x / $count}]
set centre_y [expr {$y / $count}]

set chains_file [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trim [read $chains_file]] \n]
close $chains_file
set chain19 {}
foreach line [lrange $chain_lines 1 end] {
  lassign $line chain position name
  if {$chain == 19} {
    lappend chain19 [list $position $name]
  }
}
set chain19 [lsort -integer -index 0 $chain19]
if {[llength $chain19] < 2} {
  error "chain 19 is missing from $::env(ECO_START_CHAINS)"
}
set best -1
set best_distance 0
for {set index 0} {$index < [llength $chain19] - 1} {incr index} {
  set distance 0
  foreach entry [lrange $chain19 $index [expr {$index + 1}]] {
    lassign [[find_inst [lindex $entry 1]] getLocation] ix iy
    set distance [expr {$distance + abs($ix - $centre_x) + abs($iy - $centre_y)}]
  }
  if {$best < 0 || $distance < $best_distance} {
    set best $index
    set best_distance $distance
  }
}
set next_flop [find_inst [lindex [lindex $chain19 [expr {$best + 1}]] 1]]
set scan_net [pin_net $next_flop SI]
foreach flop $new_flops {
  [$flop findITerm SI] connect $scan_net
  set scan_net [pin_net $flop QN]
}
move_pin $next_flop SI $scan_net
utl::info FLW 203 "Chain 19: the new flip-flops follow [lindex [lindex $chain19 $best] 1] and lead to [$next_flop getName]."

set file [open $out/scan_chains.txt w]
puts $file [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
  lassign $line chain position name
  if {$chain == 19 && $position > $best} {
    set position [expr {$position + [llength $new_flops]}]
  }
  puts $file "$chain $position $name"
  if {$chain == 19 && $position == $best} {
    foreach flop $new_flops {
      incr position
      puts $file "$chain $position [plain_name [$flop getName]]"
    }
  }
}
close $file

# Placement
# Each new cell starts at the mean place of the cells it connects to, and
# only new cells are legalized: every frozen cell is locked meanwhile.
foreach inst $added {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst == $inst || [lsearch -exact $added $other_inst] >= 0} {
        continue
      }
      lassign [$other_inst getLocation] ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + [$box xMin]}]
      set y [expr {$y + [$box yMin]}]
      incr count
    }
  }
  if {$count == 0} {
    set x $centre_x
    set y $centre_y
    set count 1
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The new flip-flops' clock: the leaf net of the address gate's tree whose
# flip-flops lie nearest to them, measured from their mean place
set x 0
set y 0
foreach flop $new_flops {
  lassign [$flop getLocation] fx fy
  set x [expr {$x + $fx}]
  set y [expr {$y + $fy}]
}
set flops_x [expr {$x / [llength $new_flops]}]
set flops_y [expr {$y / [llength $new_flops]}]
set request_clock "NULL"
foreach leaf $address_leaves {
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $flops_x) + abs($iy - $flops_y)}]
    if {$request_clock == "NULL" || $distance < $best_clock_distance} {
      set request_clock $leaf
      set best_clock_distance $distance
    }
  }
}
foreach flop $new_flops {
  [$flop findITerm CLK] connect $request_clock
}
utl::info FLW 207 [format "New flip-flops' clock: leaf net %s of %d under the address gate, its nearest flip-flop %.2f um away." \
  [$request_clock getName] [llength $address_leaves] [expr {$best_clock_distance / double([$block getDbUnitsPerMicron])}]]

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]
      && [lrange [dict get $start_cells $name] 1 end] != [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    utl::warn FLW 204 "$name moved in the ECO's placement."
  }
}
if {$moved > 0} {
  error "$moved frozen cells moved"
}

set file [open $reports/eco_cells.txt w]
puts $file "cell master x_um y_um"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $file
utl::info FLW 205 "[llength $added] cells added, none moved or removed; listed in $reports/eco_cells.txt."

# Routing
# Only the nets whose pins changed lose their wires.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
lappend touched [pin_net $next_flop SI]
foreach load $pwrite_loads {
  lappend touched [pin_net {*}$load]
}
set touched [lsort -unique $touched]
set touched_file [open $reports/eco_nets.txt w]
foreach net $touched {
  puts $touched_file [$net getName]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 206 "[llength $touched] nets to route, listed in $reports/eco_nets.txt."

global_route -end_incremental
close $touched_file
detailed_route -output_drc $reports/eco_clear_drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)

# Every signal net with two pins or more must have wires.
set unwired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
      && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] == "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired] > 0} {
  error "[llength $unwired] nets have no wires after routing, for example [lrange $unwired 0 4]"
}

# The edited database is timed in a session of its own (flow/eco_timing.tcl),
# since the timer of this one crashed reading the extraction of the edited
# nets (R27, signal 11 after write_spef).
set file [open $out/eco_start_cells.txt w]
dict for {name cell} $start_cells {
  puts $file [list $name {*}$cell]
}
close $file
write_db $out/7_1_eco_edit.odb
