# Tincal-RDU top, ECO with a local new route on the routed database (the
# last session of make top-eco)
#
# The threshold swaps of the func and shift sessions (eco_vt.tcl) change no
# wire. What they cannot fix they write as changes of another outline, one
# a line in 6_0_eco_func.resize and 6_0_eco_shift.resize: a larger driver
# where a net's loads stay over the slew target, a delay cell where a hold
# path stays under the margin. ECO_REROUTE_NETS names nets whose wires are
# routed again as they are, for a violation that the detailed router's own
# report did not give.
#
# This session reads 6_0_eco_shift.odb, takes the fillers out, makes the
# changes, and lets the detailed placer move only the changed cells (every
# other cell is locked meanwhile). The global router, started on the
# database's guides, routes the changed nets again and so gives them new
# guides. The wires of every net of a changed cell, of every net with a
# guide within ECO_ROUTE_WINDOW um of a changed cell, and of the named nets
# are taken off; the detailed router then keeps every other wire and routes
# those, under the reserved-track blockages (detail.tcl). Fillers go back
# in, and the result is 6_0_eco_route.odb, which the guard session
# (eco_vt.tcl) reads. With nothing to change, 6_0_eco_shift.odb is written
# as 6_0_eco_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_shift.odb 5_route.sdc
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [expr { round($::env(ECO_ROUTE_WINDOW) * $dbu) }]
set out_file [file join $::env(RESULTS_DIR) 6_0_eco_route.odb]

# Changes, the shift session's after the func session's; a cell named by
# both keeps the func session's change, which is printed
set changes {}
foreach mode { func shift } {
  set file [file join $::env(REPORTS_DIR) 6_0_eco_$mode.resize]
  if { ![file exists $file] } {
    error "ECO route: no $file from the $mode session"
  }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if { $line eq "" } {
      continue
    }
    if { [llength $line] != 5 } {
      error "ECO route: unparsed line in $file: $line"
    }
    lassign $line name from to reason figure
    if { [dict exists $changes $name] } {
      puts "ECO route: $name is changed for [lindex [dict get $changes $name] 1] already, not to $to for $reason"
      continue
    }
    dict set changes $name [list $to $reason $figure $from]
  }
  close $channel
}
set named {}
if { [info exists ::env(ECO_REROUTE_NETS)] } {
  set named $::env(ECO_REROUTE_NETS)
}
set m7_count [expr { [info exists ::env(ECO_M7_NETS)] ? [llength $::env(ECO_M7_NETS)] : 0 }]
puts "ECO route: [dict size $changes] cells to change, [llength $named] nets named, $m7_count to M7"
if { [dict size $changes] == 0 && [llength $named] == 0 && $m7_count == 0 } {
  orfs_write_db $out_file
  puts "ECO route: nothing to change, 6_0_eco_shift.odb written as 6_0_eco_route.odb"
  exit
}

# The global router as the route step set it up (route.tcl), started on
# the guides stored with the database
source [file join [file dirname [info script]] route.tcl]
remove_fillers
global_route -start_incremental

set changed {}
dict for { name change } $changes {
  lassign $change to reason figure from
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "ECO route: no instance $name"
  }
  if { [[$inst getMaster] getName] ne $from } {
    # The shift session's swaps follow the func session's requests: a cell
    # that it swapped keeps that swap
    puts "ECO route: $name is [[$inst getMaster] getName] from the shift session, not $from as the func session found it: left as it is"
    continue
  }
  set master [$db findMaster $to]
  if { $master eq "NULL" } {
    error "ECO route: no master $to"
  }
  $inst swapMaster $master
  lappend changed $inst
  puts "ECO route: $name $from to $to for $reason ($figure ps)"
}

