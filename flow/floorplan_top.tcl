# Floorplan of the top level
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/scan.tcl

read_libraries
read_technology
read_verilog $::env(OUT)/1_synth.v
link_design $::env(DESIGN)
read_constraints

# Scan flops, so that the spine is sized with them
swap_scan_flops scan_en

# Tiles and cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![regexp {(\d+)$} [$inst getName] -> bank]} {
      error "cannot tell the bank of [$inst getName]"
    }
    dict set tiles $bank $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set bank_count [dict size $tiles]
set tile_rows [expr {$bank_count / 2}]
if {$bank_count != 8} {
  error "expected eight bank tiles, found $bank_count"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# Grids
# Tiles stand on a 0.192 um grid in y, a common multiple of the M4 and M6
# pitches, so that their pins on those layers lie on the top's tracks. Widths
# are multiples of 0.432 um (site, M1 to M4 and M5 to M6 pitches), heights of
# the 0.27 um row.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set x_grid 0.432
set y_grid 0.192
set row_height 0.27
set margin_x [expr {2 * $x_grid}]
set margin_y [expr {4 * $row_height}]

# Spine width
# The spine is widened beyond its planned width only when the top's own cells
# would not fit it at the level's utilization after growth.
set channel $::env(CHANNEL_WIDTH)
set spine_height [expr {$tile_rows * $tile_height + ($tile_rows - 1) * $channel}]
set spine_needed [expr {$cell_area * $::env(AREA_GROWTH) / $::env(CORE_UTILIZATION) / $spine_height}]
set spine_width [snap_up [expr {max($::env(SPINE_WIDTH), $spine_needed)}] $x_grid]
if {$spine_needed > $::env(SPINE_WIDTH)} {
  utl::warn FLW 130 [format "Spine widened to %.3f um for %.0f um2 of cells." $spine_width $cell_area]
}

# Columns
set west_x $margin_x
set spine_x [snap_up [expr {$west_x + $tile_width + $channel}] $x_grid]
set channel_x [expr {$spine_x - $west_x - $tile_width}]
set east_x [expr {$spine_x + $spine_width + $channel_x}]
set core_right [expr {$east_x + $tile_width}]
set die_width [expr {$core_right + $margin_x}]

# Rows, counted from the north
set row_pitch [snap_up [expr {$tile_height + $channel}] $y_grid]
set channel_y [expr {$row_pitch - $tile_height}]
set bottom_y [snap_up $margin_y $y_grid]
set row_y {}
for {set row 0} {$row < $tile_rows} {incr row} {
  lappend row_y [expr {$bottom_y + ($tile_rows - 1 - $row) * $row_pitch}]
}
set core_top [expr {$margin_y + [snap_up [expr {[lindex $row_y 0] + $tile_height - $margin_y}] $row_height]}]
set die_height [expr {$core_top + $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Tile placement
# Bank b sits in row b % 4 from the north, in the west column for b < 4. The
# east column is mirrored so that every tile's pins face the spine.
set row_of_tile [dict create]
dict for {bank inst} $tiles {
  set row [expr {$bank % $tile_rows}]
  dict set row_of_tile [$inst getName] $row
  if {$bank < $tile_rows} {
    set x $west_x
    set orientation R0
  } else {
    set x $east_x
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Rows and taps in the spine only
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $channel_x -halo_width_y $channel_y

# Channels
# Hard blockages keep cells out of the channels beside and between the tiles.
set spine_right [expr {$spine_x + $spine_width}]
create_blockage -region [list [expr {$west_x + $tile_width}] $margin_y $spine_x $core_top]
create_blockage -region [list $spine_right $margin_y $east_x $core_top]
for {set row 1} {$row < $tile_rows} {incr row} {
  set low [expr {[lindex $row_y $row] + $tile_height}]
  set high [lindex $row_y [expr {$row - 1}]]
  create_blockage -region [list $margin_x $low [expr {$west_x + $tile_width}] $high]
  create_blockage -region [list $east_x $low $core_right $high]
}

# Supply straps that pins must clear
# The power grid stage draws these same M5 and M7 straps, and pins on those
# layers are kept off them so that no pin lands on a strap's track. As in
# pdngen, the offset is to the centre line of a pair's first strap.
proc strap_bands {start end offset width spacing pitch} {
  set bands {}
  for {set x [expr {$start + $offset - $width / 2}]} {$x < $end} {set x [expr {$x + $pitch}]} {
    lappend bands [list $x [expr {$x + 2 * $width + $spacing}]]
  }
  return $bands
}
source $::env(FLOW_DIR)/top_straps.tcl
set m7_bands {}
foreach range [m7_strap_ranges $margin_x $spine_x $spine_right $core_right 1] {
  lassign $range start pitch count
  set end [expr {$start + ($count - 1) * $pitch + $pitch / 2}]
  lappend m7_bands {*}[strap_bands $start $end 0 $::env(M7_STRAP_WIDTH) $::env(M7_STRAP_SPACING) $pitch]
}
set strap_bands [dict create \
  M5 [strap_bands $spine_x $spine_right $::env(M5_STRAP_OFFSET) $::env(M5_STRAP_WIDTH) \
    $::env(M5_STRAP_SPACING) $::env(M5_STRAP_PITCH)] \
  M7 $m7_bands]

# Pin groups
set bus_bits [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^([^\[\\]+)(\\?\[(\d+)\\?\])?$} [$bterm getName] -> base]} {
    error "unexpected port name [$bterm getName]"
  }
  dict incr bus_bits $base
}
set ops [dict get $bus_bits grp_op_valid]

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Buses with a field per op are laid out op by op, each op's fields side by
# side, with the single controls in the middle of the group.
proc op_order {names bus_bits ops} {
  set keyed {}
  set controls {}
  foreach name $names {
    regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
    set width [dict get $bus_bits $base]
    if {$bit == "" || $width % $ops} {
      lappend controls $name
      continue
    }
    lappend keyed [list [expr {$bit / ($width / $ops)}] $base $bit $name]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }
  return [linsert $order [expr {[llength $order] / 2}] {*}$controls]
}

# Pins are spread evenly from low to high along an edge. Each takes the
# nearest free track, on the layer that alternates with its neighbour's unless
# the other layer has a nearer one. Tracks under the layer's straps are never
# taken.
proc place_edge_pins {names edge low high layers strap_bands} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pin_length 0.24
  set clearance 0.1
  set count [llength $names]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
  set used [dict create]

  set index 0
  foreach name $names {
    set position [expr {$count > 1 ? $low + $index * $step : ($low + $high) / 2}]
    set best {}
    foreach layer_name [expr {$index % 2 ? [lreverse $layers] : $layers}] {
      set grid [$block findTrackGrid [$tech findLayer $layer_name]]
      set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
      set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
      set first [expr {double([lindex $tracks 0]) / $dbu}]
      set bands [expr {[dict exists $strap_bands $layer_name] ? [dict get $strap_bands $layer_name] : {}}]
      set taken [expr {[dict exists $used $layer_name] ? [dict get $used $layer_name] : {}}]
      set track [expr {int(round(($position - $first) / $pitch))}]
      while 1 {
        set centre [expr {$first + $track * $pitch}]
        set clear [expr {$track ni $taken}]
        foreach band $bands {
          if {$centre > [lindex $band 0] - $clearance && $centre < [lindex $band 1] + $clearance} {
            set clear 0
          }
        }
        if {$clear} {
          break
        }
        incr track
      }
      if {$best == {} || abs($centre - $position) < abs([lindex $best 2] - $position)} {
        set best [list $layer_name $track $centre]
      }
    }
    lassign $best layer_name track centre
    set edge_end [expr {($edge in {north south} ? [$die xMax] : [$die yMax]) / double($dbu)}]
    if {$centre < 0 || $centre > $edge_end} {
      error "no free track on the $edge edge for pin $name"
    }
    dict lappend used $layer_name [expr {$track - 1}] $track [expr {$track + 1}]

    set width [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
    switch $edge {
      north {set location [list $centre [expr {[$die yMax] / double($dbu) - $pin_length / 2}]]}
      south {set location [list $centre [expr {[$die yMin] / double($dbu) + $pin_length / 2}]]}
      west {set location [list [expr {[$die xMin] / double($dbu) + $pin_length / 2}] $centre]}
      east {set location [list [expr {[$die xMax] / double($dbu) - $pin_length / 2}] $centre]}
    }
    set size [expr {$edge in {north south} ? [list $width $pin_length] : [list $pin_length $width]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

# Channel centres, counted from the north
set channel_centres {}
for {set row 1} {$row < $tile_rows} {incr row} {
  lappend channel_centres [expr {([lindex $row_y $row] + $tile_height + [lindex $row_y [expr {$row - 1}]]) / 2}]
}
# A side group is centred on its channel. A large group spreads beyond the
# channel at about 0.09 um a pin, the closest that alternating M4 and M6 pins
# can sit.
proc channel_span {centre width count} {
  set half [expr {max($width - 0.6, 0.09 * $count) / 2}]
  return [list [expr {$centre - $half}] [expr {$centre + $half}]]
}

# North and south pins over the spine
set inset 0.3
set spine_low [expr {$spine_x + $inset}]
set spine_high [expr {$spine_right - $inset}]
set north [op_order [port_names $block {grp_* alloc_*}] $bus_bits $ops]
set south [op_order [port_names $block {dsp_* rob_*}] $bus_bits $ops]
place_edge_pins $north north $spine_low $spine_high {M5 M7} $strap_bands
place_edge_pins $south south $spine_low $spine_high {M5 M7} $strap_bands

# West pins
# Pins on the sides sit level with the channels between tile rows, so that
# their wires reach the spine along a channel rather than across a tile. The
# branch unit takes the northern channel, next to the group stage, the clock
# and reset the middle one, and APB the southern one.
set branch [port_names $block {restore_* commit_*}]
set clock [port_names $block {clk rst_n}]
set apb [port_names $block {apb_* pclk presetn}]
foreach {names centre} [list $branch [lindex $channel_centres 0] $clock [lindex $channel_centres 1] \
    $apb [lindex $channel_centres 2]] {
  place_edge_pins $names west {*}[channel_span $centre $channel_y [llength $names]] {M4 M6} $strap_bands
}

# East pins
# Scan ports that reach a tile sit at the channel beside that tile's row. The
# top's own chains, scan enable and test mode take the middle channel.
set east [dict create 0 {} 1 {} 2 {}]
foreach name [port_names $block {scan_* test_mode}] {
  set rows {}
  foreach iterm [[[find_port $block $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $row_of_tile [$inst getName]]} {
      lappend rows [dict get $row_of_tile [$inst getName]]
    }
  }
  set rows [lsort -unique $rows]
  if {[llength $rows] == 1} {
    dict lappend east [expr {[lindex $rows 0] < $tile_rows / 2 ? 0 : 2}] $name
  } else {
    dict lappend east 1 $name
  }
}
dict for {channel names} $east {
  place_edge_pins $names east {*}[channel_span [lindex $channel_centres $channel] $channel_y [llength $names]] \
    {M4 M6} $strap_bands
}

# Port registers beside their pins
# A north or south pin's own flip-flop (the one that an input feeds, or that
# drives an output, through repeaters at most) is placed in the spine's rows
# next to the pin and fixed before global placement. Left to the placer, the
# output flip-flops sat 80 to 160 um from their pins in R20, so the output
# gate's clock branch spanned 160 um of the spine, and the buffers that cut
# its long wires put its leaves 80 ps apart.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc pin_register {bterm} {
  set net [$bterm getNet]
  while {$net != "NULL"} {
    set next ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[$bterm getIoType] == "INPUT"} {
      if {[llength $loads] != 1} {
        return ""
      }
      set iterm [lindex $loads 0]
    } elseif {[info exists driver]} {
      set iterm $driver
      unset driver
    } else {
      return ""
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return ""
    }
    foreach other [$inst getITerms] {
      if {[$other getNet] == "NULL" || [$other getNet] == $net} {
        continue
      }
      if {([$bterm getIoType] == "INPUT" && [$other isOutputSignal])
          || ([$bterm getIoType] != "INPUT" && [$other isInputSignal])} {
        set next [$other getNet]
      }
    }
    if {$next == ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Free places of a row, as site-aligned x positions for a cell of the width
proc row_slots {block row width pitch low high} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  set slots {}
  set x [expr {[$box xMin] + int(ceil(double($low - [$box xMin]) / $site)) * $site}]
  while {$x + $width <= min($high, [$box xMax])} {
    set free 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots $x
      set x [expr {$x + $pitch}]
    } else {
      set x [expr {$x + $site}]
    }
  }
  return $slots
}

set spine_low_dbu [expr {round($spine_x * $dbu)}]
set spine_high_dbu [expr {round($spine_right * $dbu)}]
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $spine_high_dbu && [$box xMax] > $spine_low_dbu} {
    lappend spine_rows [list [$box yMin] $row]
  }
}
set spine_rows [lsort -integer -index 0 $spine_rows]
set die [$block getDieArea]
set fixed_registers 0
foreach edge {south north} {
  set registers {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {($edge == "south" && [$box yMin] != [$die yMin]) || ($edge == "north" && [$box yMax] != [$die yMax])} {
      continue
    }
    set register [pin_register $bterm]
    if {$register != ""} {
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] $register]
    }
  }
  set registers [lsort -integer -index 0 [lsort -unique -index 1 $registers]]
  if {[llength $registers] == 0} {
    error "no port register found for the $edge pins"
  }

  # Columns follow the pins from west to east, each filled from the edge
  # inwards, so that a register lies as close to its pin as its neighbours
  # allow. Half a flip-flop's width between neighbours keeps room for the
  # port repeaters and the clock leaves among them.
  set width [[[lindex $registers 0 1] getMaster] getWidth]
  set site [[[lindex $spine_rows 0 1] getSite] getWidth]
  set pitch [expr {($width * 3 / 2 + $site - 1) / $site * $site}]
  set rows [expr {$edge == "south" ? $spine_rows : [lreverse $spine_rows]}]
  set depth 0
  set slots {}
  while {[llength $slots] < [llength $registers]} {
    incr depth
    if {$depth > [llength $rows]} {
      error "the spine's rows hold no room for the $edge port registers"
    }
    set row [lindex $rows [expr {$depth - 1}] 1]
    foreach x [row_slots $block $row $width $pitch $spine_low_dbu $spine_high_dbu] {
      lappend slots [list $x $depth $row]
    }
  }
  set slots [lsort -integer -index 0 [lsort -integer -index 1 $slots]]
  foreach slot [lrange $slots 0 [expr {[llength $registers] - 1}]] entry $registers {
    lassign $slot x slot_depth row
    set register [lindex $entry 1]
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    incr fixed_registers
  }
  utl::info FLW 180 [format "%d %s port registers fixed in %d rows beside their pins." \
    [llength $registers] $edge $depth]
}

# Reports
set spine_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_area [expr {$spine_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "tile_um %.3f x %.3f" $tile_width $tile_height]
puts $report [format "spine_um %.3f x %.3f" $spine_width [expr {$core_top - $margin_y}]]
puts $report [format "channel_tile_spine_um %.3f" $channel_x]
puts $report [format "channel_tile_rows_um %.3f" $channel_y]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "spine_row_area_um2 %.1f" $spine_area]
puts $report [format "spine_utilization_pct %.1f" [expr {100 * $cell_area / $spine_area}]]
puts $report "pins [llength [$block getBTerms]]"
close $report

write_db $::env(OUT)/2_floorplan.odb
