# Static drop of one supply net, fed at the bump pads alone

# This is the flow's own estimate, for judging a grid before routing. Power
# comes from a power report with instance and total_w columns, and each
# hardened block that it lists at zero gets BLOCK_POWER_W.
source $::env(FLOW_DIR)/lib.tcl

# No Liberty is read. With it loaded, the solver puts its own power
# estimate for every cell on top of the power given here.
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]

# Layer resistance
# The solver reads sheet and cut resistance from the technology, which the
# kit's LEF leaves out. They are derived from the kit's RC file (kilohms per
# micron at each layer's minimum width, kilohms per cut). That file stops at
# M7, so M8 and M9 get M7's sheet resistance.
set ohms_per_um {M1 7.04175e-02 M2 4.62311e-02 M3 3.63251e-02 M4 2.03083e-02
  M5 1.93005e-02 M6 1.18619e-02 M7 1.25311e-02}
set ohms_per_cut {V1 1.72e-02 V2 1.72e-02 V3 1.72e-02 V4 1.18e-02 V5 1.18e-02
  V6 8.20e-03 V7 8.20e-03 V8 6.30e-03}
dict for {name kilohms} $ohms_per_um {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {1000 * $kilohms * [$layer getWidth] / double($dbu)}]
}
set m7_sheet [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance $m7_sheet
}
dict for {name kilohms} $ohms_per_cut {
  [$tech findLayer $name] setResistance [expr {1000 * $kilohms}]
}

# Supply voltages
foreach name {VDD VSS} {
  set_pdnsim_net_voltage -net $name -voltage [expr {$name == "VDD" ? $::env(SUPPLY_V) : 0}]
}

# Instance power
set powers [dict create]
set file [open $::env(IR_POWER)]
set header [split [gets $file] "\t"]
set name_column [lsearch $header instance]
set power_column [lsearch $header total_w]
if {$name_column < 0 || $power_column < 0} {
  error "$::env(IR_POWER): no instance or total_w column"
}
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
}
close $file

set powered [llength [lmap power [dict values $powers] {expr {$power > 0 ? 1 : [continue]}}]]
set listed 0
set total_w 0.0
# The database escapes brackets in names (read_data\[0\]), the report does not.
foreach inst [$block getInsts] {
  set name [$inst getName]
  regsub -all {\\} $name {} key
  set power 0.0
  if {[dict exists $powers $key]} {
    set power [dict get $powers $key]
    if {$power > 0} {
      incr listed
    }
  }
  if {[[$inst getMaster] isBlock] && $power == 0.0} {
    set power $::env(BLOCK_POWER_W)
  }
  set_pdnsim_inst_power -inst $name -power $power
  set total_w [expr {$total_w + $power}]
}
if {$listed < $::env(IR_MATCHED) * $powered} {
  error "only $listed of the $powered instances with power in the report are in the database"
}

# Bump pads
# The net's pins are replaced by the bump pads on the M9 strap under each
# bump of the net. The solver feeds a pin box at one node, so a pad is a
# row of squares as wide as the strap, every 2 um along its length. Without
# a bump list the net keeps its own pins, as a hardened block does.
set bumps 0
if {$::env(IR_BUMPS) != ""} {
  set pad_length $::env(BUMP_PAD_UM)
  set strap_width $::env(BUMP_STRAP_UM)
  set step 2.0
  set term [lindex [$net getBTerms] 0]
  foreach old_term [$net getBTerms] {
    foreach pin [$old_term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create $term]
  set m9 [$tech findLayer M9]
  set file [open $::env(IR_BUMPS)]
  gets $file
  while {[gets $file line] >= 0} {
    lassign $line bump_net x y
    if {$bump_net != $net_name} {
      continue
    }
    for {set offset [expr {-$pad_length / 2}]} {$offset <= $pad_length / 2 + 1e-6} {set offset [expr {$offset + $step}]} {
      set centre [expr {$y + $offset}]
      odb::dbBox_create $pin $m9 \
        [expr {round(($x - $strap_width / 2) * $dbu)}] [expr {round(($centre - $strap_width / 2) * $dbu)}] \
        [expr {round(($x + $strap_width / 2) * $dbu)}] [expr {round(($centre + $strap_width / 2) * $dbu)}]
    }
    incr bumps
  }
  close $file
  if {$bumps == 0} {
    error "$::env(IR_BUMPS) lists no bump of $net_name"
  }
  $pin setPlacementStatus FIRM
}

utl::teeStringBegin
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv -enable_em -em_outfile $::env(IR_OUT)/$net_name.current.csv
set log [utl::teeStringEnd]
if {![regexp {Worstcase IR drop\s*:\s*(\S+)} $log -> drop_v]} {
  error "no worst-case drop in the analysis log"
}

# Worst nodes by kind: hardened blocks and the level's own cells
set worst [dict create block {0 none} cell {0 none}]
set file [open $::env(IR_OUT)/$net_name.voltage.csv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] inst_name terminal layer x y volts
  set drop [expr {$net_name == "VDD" ? $::env(SUPPLY_V) - $volts : $volts}]
  set inst [$block findInst $inst_name]
  set kind [expr {$inst != "NULL" && [[$inst getMaster] isBlock] ? "block" : "cell"}]
  if {$drop > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $drop $inst_name]
  }
}
close $file

set report [open $::env(IR_OUT)/$net_name.txt w]
puts $report [format "net %s bumps %d power_mw %.2f" $net_name $bumps [expr {1000 * $total_w}]]
puts $report [format "worst_mv %.2f (%.2f%%)" [expr {1000 * $drop_v}] [expr {100 * $drop_v / $::env(SUPPLY_V)}]]
foreach kind {block cell} {
  lassign [dict get $worst $kind] drop inst_name
  puts $report [format "worst_%s_mv %.2f (%.2f%%) at %s" $kind [expr {1000 * $drop}] [expr {100 * $drop / $::env(SUPPLY_V)}] $inst_name]
}
close $report
puts [exec cat $::env(IR_OUT)/$net_name.txt]
