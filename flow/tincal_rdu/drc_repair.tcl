# Tincal-RDU top, one session of the detailed route's repair (flow/tincal_rdu/drc_repair.sh)
#
# The detailed router stops at its pass limit with whatever violations it
# could not clear: run tincal_rdu-route-13 ended with two at partition 0's
# west edge, an M6 short where a via from an M7 wire over the partition
# reaches its M6 obstruction, and an M2 spacing at a via to an M3 wire on
# the track beside it, which every later pass left as they were. Routed
# again with only those two nets' wires taken off, they came back on the
# same tracks. A session reads the unrepaired route
# (5_2_route_unrepaired.odb) and the router's report
# (5_route_drc_unrepaired.rpt), takes the wires off every net that the
# report names, every routed net whose global-route guides come within
# DRC_REPAIR_WINDOW um of a violation, and the nets of the pins in drc_repair_pins.txt, restores the
# reserved-track blockages before the router first reads the design
# (detail.tcl), and routes again: the router keeps every other wire, the
# clock trunks included, and routes the bare nets on their global-route
# guides. It writes 5_2_route.odb and the report 5_2_repair_drc.rpt.
# Violations that remain are printed and left for the sign-off's routing
# and DRC checks.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc
source [file join [file dirname [info script]] setup.tcl]

set window [expr { [info exists ::env(DRC_REPAIR_WINDOW)] ? $::env(DRC_REPAIR_WINDOW) : 1.0 }]
set report [file join $::env(REPORTS_DIR) 5_route_drc_unrepaired.rpt]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Violations, their nets and boxes, from a report of the router
proc read_violations { file } {
  set channel [open $file]
  set count 0
  set nets {}
  set boxes {}
  foreach line [split [read $channel] \n] {
    if { [regexp {^violation type:} $line] } {
      incr count
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> net] && $net ni $nets } {
          lappend nets $net
        }
      }
    } elseif { [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> xl yl xh yh layer] } {
      lappend boxes [list $xl $yl $xh $yh]
    } elseif { [string trim $line] ne "" } {
      error "DRC repair: unparsed line in $file: $line"
    }
  }
  close $channel
  if { [llength $boxes] != $count } {
    error "DRC repair: $count violations but [llength $boxes] boxes in $file"
  }
  return [list $count $nets $boxes]
}

lassign [read_violations $report] count nets boxes
puts "DRC repair: $count violations in [file tail $report] on [llength $nets] nets: $nets"
if { $count == 0 || [llength $nets] == 0 } {
  error "DRC repair: no violation with a net in $report"
}

# Nets with a wire near a violation
set windows {}
foreach box $boxes {
  lassign $box xl yl xh yh
  lappend windows [list [expr { round(($xl - $window) * $dbu) }] [expr { round(($yl - $window) * $dbu) }] \
    [expr { round(($xh + $window) * $dbu) }] [expr { round(($yh + $window) * $dbu) }]]
}
set near 0
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } || [$net getWireType] eq "FIXED" } {
    continue
  }
  if { [$net getWire] eq "NULL" } {
    continue
  }
  set hit 0
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    foreach w $windows {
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
puts "DRC repair: $near more nets with guides within $window um of a violation"

# Nets of pins that the router found without an access point, one pin a
# line in drc_repair_pins.txt beside the results (drc_repair.sh)
set pins_file [file join $::env(RESULTS_DIR) drc_repair_pins.txt]
if { [file exists $pins_file] } {
  set channel [open $pins_file]
  set pin_names [split [string trim [read $channel]] \n]
  close $channel
  foreach pin_name $pin_names {
    if { $pin_name eq "" } {
      continue
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      error "DRC repair: no instance for pin $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "DRC repair: no net on pin $pin_name"
    }
    set name [[$iterm getNet] getName]
    if { $name ni $nets } {
      lappend nets $name
    }
    puts "DRC repair: $name taken too, for $pin_name"
  }
}

foreach name $nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "DRC repair: no net $name"
  }
  if { [$net getWireType] eq "FIXED" } {
    error "DRC repair: $name is a fixed clock trunk wire"
  }
  if { [llength [$net getGuides]] == 0 } {
    error "DRC repair: $name has no global-route guide"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "DRC repair: wires of [llength $nets] nets taken off"

# Blockages first, since the router keeps its first copy of the design
close_m7_over_partitions
set repair_report [file join $::env(REPORTS_DIR) 5_2_repair_drc.rpt]
detailed_route -output_drc $repair_report -verbose 1
if { ![file exists $repair_report] } {
  set channel [open $repair_report w]
  close $channel
}
lassign [read_violations $repair_report] after left_nets left_boxes
puts "DRC repair: $count violations before, $after after"
if { $after > 0 } {
  puts "DRC repair: left for sign-off on nets $left_nets"
}
if { ![design_is_routed] } {
  error "DRC repair: the design has unrouted nets"
}
orfs_write_db [file join $::env(RESULTS_DIR) 5_2_route.odb]
