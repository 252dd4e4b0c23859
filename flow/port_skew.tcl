# Port registers moved to better clock nets of their own branch

# The port budgets count from the mean clock arrival at the clock's
# registers, and every register on a port path must lie within 30 ps of it.
# The tree builder balances a gated branch against the rest only coarsely,
# and the wire buffers that the tree stage adds afterwards delay some leaf
# nets of a branch by about 40 ps and not others. In R13 the scan output
# register u_result_pipe.merged_lookup[113] sat 60.4 ps before the mean at
# SS, on a leaf of the same gate whose other leaves lay up to 25 ps after it.
#
# On the routed database, with its extracted parasitics, a port register
# further than PORT_SKEW_PS from the mean at the slow corner is moved to
# another leaf net of the same branch (under the same clock gate, or the
# same free-running part of the tree, through buffers only), within
# PORT_SKEW_REACH_UM of the register, whose registers arrive closest to the
# mean. The registers already on that net give the expected arrival. A move
# is kept only where it is expected to gain at least PORT_SKEW_GAIN_PS, and a
# net takes at most PORT_SKEW_NET_MOVES registers, so that its own arrival
# and slew stay near what they were. The
# ECO round that follows routes the changed clock nets again, and the round's
# extraction measures the result.

proc ps_port_skip {name} {
  foreach pattern $::env(PORT_SKEW_SKIP) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc ps_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc ps_is_clock_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

# Cells that pass a clock or a signal on unchanged
proc ps_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc ps_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc ps_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ps_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Registers on port paths, as the timer traces them: those that an input
# reaches through any logic, and those that drive an output. Tracing
# through repeaters only missed three at the top in R15, among them
# u_checkpoint_control.restore_valid_q at +52.4 ps. Hardened blocks are
# left out, since their clock pins are not the tree's to move.
proc ps_port_registers {block} {
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    set net [$bterm getNet]
    if {[ps_port_skip $name] || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    # get_fanout crashes when given the port itself
    set port_pin [sta::get_port_pin [get_ports [string map {[ \[ ] \]} $name]]]
    if {[$bterm getIoType] == "INPUT"} {
      set pins [get_fanout -from [list $port_pin] -flat -endpoints_only]
    } else {
      set pins [get_fanin -to [list $port_pin] -flat -startpoints_only]
    }
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell == ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {[ps_is_register $inst]} {
        lappend registers $inst
      }
    }
  }
  return [lsort -unique $registers]
}

# The branch of a clock net: the clock gate or inverter above it, through
# buffers only, or the tree's root net
proc ps_branch {net} {
  while {1} {
    set driver [ps_driver $net]
    if {$driver == "" || ![ps_is_buffer $driver] || [ps_input_net $driver] == ""} {
      return [expr {$driver == "" ? [$net getName] : [$driver getName]}]
    }
    set net [ps_input_net $driver]
  }
}

