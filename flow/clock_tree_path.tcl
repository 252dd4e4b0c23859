# Clock tree paths of a timing model, checked against the timer
#
# write_timing_model finds the latest register behind each clock pin with
# the blocks' own tree paths counted, but writes only the network latency up
# to that block's clock pin. At the top, whose latest registers sit inside
# the tiles, max_clock_tree_path then comes out below min_clock_tree_path.
# Each clock's two paths are read from the timer's latency, internal latency
# included and the derate set aside as the model sets it aside. Where the
# model is more than half a picosecond off, both paths of that clock are set
# from the timer and the model's comment says so.
#
# Reads model_file, the model just written, with the design's constraints
# loaded and the clocks propagated.

set tolerance 0.5

# Value of one tree path in the model: {value first last}, the indices of the
# value's text
proc tree_path_value {model pin type edge} {
  set pin_at [string first "pin(\"$pin\") \{" $model]
  if {$pin_at < 0} {
    error "the model has no pin $pin"
  }
  set next_pin [string first "pin(" $model [expr {$pin_at + 1}]]
  if {$next_pin < 0} {
    set next_pin [string length $model]
  }
  set type_at [string first "timing_type : $type;" $model $pin_at]
  if {$type_at < 0 || $type_at > $next_pin} {
    error "pin $pin of the model has no $type"
  }
  set pattern [string map [list EDGE $edge] {cell_EDGE\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);}]
  if {![regexp -indices -start $type_at $pattern $model -> range] || [lindex $range 0] > $next_pin} {
    error "the $type of pin $pin has no scalar cell_$edge"
  }
  lassign $range first last
  return [list [string range $model $first $last] $first $last]
}

# Earliest and latest arrival of one edge from report_clock_latency
proc latency_total {report edge} {
  set block_at [string first "$edge -> $edge\n" $report]
  if {$block_at < 0} {
    error "report_clock_latency gave no $edge -> $edge block"
  }
  if {![regexp -line -start $block_at {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $report -> earliest latest]} {
    error "report_clock_latency gave no total latency for $edge"
  }
  return [list $earliest $latest]
}

set file [open $model_file]
set model [read $file]
close $file

# Timer's figures, with sign-off's derate and without
set derated {}
set nominal {}
foreach {early late target} {0.95 1.05 derated 1.0 1.0 nominal} {
  set_timing_derate -early $early
  set_timing_derate -late $late
  foreach clock [all_clocks] {
    set name [get_name $clock]
    utl::teeStringBegin
    report_clock_latency -include_internal_latency -clock $clock -digits 3
    set report [utl::teeStringEnd]
    foreach edge {rise fall} {
      dict set $target $name $edge [latency_total $report $edge]
    }
  }
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Comparison and repair
set replacements {}
set changed {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock $name has [llength $sources] source pins"
  }
  set pin [get_name [lindex $sources 0]]
  set off 0
  set values {}
  foreach edge {rise fall} {
    lassign [dict get $nominal $name $edge] earliest latest
    lassign [dict get $derated $name $edge] derated_earliest derated_latest
    lassign [tree_path_value $model $pin min_clock_tree_path $edge] model_min min_first min_last
    lassign [tree_path_value $model $pin max_clock_tree_path $edge] model_max max_first max_last
    set off [expr {max($off, abs($model_min - $earliest), abs($model_max - $latest))}]
    lappend values [list $edge $earliest $latest $model_min $model_max $derated_earliest $derated_latest]
    lappend replacements [list $min_first $min_last [format %.5f $earliest]] [list $max_first $max_last [format %.5f $latest]]
  }
  set action kept
  if {$off > $tolerance} {
    set action "set from the timer"
    lappend changed $name
  } else {
    set replacements [lrange $replacements 0 end-4]
  }
  foreach value $values {
    lassign $value edge earliest latest model_min model_max derated_earliest derated_latest
    utl::info FLW 142 [format "Clock tree path %s %s %s: model min %.2f max %.2f, timer min %.2f max %.2f\
      (derated %.2f %.2f); %s." $::env(VIEW_CORNER) $name $edge $model_min $model_max $earliest $latest \
      $derated_earliest $derated_latest $action]
    if {$earliest > $latest} {
      error "clock $name $edge: the timer's earliest arrival $earliest lies after its latest $latest"
    }
  }
}

if {[llength $changed] > 0} {
  foreach replacement [lsort -integer -decreasing -index 0 $replacements] {
    lassign $replacement first last value
    set model [string replace $model $first $last $value]
  }
  set note "min_clock_tree_path and max_clock_tree_path of [join $changed {, }] set by flow/clock_tree_path.tcl\
    from the timer's clock latency, internal latency included, without derate"
  if {![regsub {\n  comment\s+: "[^"]*";} $model "\n  comment                        : \"$note\";" model]} {
    error "the model has no library comment"
  }
  set file [open $model_file w]
  puts -nonewline $file $model
  close $file
}
