# Flat timing of the top with its bank tiles, one corner and mode a session (sta)

# Libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Netlists, the tile's first
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
set tiles [get_cells -filter "ref_name == $::env(FLAT_TILE)" *]
puts "flat tiles [llength $tiles]"

# Tile pins with nothing inside
# OpenSTA links a tile whose bus is declared bit by bit but leaves those
# pins open inside it, and every path across the boundary then goes
# untimed. This count must be zero.
set open 0
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    set term [$pin term]
    if {$term eq "NULL" || [$term net] eq "NULL"} {
      incr open
    }
  }
}
puts "flat open_pins $open"

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Constraints
# The SDC measures the mean clock arrival, so it is read after the
# parasitics. Its port loads count only once the top's SPEF is read again.
# Note that the mean counts the tiles' registers here too, where the top's
# own sign-off counts only the top's.
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
read_spef $::env(FLAT_TOP_SPEF)

# Drivers without parasitics
# OpenSTA lists every net that crosses into a tile as unannotated, although
# the delay calculator joins the top's and the tile's parasitics there. Those
# nets are skipped here, and a SPEF name that matches nothing shows as a
# reader warning instead. Inputs that drive nothing (APB write data) have no
# parasitics either.
sta::with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set missing 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  set pin [get_pins -quiet $name]
  if {$port ne ""} {
    set net [[[sta::get_port_pin $port] term] net]
  } elseif {$pin ne ""} {
    set net [$pin net]
  } else {
    puts "no parasitics on $name, which is not found"
    incr missing
    continue
  }
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set crossing 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    incr loads [$other is_load]
    incr crossing [$other is_hierarchical]
  }
  $pins finish
  if {$loads && !$crossing} {
    puts "no parasitics on the net of $name"
    incr missing
  }
}
puts "flat unannotated $missing"

# Mean clock arrival
# The SDC's reference is the mean over every register of clk, the tiles'
# included. The mean over the top's own registers, which the top's sign-off
# takes, and over the tiles' are printed beside it, in ps.
lassign [::clock_arrival::measure clk] name pins means
if {[dict size $means] != 1} {
  error "flat timing: no single mean clock arrival of clk ([dict size $means] corners)"
}
set corner [lindex [dict keys $means] 0]
set tile_names [lmap tile $tiles {get_full_name $tile}]
set top_latencies {}
set tile_latencies {}
dict for {pin corners} $pins {
  set latency [expr {[dict get $corners $corner] * 1e12}]
  if {[lindex [split [sta::get_full_name $pin] /] 0] in $tile_names} {
    lappend tile_latencies $latency
  } else {
    lappend top_latencies $latency
  }
}
if {[llength $top_latencies] == 0 || [llength $tile_latencies] == 0} {
  error "flat timing: no register of clk in the top or in the tiles"
}
proc flat_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
puts [format "flat clock %.2f %.2f %.2f" [expr {[dict get $means $corner] * 1e12}] \
  [flat_mean $top_latencies] [flat_mean $tile_latencies]]

# Worst paths
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "flat $check none"
    continue
  }
  set worst [lindex $ends 0]
  puts [format "flat %s %.2f %s %s" $check [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