# Only the changed cells move
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $changed $inst] >= 0 } {
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before {}
foreach inst $changed {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  lassign [dict get $before [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  puts [format "ECO route: %s moved by %.3f um" [$inst getName] \
    [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }]]
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_route_congestion.rpt
close_m7_over_partitions

# Nets to route again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
      lappend nets [$net getName]
    }
  }
}
# Named as the timer names them; the database escapes the brackets of a
# flattened hierarchy
foreach name $named {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net eq "NULL" } {
    error "ECO route: no net $name"
  }
  lappend nets [$net getName]
}
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr { [$box xMin] - $window }] [expr { [$box yMin] - $window }] \
    [expr { [$box xMax] + $window }] [expr { [$box yMax] + $window }]]
}
set near 0
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } || [$net getWireType] eq "FIXED" || [$net getWire] eq "NULL" } {
    continue
  }
  set hit 0
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    foreach w $boxes {
      lassign $w xl yl xh yh
      if { [$rect xMin] <= $xh && [$rect xMax] >= $xl && [$rect yMin] <= $yh && [$rect yMax] >= $yl } {
        set hit 1
        break
      }
    }
    if { $hit } {
      break
    }
  }
  if { $hit && [$net getName] ni $nets } {
    lappend nets [$net getName]
    incr near
  }
}
# Two-pin nets named in ECO_M7_NETS get new guides before they are routed
# again: up from the driver's pin to M6, along M6 in the driver's row to the
# load's column, up to M7 and along it over the partition, and down to the
# load's pin; the M6 run must stay clear of the partitions. The global
# route put such nets on M3 and M2 through the channel between the
# partitions, where their wires' resistance sets a slew no driver can cure.
set m7_nets {}
if { [info exists ::env(ECO_M7_NETS)] } {
  set m7_nets $::env(ECO_M7_NETS)
}
proc gcell_box { x y } {
  set step 570
  set grid [[ord::get_db_block] getGCellGrid]
  if { $grid ne "NULL" } {
    set xs [$grid getGridX]
    if { [llength $xs] > 1 } {
      set step [expr { [lindex $xs 1] - [lindex $xs 0] }]
    }
  }
  set x0 [expr { ($x / $step) * $step }]
  set y0 [expr { ($y / $step) * $step }]
  return [list $x0 $y0 [expr { $x0 + $step }] [expr { $y0 + $step }]]
}
proc add_guide { net layer via box { term 0 } } {
  set tech [ord::get_db_tech]
  lassign $box xl yl xh yh
  set rect [odb::Rect]
  $rect init $xl $yl $xh $yh
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
  if { $term } {
    $guide setIsConnectedToTerm 1
  }
}
foreach name $m7_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net eq "NULL" } {
    error "ECO route: no net $name for M7"
  }
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      set load $iterm
    }
  }
  if { $driver eq "" || $load eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
    error "ECO route: $name is not a net from one cell to one cell"
  }
  set db_box [$driver getBBox]
  set lb_box [$load getBBox]
  set dbox [gcell_box [expr { ([$db_box xMin] + [$db_box xMax]) / 2 }] [expr { ([$db_box yMin] + [$db_box yMax]) / 2 }]]
  set lbox [gcell_box [expr { ([$lb_box xMin] + [$lb_box xMax]) / 2 }] [expr { ([$lb_box yMin] + [$lb_box yMax]) / 2 }]]
  lassign $dbox dxl dyl dxh dyh
  lassign $lbox lxl lyl lxh lyh
  # the corner: the load's column in the driver's row
  set cbox [list $lxl $dyl $lxh $dyh]
  set run6 [list [expr { min($dxl, $lxl) }] $dyl [expr { max($dxh, $lxh) }] $dyh]
  set run7 [list $lxl [expr { min($dyl, $lyl) }] $lxh [expr { max($dyh, $lyh) }]]
  foreach inst [partition_insts] {
    set box [$inst getBBox]
    lassign $run6 xl yl xh yh
    if { $xl < [$box xMax] && $xh > [$box xMin] && $yl < [$box yMax] && $yh > [$box yMin] } {
      error "ECO route: the M6 run of $name crosses [$inst getName]"
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  add_guide $net M1 M2 $dbox 1
  foreach { layer via } { M2 M3 M3 M4 M4 M5 M5 M6 } {
    add_guide $net $layer $via $dbox
  }
  add_guide $net M6 M6 $run6
  add_guide $net M6 M7 $cbox
  add_guide $net M7 M7 $run7
  foreach { layer via } { M6 M7 M5 M6 M4 M5 M3 M4 M2 M3 } {
    add_guide $net $layer $via $lbox
  }
  add_guide $net M1 M2 $lbox 1
  lappend nets [$net getName]
  puts "ECO route: $name guided on M6 in its driver's row and M7 in its load's column, [expr { ([lindex $run7 3] - [lindex $run7 1]) / double($dbu) }] um"
}

set nets [lsort -unique $nets]
foreach name $nets {
  set net [$block findNet $name]
  if { [$net getWireType] eq "FIXED" } {
    error "ECO route: $name is a fixed clock trunk wire"
  }
  if { [llength [$net getGuides]] == 0 } {
    error "ECO route: $name has no global-route guide"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO route: wires of [llength $nets] nets taken off, $near of them near a changed cell"

set report [file join $::env(REPORTS_DIR) 6_0_eco_route_drc.rpt]
detailed_route -output_drc $report -verbose 1
set violations 0
if { [file exists $report] } {
  set channel [open $report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "ECO route: $violations violations left by the detailed router"
if { ![design_is_routed] } {
  error "ECO route: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $out_file
puts "ECO route: written to $out_file"