# Clock nets below the clock port: name -> {driver branch registers}
proc ps_clock_nets {block port} {
  set nets [dict create]
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers {}
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[ps_is_register $inst]} {
        if {[[$sink getMTerm] getName] == "CLK"} {
          lappend registers $inst
        }
      } elseif {([ps_is_repeater $inst] || [ps_is_clock_gate $inst]) && [[$sink getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    set driver [ps_driver $net]
    if {$driver != ""} {
      dict set nets [$net getName] [list $driver [ps_branch $net] $registers]
    }
  }
  return $nets
}

# Each register clock pin's latency at the corner, in ps, and their mean, as
# the SDC's helper measures them (midway between early and late)
proc ps_latencies {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "port_skew: no clock latency of $clock at corner $corner"
  }
  set latencies [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      dict set latencies [ps_name [sta::get_full_name $pin]] [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return [list $latencies [expr {[dict get $means $corner] * 1e12}]]
}

# Names without the escapes that the database keeps before brackets
proc ps_name {name} {
  return [string map {\\ {}} $name]
}

proc ps_distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# Offsets of the port registers from the mean: {worst name count_over}
proc port_skew_measure {block limit report} {
  lassign [ps_latencies $::env(PORT_SKEW_CLOCK) $::env(PORT_SKEW_CORNER)] latencies mean
  set worst 0.0
  set worst_name ""
  set over 0
  set lines {}
  foreach register [ps_port_registers $block] {
    set pin [ps_name "[$register getName]/CLK"]
    if {![dict exists $latencies $pin]} {
      continue
    }
    set offset [expr {[dict get $latencies $pin] - $mean}]
    lappend lines [list $offset [ps_name [$register getName]]]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name [ps_name [$register getName]]
    }
    if {abs($offset) > $limit} {
      incr over
    }
  }
  if {[llength $lines] == 0} {
    error "port_skew: no port register on $::env(PORT_SKEW_CLOCK) found"
  }
  set file [open $report w]
  puts $file [format "mean clock arrival %.1f ps at %s, %d port registers, %d further than %.1f ps" \
    $mean $::env(PORT_SKEW_CORNER) [llength $lines] $over $limit]
  foreach line [lsort -real -index 0 $lines] {
    puts $file [format "%+7.1f %s" {*}$line]
  }
  close $file
  return [list $worst $worst_name $over]
}

# Moves planned on the current parasitics: a list of {register net offset expected}
proc port_skew_plan {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(PORT_SKEW_REACH_UM) * $dbu}]
  set gain $::env(PORT_SKEW_GAIN_PS)
  lassign [ps_latencies $::env(PORT_SKEW_CLOCK) $::env(PORT_SKEW_CORNER)] latencies mean
  set nets [ps_clock_nets $block $::env(PORT_SKEW_CLOCK)]
  set expected [dict create]
  dict for {name entry} $nets {
    set registers [lindex $entry 2]
    set values {}
    foreach register $registers {
      set pin [ps_name "[$register getName]/CLK"]
      if {[dict exists $latencies $pin]} {
        lappend values [dict get $latencies $pin]
      }
    }
    if {[llength $values] > 0 && [llength $registers] < $::env(PORT_SKEW_LEAF_REGISTERS)} {
      dict set expected $name [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
  }
  set moves {}
  set added [dict create]
  foreach register [ps_port_registers $block] {
    set pin [ps_name "[$register getName]/CLK"]
    if {![dict exists $latencies $pin]} {
      continue
    }
    set offset [expr {[dict get $latencies $pin] - $mean}]
    if {abs($offset) <= $limit} {
      continue
    }
    set current [[$register findITerm CLK] getNet]
    set branch [ps_branch $current]
    set best ""
    set best_offset $offset
    dict for {name arrival} $expected {
      lassign [dict get $nets $name] driver net_branch
      if {$name == [$current getName] || $net_branch != $branch || [ps_distance $driver $register] > $reach
          || ([dict exists $added $name] && [dict get $added $name] >= $::env(PORT_SKEW_NET_MOVES))} {
        continue
      }
      set candidate [expr {$arrival - $mean}]
      if {abs($candidate) < abs($best_offset)} {
        set best $name
        set best_offset $candidate
      }
    }
    if {$best != "" && abs($offset) - abs($best_offset) >= $gain} {
      dict incr added $best
      lappend moves [list [$register getName] $best $offset $best_offset]
    }
  }
  return $moves
}

proc port_skew_apply {block moves} {
  foreach move $moves {
    lassign $move name net_name offset expected
    set iterm [[$block findInst $name] findITerm CLK]
    set from [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    utl::info FLW 172 [format "Port register %s moved from %s to %s: %+.1f ps from the mean, %+.1f ps expected." \
      $name $from $net_name $offset $expected]
  }
}

# Cut leaves hoisted in the tree stage
# The buffers that cut a long clock wire after the tree delay the registers
# behind them. A port register later than the limit whose clock path runs
# through such a chain gets the chain's first buffer moved from its tree
# buffer's output to that buffer's input, one level up the tree, where the
# clock arrives a buffer's delay earlier. A move is kept only where the
# register gains at least PORT_SKEW_GAIN_PS; otherwise it is undone and the
# step ends.
proc ps_is_cut_buffer {inst} {
  return [regexp {^(wire|max_length)\d+$} [$inst getName]]
}

proc port_skew_offset {register} {
  lassign [ps_latencies $::env(PORT_SKEW_CLOCK) $::env(PORT_SKEW_CORNER)] latencies mean
  set pin [ps_name "[$register getName]/CLK"]
  if {![dict exists $latencies $pin]} {
    error "port_skew: no clock latency at $pin"
  }
  return [expr {[dict get $latencies $pin] - $mean}]
}

proc port_skew_hoist {block limit} {
  set hoisted 0
  while {1} {
    lassign [ps_latencies $::env(PORT_SKEW_CLOCK) $::env(PORT_SKEW_CORNER)] latencies mean
    set late ""
    set late_offset $limit
    foreach register [ps_port_registers $block] {
      set pin [ps_name "[$register getName]/CLK"]
      if {[dict exists $latencies $pin] && [dict get $latencies $pin] - $mean > $late_offset} {
        set late $register
        set late_offset [expr {[dict get $latencies $pin] - $mean}]
      }
    }
    if {$late == ""} {
      break
    }

    # The first buffer of the chain nearest the register
    set cut ""
    set net [[$late findITerm CLK] getNet]
    while {1} {
      set driver [ps_driver $net]
      if {$driver == "" || ![ps_is_buffer $driver] || [ps_input_net $driver] == ""} {
        break
      }
      if {[ps_is_cut_buffer $driver]} {
        set cut $driver
      } elseif {$cut != ""} {
        break
      }
      set net [ps_input_net $driver]
    }
    set tree [expr {$cut == "" ? "" : [ps_driver [ps_input_net $cut]]}]
    if {$tree == "" || ![ps_is_buffer $tree] || [ps_input_net $tree] == ""} {
      utl::info FLW 185 [format "Port register %s at %+.1f ps has no cut clock wire to hoist." \
        [ps_name [$late getName]] $late_offset]
      break
    }

    set input [$cut findITerm A]
    set from [$input getNet]
    $input disconnect
    $input connect [ps_input_net $tree]
    estimate_parasitics -placement
    set offset [port_skew_offset $late]
    if {$late_offset - $offset < $::env(PORT_SKEW_GAIN_PS)} {
      $input disconnect
      $input connect $from
      estimate_parasitics -placement
      utl::info FLW 186 [format "Hoisting %s gains %s too little (%+.1f to %+.1f ps); undone." \
        [$cut getName] [ps_name [$late getName]] $late_offset $offset]
      break
    }
    utl::info FLW 184 [format "Cut clock wire %s hoisted above %s: %s from %+.1f to %+.1f ps." \
      [$cut getName] [$tree getName] [ps_name [$late getName]] $late_offset $offset]
    incr hoisted
  }
  return $hoisted
}
