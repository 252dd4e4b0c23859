# Hand-off views of one corner: Liberty timing model and SPEF, and in one
# session also the constraints by mode, the netlist, GDS and abstract LEF
source $::env(FLOW_DIR)/lib.tcl

# Only this corner's Liberty is loaded. With several corners in one session,
# the fast model gets the slow clock-to-output and hides hold at the top.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
# The final database by default; CI's early views come from the placement.
set source $::env(OUT)/final.odb
if {[info exists ::env(VIEW_SOURCE)]} {
  set source $::env(VIEW_SOURCE)
}
read_db $source

set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set views $::env(OUT)/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
file mkdir $views

# Parasitics
# A placed database has no wires to extract, so its views rest on the
# placement estimate and carry no SPEF.
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [expr {![info exists ::env(VIEW_SOURCE)]}]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

# Timing model
# write_timing_model counts a port's driving cell into every arc, which the
# top then counts again, so the model is made from a copy of the constraints
# without set_driving_cell. Scan is left free, as in the flow, so that the
# model has the scan arcs too.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
set file [open $views/model.sdc w]
puts $file [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {}]
close $file

# A placed database has no clock tree yet, so its clock stays ideal. A
# trial of the top can take views of the tile after its tree, on placement
# parasitics, whose clock insertion is close to the routed tile's.
set propagated [expr {$routed || ([info exists ::env(VIEW_TREE)] && $::env(VIEW_TREE))}]
if {$propagated && !$routed} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built $propagated
read_sdc $views/model.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Mean clock arrival
# The model's clock tree path runs to the latest register, and the top's
# tree builder balances that against the top's own registers. The mean
# arrival at this level's registers, from its clock port without a driving
# cell, lets the top balance the registers' mean instead (flow/cts.tcl).
# An ideal clock has no arrival to give, so a placed tile's views have no
# such file.
if {$propagated} {
  set file [open $views/${design}_$corner.clock w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $file [format "%s %.2f" $name [mean_clock_arrival $name]]
  }
  close $file
}

# Clock tree paths
if {$propagated} {
  set model_file $views/${design}_$corner.lib
  source $::env(FLOW_DIR)/clock_tree_path.tcl
}

if {!$::env(VIEW_ALL)} {
  exit
}

# Constraints by mode
foreach mode $::env(VIEW_MODES) {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  write_sdc -no_timestamp $views/${design}_$mode.sdc
}

# Netlist and layout
if {$routed} {
  file copy -force $::env(OUT)/final.v $views/$design.v
  file copy -force $::env(OUT)/final.gds $views/$design.gds
}

# Abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Reserved M6 bands
# The tile's M6 obstructions keep its own router out of the bands, which
# belong to the top. The abstract's M6 obstruction is cut around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] == "M6"} {
    lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] == 0} {
  utl::info FLW 141 "Abstract: no reserved M6 bands on this level."
  exit
}

set file [open $views/$design.lef]
set abstract [read $file]
close $file
set obs_start [string first "\n  OBS\n" $abstract]
set obs [string range $abstract $obs_start end]
set m6_pattern {\n(\s*)LAYER M6 ;\n\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n}
if {$obs_start < 0 || ![regexp $m6_pattern $obs -> indent x_min y_min x_max y_max]} {
  error "no single M6 obstruction in the abstract"
}
set strips ""
set bottom $y_min
foreach band $bands {
  lassign $band band_bottom band_top
  if {$band_bottom > $bottom} {
    append strips "$indent RECT  $x_min $bottom $x_max $band_bottom ;\n"
  }
  set bottom [expr {max($bottom, $band_top)}]
}
if {$y_max > $bottom} {
  append strips "$indent RECT  $x_min $bottom $x_max $y_max ;\n"
}
regsub $m6_pattern $obs "\n${indent}LAYER M6 ;\n$strips" obs

set file [open $views/$design.lef w]
puts -nonewline $file "[string range $abstract 0 [expr {$obs_start - 1}]]$obs"
close $file
utl::info FLW 140 "Abstract: M6 obstruction cut around [llength $bands] reserved bands."
