# Tincal-RDU top, threshold-swap ECO on the routed database (make top-eco)
#
# Each change swaps a cell for a twin that has the same outline and the
# same pin shapes, so no cell moves and no wire changes: the routed
# database's wires stay as the detailed router left them, and only the
# masters that the GDS names change. The cells of the kit's three
# threshold flavours (R, L, SL) are such twins. A delay cell that replaces
# a buffer of the same outline is taken only where every access point of
# the buffer's routed pins lies on the delay cell's pin of the same name.
#
# One session a step (ECO_MODE), since the sign-off modes differ in their
# case analysis:
# - extract reads 5_route.odb, extracts it with the kit's rules and the
#   platform's via resistances, and writes that SPEF for the other two.
# - func reads 5_route.odb and the SPEF, and swaps to SL: first the
#   drivers of nets over the slew limit at the slow corner, then the data
#   cells of every path under ECO_SETUP_MARGIN at the slow corner. After
#   each round, a swap that sits on a fast-corner hold path under
#   ECO_HOLD_FLOOR is taken back and barred. Then it slows the data cells
#   of the mode's fast-corner hold paths under ECO_HOLD_MARGIN, as the
#   shift session does. It writes 6_0_eco_func.odb.
# - shift reads 6_0_eco_func.odb and the same SPEF, and slows the data
#   cells of every fast-corner hold path under ECO_HOLD_MARGIN by one
#   flavour (SL to L to R, then a delay cell), keeping shift setup above
#   ECO_SETUP_MARGIN. It writes 6_0_eco_shift.odb.
# Each of the two then tries, in the timer alone, the changes that need a
# new route: a larger driver for a net whose standard-cell loads stay over
# ECO_SLEW_TARGET ps at the slow corner (func), and a delay cell for a hold
# path still under the margin (both). It writes them to
# 6_0_eco_MODE.resize for the routed step (eco_route.tcl), which makes them
# and writes 6_0_eco_route.odb.
# - guard reads 6_0_eco_route.odb and its own extraction (an extract
#   session on that database), times the func mode, and takes back every
#   swap of the shift session on a slow-corner path under ECO_FLAT_GUARD,
#   where the cell's routed pins fit its former master; then it swaps to
#   SL the drivers of nets over the slew limit and the cells of input
#   paths under ECO_FLAT_GUARD, keeping fast-corner
#   hold over ECO_HOLD_FLOOR. Then it balances the clock (clock_balance
#   below: the partitions' pins, and the clock cells of the earliest top
#   registers one flavour slower). It writes 6_0_eco_guard.odb.
# - scan reads 6_0_eco_guard.odb and the guard's extraction in the shift
#   mode with scan_en free, as make flat-timing times it, and speeds up
#   the clock cells of registers whose shift-enable hold is under
#   ECO_SCAN_ENABLE_MARGIN. It writes 6_1_fill.odb for the flow's final
#   report and GDS.
# Elsewhere the clock network changes only where ECO_CLOCK_SL names a clock buffer:
# a path's cells are taken from its endpoint back to the launching
# register, both included, and clock gates are never swapped.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. lib report.tcl]

set mode $::env(ECO_MODE)
set results $::env(RESULTS_DIR)
set spef_file $::env(ECO_SPEF)
if { $mode eq "extract" } {
  read_db [file join $results $::env(ECO_EXTRACT_ODB)]
} elseif { $mode eq "func" } {
  read_db [file join $results 5_route.odb]
  set sdc_file constraints/tincal_rdu.func.sdc
  set out_file [file join $results 6_0_eco_func.odb]
} elseif { $mode eq "shift" } {
  read_db [file join $results 6_0_eco_func.odb]
  set sdc_file constraints/tincal_rdu.shift.sdc
  set out_file [file join $results 6_0_eco_shift.odb]
} elseif { $mode eq "guard" } {
  read_db [file join $results 6_0_eco_route.odb]
  set sdc_file constraints/tincal_rdu.func.sdc
  set out_file [file join $results 6_0_eco_guard.odb]
} elseif { $mode eq "scan" } {
  read_db [file join $results 6_0_eco_guard.odb]
  set sdc_file constraints/tincal_rdu.shift.sdc
  set out_file [file join $results 6_1_fill.odb]
} else {
  error "ECO_MODE must be extract, func, shift, guard or scan, not $mode"
}
set db [ord::get_db]
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_floor $::env(ECO_HOLD_FLOOR)
set hold_margin $::env(ECO_HOLD_MARGIN)
set max_rounds $::env(ECO_ROUNDS)

# Parasitics. The routed database carries no via resistance, so the cut
# layers take the platform's values (its setRC.tcl; V9, which it leaves
# out, takes V8's), then the kit's extraction rules.
if { $mode eq "extract" } {
  foreach {layer ohms} { V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3 } {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  puts "ECO: parasitics written to $spef_file"
  # The extractor stores its RC network and reorders the wires in the
  # database, which this session therefore does not write.
  exit
}
if { ![file exists $spef_file] } {
  error "ECO: no parasitics in $spef_file"
}

# Wires, then the constraints of the mode against the built tree, then the
# wires again
# The port budgets' reference register is chosen when the constraints are
# read, on the wires known by then. Read before the wires, the choice fell
# on a register 43 ps before the mean arrival at FF on route-13's wires,
# and the ECO saw ingress hold misses of -31.1 ps that the sign-off, which
# reads its wires first, did not. The wires are read again since the timer
# keeps the load models that the reference's arrival query made.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# The scan session times the shift enable as make flat-timing does: free,
# driven by the tester in step with core_clk from the mean register
if { $mode eq "scan" } {
  unset_case_analysis [get_ports scan_en]
  set tester [at_mean_arrival core_clk]
  set_input_delay {*}$tester -max 2000 [get_ports scan_en]
  set_input_delay {*}$tester -min 0 [get_ports scan_en]
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
report_budget_reference core_clk
report_corner_slacks "of mode $mode before the ECO"

# Twins
proc vt_of { master_name } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt] } {
    return $vt
  }
  return ""
}
proc vt_twin { master_name vt } {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_$vt" twin
  return $twin
}
# Pin shapes of a master by terminal name, in the master's coordinates
proc pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}
# A threshold twin must have the same outline and the same pin shapes
set ::twin_checked {}
proc is_twin { a b } {
  set key "[$a getName] [$b getName]"
  if { ![dict exists $::twin_checked $key] } {
    set same [expr { [$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]
                     && [pin_shapes $a] eq [pin_shapes $b] }]
    dict set ::twin_checked $key $same
  }
  return [dict get $::twin_checked $key]
}
# A master's pin shapes placed as the instance is placed, in database
# units: pin name -> list of {layer xl yl xh yh}
proc placed_pin_shapes { inst master } {
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if { $orient ni { R0 MX MY R180 } } {
    error "ECO: [$inst getName] has orientation $orient"
  }
  set placed {}
  dict for { name boxes } [pin_shapes $master] {
    set list {}
    foreach box $boxes {
      lassign $box layer xl yl xh yh
      if { $orient in { MX R180 } } {
        lassign [list [expr { $height - $yh }] [expr { $height - $yl }]] yl yh
      }
      if { $orient in { MY R180 } } {
        lassign [list [expr { $width - $xh }] [expr { $width - $xl }]] xl xh
      }
      lappend list [list $layer [expr { $x0 + $xl }] [expr { $y0 + $yl }] \
        [expr { $x0 + $xh }] [expr { $y0 + $yh }]]
    }
    dict set placed $name $list
  }
  return $placed
}

# Is a box on a layer over any of the given placed pin boxes? A via counts
# by its middle, a wire by any overlap.
proc on_pin { boxes layer xl yl xh yh is_via } {
  foreach box $boxes {
    lassign $box box_layer bxl byl bxh byh
    if { $box_layer ne $layer } {
      continue
    }
    if { $is_via } {
      set x [expr { ($xl + $xh) / 2 }]
      set y [expr { ($yl + $yh) / 2 }]
      if { $x >= $bxl && $x <= $bxh && $y >= $byl && $y <= $byh } {
        return 1
      }
    } elseif { $xl <= $bxh && $xh >= $bxl && $yl <= $byh && $yh >= $byl } {
      return 1
    }
  }
  return 0
}

# Does every routed wire and via that lands on a pin of the instance land
# on the same-named pin of the other master too? The router may reach a
# pin elsewhere than at its preferred access point: run tincal_rdu-route-13
# reached input319's Y on the west end of BUFx2's bar, which HB2xp67's
# shorter bar leaves open, and the swap left the net open.
proc wires_fit { inst master } {
  set now [placed_pin_shapes $inst [$inst getMaster]]
  set then [placed_pin_shapes $inst $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if { ![dict exists $then $name] } {
      return 0
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      return 0
    }
    set contacts 0
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while { [$itr getNextPath $path] } {
      while { [$itr getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set is_via [$shape isVia]
        if { $is_via } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if { [on_pin [dict get $now $name] $layer {*}$box $is_via] } {
          incr contacts
          if { ![on_pin [dict get $then $name] $layer {*}$box $is_via] } {
            return 0
          }
        }
      }
    }
    if { $contacts == 0 } {
      puts "ECO: no wire of [$net getName] lands on [$inst getName]/$name"
      return 0
    }
  }
  return 1
}

# Does every routed access point of the instance lie on the same-named pin
# of the other master, and every routed contact with its pins too? Then a
# swap keeps every wire connected.
proc access_points_fit { inst master } {
  if { ![wires_fit $inst $master] } {
    return 0
  }
  set shapes [pin_shapes $master]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in { POWER GROUND } } {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if { ![dict exists $shapes $name] } {
      return 0
    }
    set points [$iterm getPrefAccessPoints]
    if { [llength $points] == 0 } {
      return 0
    }
    foreach ap $points {
      lassign [$ap getPoint] x y
      set layer [[$ap getLayer] getName]
      set on 0
      foreach box [dict get $shapes $name] {
        lassign $box box_layer xl yl xh yh
        if { $box_layer eq $layer && $x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh } {
          set on 1
        }
      }
      if { !$on } {
        return 0
      }
    }
  }
  return 1
}

# Swaps made in this session: instance name -> master before
set ::swapped {}
set ::barred {}
proc swap_to { inst master_name why } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    return 0
  }
  set name [$inst getName]
  if { ![dict exists $::swapped $name] } {
    dict set ::swapped $name [[$inst getMaster] getName]
  }
  dict set ::swap_reason $name $why
  $inst swapMaster $master
  dict incr ::swap_counts $why
  return 1
}
proc take_back { name } {
  set inst [$::block findInst $name]
  $inst swapMaster [$::db findMaster [dict get $::swapped $name]]
  dict unset ::swapped $name
  dict set ::barred $name 1
}

# The database of a name that the timer gives
# The database keeps the brackets of a flattened hierarchy's names escaped
# (u_result.g_partition\[2\].u_round/...), the timer does not: a lookup of
# the timer's name alone found no cell inside such a hierarchy, so until
# run tincal_rdu-route-14 the rounding units, the queue's header groups and
# their row drivers were never swapped.
proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Cells of a path that may change: from the endpoint back to the
# launching register, which is included, never the clock network nor a
# macro or partition
proc path_insts { path } {
  set names {}
  foreach pin [$path pins] {
    set full [get_full_name $pin]
    set slash [string last / $full]
    if { $slash < 0 } {
      continue
    }
    set inst_name [string range $full 0 [expr { $slash - 1 }]]
    set pin_name [string range $full [expr { $slash + 1 }] end]
    if { $pin_name eq "CLK" } {
      lappend names $inst_name
      break
    }
    lappend names $inst_name
  }
  set insts {}
  foreach name [lsort -unique $names] {
    set inst [find_inst $name]
    if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    lappend insts $inst
  }
  return $insts
}

# Instances on the paths that find_timing_paths gives; names first, since
# later queries invalidate the path objects
proc insts_on_paths { args } {
  set names {}
  foreach path_end [find_timing_paths {*}$args] {
    foreach inst [path_insts [$path_end path]] {
      lappend names [$inst getName]
    }
  }
  set insts {}
  foreach name [lsort -unique $names] {
    lappend insts [$::block findInst $name]
  }
  return $insts
}

# Faster: to SL, where the SL twin exists
proc speed_up { inst why } {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [dict exists $::barred $name] || [regexp {^ICG} [$master getName]] } {
    return 0
  }
  set vt [vt_of [$master getName]]
  if { $vt eq "" || $vt eq "SL" } {
    return 0
  }
  set twin [$::db findMaster [vt_twin [$master getName] SL]]
  if { $twin eq "NULL" || ![is_twin $master $twin] } {
    return 0
  }
  return [swap_to $inst [$twin getName] $why]
}

# Slower: one flavour down, then a delay cell of the buffer's outline
set ::delay_twins { BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R }
proc slow_down { inst why } {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [dict exists $::barred $name] || [regexp {^ICG} [$master getName]] } {
    return 0
  }
  set master_name [$master getName]
  set vt [vt_of $master_name]
  set next [dict get { SL L L R R "" "" "" } $vt]
  if { $next ne "" } {
    set twin [$::db findMaster [vt_twin $master_name $next]]
    if { $twin ne "NULL" && [is_twin $master $twin] } {
      return [swap_to $inst [$twin getName] $why]
    }
  }
  if { [dict exists $::delay_twins $master_name] } {
    set twin [$::db findMaster [dict get $::delay_twins $master_name]]
    if { [$twin getWidth] == [$master getWidth] && [$twin getHeight] == [$master getHeight]
         && [access_points_fit $inst $twin] } {
      return [swap_to $inst [$twin getName] $why]
    }
    puts "ECO: [$twin getName] does not fit the routed pins of $name"
  } else {
    puts "ECO: no slower twin of $master_name for $name"
  }
  return 0
}

# Take back every swap of this session on a path of the given side and
# corner under the given slack; with a reason, only the swaps made for it
proc guard { side scene floor { reason "" } } {
  set back 0
  foreach inst [insts_on_paths -path_delay $side -scenes $scene -group_path_count 2000 \
                  -endpoint_path_count 2 -slack_max $floor] {
    set name [$inst getName]
    if { $reason ne "" && [dict exists $::swap_reason $name] && [dict get $::swap_reason $name] ne $reason } {
      continue
    }
    if { [dict exists $::swapped $name] } {
      take_back [$inst getName]
      incr back
    }
  }
  return $back
}

# Drivers of the load pins over the slew limit at a corner; with
# cells_only, of the loads on standard cells alone (a macro's or a
# partition's pins keep their own Liberty limit, which a tighter limit
# set on the design would override)
proc slew_drivers { scene { cells_only 0 } } {
  set report [file join $::env(OBJECTS_DIR) eco_slew_$scene.rpt]
  report_check_types -max_slew -violators -scenes $scene > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set drivers {}
  foreach line [split $text \n] {
    if { ![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      continue
    }
    set slash [string last / $pin]
    set inst [find_inst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      error "ECO: no cell for the pin $pin over the slew limit"
    }
    if { $cells_only && [[$inst getMaster] isBlock] } {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [$net getSigType] eq "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set driver_inst [$driver getInst]
    if { [[$driver_inst getMaster] isBlock] || [regexp {^ICG} [[$driver_inst getMaster] getName]] } {
      continue
    }
    lappend drivers $driver_inst
  }
  set drivers [lsort -unique $drivers]
  set masters {}
  foreach inst $drivers {
    dict incr masters [[$inst getMaster] getName]
  }
  puts "ECO: drivers of nets over the slew limit at $scene: $masters"
  return $drivers
}

# Hold rounds at the fast corner: slow the data cells of every path under
# ECO_HOLD_MARGIN by one flavour, and take a hold swap back where it puts a
# slow-corner setup path under the floor: ECO_FLAT_GUARD in the func
# session, ECO_SETUP_MARGIN in the shift session, whose functional paths
# the func session guards (below)
proc hold_rounds { } {
  for { set round 1 } { $round <= $::max_rounds } { incr round } {
    set count 0
    foreach inst [insts_on_paths -path_delay min -scenes fast -group_path_count 2000 \
                    -endpoint_path_count 2 -slack_max $::hold_margin] {
      incr count [slow_down $inst hold]
    }
    set back [guard max slow $::hold_setup_floor hold]
    puts [format "ECO hold round %d: %d cells slowed for hold, %d taken back for setup, hold WNS %.1f ps at fast" \
      $round $count $back [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
    if { $count == $back } {
      break
    }
  }
}

# Changes that need a new route: what the twin swaps leave, one change a
# line in 6_0_eco_MODE.resize (instance, master now, master wanted,
# reason, figure), for the routed step (flow/tincal_rdu/eco_route.tcl).
# Each is tried in the timer on this session's wires and taken back here,
# so that the database written keeps its wires as routed.
set ::requests {}
set ::requested {}
proc scene_wns { scene side } {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}
proc sta_name { inst } {
  return [$inst getName]
}
# Worst slew at the standard-cell load pins of an instance's output net
proc load_slew { inst scene } {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [get_nets -of_objects [get_pins "[sta_name $inst]/[[$iterm getMTerm] getName]"]]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}
# Larger buffers or inverters of the same kind at SL, smallest first
proc stronger_masters { master } {
  if { ![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind strength] } {
    return {}
  }
  set found {}
  foreach lib [$::db getLibs] {
    foreach candidate [$lib getMasters] {
      if { [regexp "^${kind}x(\\d+)f?_ASAP7_75t_SL\$" [$candidate getName] -> size] && $size > $strength } {
        lappend found [list [$candidate getWidth] $size [$candidate getName]]
      }
    }
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $found]] { lindex $item 2 }]
}
proc request { inst master_name reason figure } {
  set name [$inst getName]
  lappend ::requests [list $name [[$inst getMaster] getName] $master_name $reason $figure]
  dict set ::requested $name 1
}
# Drivers of nets whose loads see more than ECO_SLEW_TARGET at SS: the
# smallest larger SL buffer or inverter that brings the loads under it,
# without a fast-corner hold path under ECO_HOLD_FLOOR or a slow setup
# path under the session's worst; else the one with the lowest slew, if
# that is under ECO_SLEW_LIMIT; else none
proc request_slew_upsizes { target } {
  # The libraries' limit (320 ps) binds again once the design's own is
  # raised over it
  set_max_transition $target [current_design]
  set drivers [slew_drivers slow 1]
  set_max_transition 1000 [current_design]
  set setup_floor [expr { min($::setup_margin, [scene_wns slow max]) }]
  set hold_floor [expr { min($::hold_floor, [scene_wns fast min]) }]
  foreach inst $drivers {
    set master [$inst getMaster]
    set before [load_slew $inst slow]
    set best ""
    set best_slew $before
    foreach candidate [stronger_masters $master] {
      $inst swapMaster [$::db findMaster $candidate]
      set slew [load_slew $inst slow]
      set ok [expr { [scene_wns slow max] >= $setup_floor && [scene_wns fast min] >= $hold_floor }]
      if { $ok && $slew < $best_slew - 2.0 } {
        set best $candidate
        set best_slew $slew
      }
      if { $ok && $slew <= $target } {
        break
      }
    }
    $inst swapMaster $master
    if { $best eq "" || $best_slew > $::env(ECO_SLEW_LIMIT) } {
      puts [format "ECO: no larger driver brings the loads of %s (%s, %.1f ps) under %s ps" \
        [$inst getName] [$master getName] $before $::env(ECO_SLEW_LIMIT)]
      continue
    }
    request $inst $best slew [format "%.1f>%.1f" $before $best_slew]
    puts [format "ECO: %s %s to %s for slew, %.1f ps to %.1f ps at its loads" \
      [$inst getName] [$master getName] $best $before $best_slew]
  }
}
# Fast-corner hold paths still under ECO_HOLD_MARGIN: a buffer on the path,
# from the endpoint back, replaced by the smallest delay cell that brings
# the endpoint over the margin, without a slow setup path under the
# session's worst or ECO_SETUP_MARGIN
set ::delay_cells { HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R }
# Worst slow-corner setup slack of the paths through an instance's output
proc through_slack { inst } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach path_end [find_timing_paths -path_delay max -scenes slow \
                        -through [get_pins "[sta_name $inst]/[[$iterm getMTerm] getName]"]] {
      set worst [expr { min($worst, [sta::time_sta_ui [$path_end slack]]) }]
    }
  }
  return $worst
}
proc request_hold_cells { } {
  set setup_floor [expr { min($::setup_margin, [scene_wns slow max]) }]
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $::hold_margin] {
    set names {}
    foreach inst [path_insts [$path_end path]] {
      lappend names [$inst getName]
    }
    lappend ends [list [get_full_name [[$path_end path] pin]] $names]
  }
  foreach end $ends {
    lassign $end pin_name names
    set pin [get_pins $pin_name]
    set before [get_property $pin slack_min]
    set done 0
    foreach name [lreverse $names] {
      set inst [$::block findInst $name]
      set master [$inst getMaster]
      if { [dict exists $::requested $name] || [dict exists $::barred $name]
           || ![regexp {^(BUF|HB)} [$master getName]] } {
        continue
      }
      foreach candidate $::delay_cells {
        set cell [$::db findMaster $candidate]
        if { $cell eq "NULL" || $candidate eq [$master getName] } {
          continue
        }
        $inst swapMaster $cell
        set slack [get_property $pin slack_min]
        set ok [expr { $slack >= $::hold_margin && [scene_wns slow max] >= $setup_floor
                       && [through_slack $inst] >= $::hold_setup_floor }]
        $inst swapMaster $master
        if { $ok } {
          request $inst $candidate hold [format "%.1f>%.1f" $before $slack]
          puts [format "ECO: %s %s to %s for hold at %s, %.1f ps to %.1f ps" \
            $name [$master getName] $candidate $pin_name $before $slack]
          set done 1
          break
        }
      }
      if { $done } {
        break
      }
    }
    if { !$done } {
      puts [format "ECO: no delay cell brings %s over the hold margin (%.1f ps)" $pin_name $before]
    }
  }
}

# Clock balance on the final wires (guard session)
# make clock-insertion on route-14 with the ECO of run tincal_rdu-eco-4
# read a skew of 113.7 ps over every register and macro of both levels at
# SS, against 100 ps: partitions 1 to 3 reached their pins about 17 ps
# after partition 0 (their drive buffers' wires in the channel are longer
# than the tree step's placement estimate), which set the latest sinks
# (503.5 ps, a register file in partition 3), and the earliest sinks were
# result FIFO registers behind cloned entry gates (389.8 ps). Both are
# mended by threshold twins alone, so no wire changes:
# - each partition's clock pin that arrives more than ECO_PARTITION_CLOCK_TOL
#   after the earliest partition pin at the slow corner gets the buffers of
#   its own chain (the single-fanout buffers between the pin and the tree or
#   port) swapped to SL, from the pin backwards, until it is within the
#   tolerance;
# - each clock gate or buffer that drives top registers arriving earlier
#   than the latest top register less ECO_CLOCK_SPREAD at the slow corner
#   goes one flavour slower (SL to L to R).
# A swap is taken back if, after it, a path that starts or ends at the
# registers below it falls under the hold floor at the fast corner or the
# setup margin at the slow corner.
proc clock_arrival_ps { pin { update 1 } } {
  # the query alone reads stale arrivals after a swap: update first
  if { $update } {
    sta::worst_slack_cmd max
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $found core_clk slow] } {
    error "ECO: no core_clk arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $found core_clk slow]]
}
proc net_driver_inst { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return "NULL"
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return "NULL"
}
proc clock_swap_slower { inst } {
  set master [$inst getMaster]
  set next [dict get { SL L L R R "" "" "" } [vt_of [$master getName]]]
  if { $next eq "" } {
    return 0
  }
  set twin [$::db findMaster [vt_twin [$master getName] $next]]
  if { $twin eq "NULL" || ![is_twin $master $twin] } {
    return 0
  }
  return [swap_to $inst [$twin getName] clock]
}
proc clock_swap_faster { inst } {
  set master [$inst getMaster]
  if { [vt_of [$master getName]] in { "" SL } } {
    return 0
  }
  set twin [$::db findMaster [vt_twin [$master getName] SL]]
  if { $twin eq "NULL" || ![is_twin $master $twin] } {
    return 0
  }
  return [swap_to $inst [$twin getName] clock]
}
# Worst slacks of the paths that end at or start from a set of registers
proc register_slacks { reg_names } {
  set hold 1e9
  set setup 1e9
  foreach name $reg_names {
    foreach path_end [find_timing_paths -path_delay min -scenes fast -to [get_cells $name] -group_path_count 1] {
      set hold [expr { min($hold, [sta::time_sta_ui [$path_end slack]]) }]
    }
    foreach path_end [find_timing_paths -path_delay min -scenes fast -from [get_cells $name] -group_path_count 1] {
      set hold [expr { min($hold, [sta::time_sta_ui [$path_end slack]]) }]
    }
    foreach path_end [find_timing_paths -path_delay max -scenes slow -to [get_cells $name] -group_path_count 1] {
      set setup [expr { min($setup, [sta::time_sta_ui [$path_end slack]]) }]
    }
    foreach path_end [find_timing_paths -path_delay max -scenes slow -from [get_cells $name] -group_path_count 1] {
      set setup [expr { min($setup, [sta::time_sta_ui [$path_end slack]]) }]
    }
  }
  return [list $hold $setup]
}
proc clock_balance { } {
  set tol $::env(ECO_PARTITION_CLOCK_TOL)
  set spread $::env(ECO_CLOCK_SPREAD)
  # Partition pins and the buffer chains that feed them alone
  set pins {}
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set iterm [$inst findITerm core_clk]
    if { $iterm eq "NULL" } {
      continue
    }
    set chain {}
    set driver [net_driver_inst $iterm]
    while { $driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]
            && [llength [[[$driver findITerm Y] getNet] getITerms]] == 2 } {
      lappend chain $driver
      set driver [net_driver_inst [$driver findITerm A]]
    }
    dict set pins [$inst getName] $chain
  }
  if { [dict size $pins] == 0 } {
    error "ECO: no partition clock pin found for the clock balance"
  }
  set arrivals {}
  dict for { name chain } $pins {
    dict set arrivals $name [clock_arrival_ps [get_pins $name/core_clk]]
  }
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  dict for { name chain } $pins {
    set start [dict get $arrivals $name]
    set arrival $start
    set count 0
    foreach buffer $chain {
      if { $arrival <= $earliest + $tol } {
        break
      }
      incr count [clock_swap_faster $buffer]
      set arrival [clock_arrival_ps [get_pins $name/core_clk]]
    }
    puts [format "ECO clock: %s core_clk from %.1f to %.1f ps at slow (earliest pin %.1f ps), %d of %d chain buffers to SL" \
      $name $start $arrival $earliest $count [llength $chain]]
  }

  # Top registers by the clock cell that drives them
  set latest -1e9
  set drivers {}
  sta::worst_slack_cmd max
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
    if { [incr count] % 2000 == 0 } {
      puts "ECO clock: $count register clock pins read"
    }
    set cell [get_cells -of_objects $pin]
    set inst [find_inst [get_full_name $cell]]
    if { $inst eq "NULL" } {
      error "ECO: no cell for the clock pin [get_full_name $pin]"
    }
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set arrival [clock_arrival_ps $pin 0]
    set latest [expr { max($latest, $arrival) }]
    set driver [net_driver_inst [$inst findITerm [get_property $pin lib_pin_name]]]
    if { $driver eq "NULL" } {
      continue
    }
    dict lappend drivers [$driver getName] [list $arrival [get_full_name $cell]]
  }
  set floor [expr { $latest - $spread }]
  puts [format "ECO clock: latest top register %.1f ps at slow, floor %.1f ps" $latest $floor]
  set count 0
  set back 0
  dict for { driver_name sinks } $drivers {
    set earliest_sink [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 0 }]]
    if { $earliest_sink >= $floor } {
      continue
    }
    set driver [$::block findInst $driver_name]
    set regs [lmap sink $sinks { lindex $sink 1 }]
    lassign [register_slacks $regs] hold_before setup_before
    if { ![clock_swap_slower $driver] } {
      puts [format "ECO clock: %s (%s) has no slower twin, registers from %.1f ps" \
        $driver_name [[$driver getMaster] getName] $earliest_sink]
      continue
    }
    lassign [register_slacks $regs] hold setup
    if { ($hold < $::hold_floor && $hold < $hold_before) || ($setup < $::setup_margin && $setup < $setup_before) } {
      take_back $driver_name
      incr back
      puts [format "ECO clock: %s taken back (hold %.1f ps at fast, setup %.1f ps at slow)" $driver_name $hold $setup]
      continue
    }
    incr count
    puts [format "ECO clock: %s to %s, %d registers from %.1f ps; hold %.1f to %.1f ps at fast, setup %.1f to %.1f ps at slow" \
      $driver_name [[$driver getMaster] getName] [llength $sinks] $earliest_sink $hold_before $hold $setup_before $setup]
  }
  puts [format "ECO clock: %d clock cells of early registers slowed, %d taken back" $count $back]
}

# Shift-enable hold (scan session)
# With the partitions' pins balanced by the guard session, make flat-timing
# on route-14 with that ECO read shift hold of -6.9 ps at SS on 18 result
# FIFO registers of partition 2, from scan_en through its port buffer
# (already R) to their SE pins: the flat check drives scan_en from the mean
# register of both levels, and partitions 1 to 3 arriving 17 ps earlier
# brought that mean about 8 ps earlier. Those registers' clock, behind a
# leaf buffer and their entry gates, arrives 27 ps after the mean. Their
# clock cells go one flavour faster, the gate first and then the buffer
# that drives it, until every shift-enable hold path at either corner
# keeps ECO_SCAN_ENABLE_MARGIN, where the top's own mean stands in for the
# flat check's. A swap is taken back if the shift mode's hold at either
# corner falls under the hold floor through it.
proc scan_enable_hold { } {
  set margin $::env(ECO_SCAN_ENABLE_MARGIN)
  report_budget_reference core_clk
  for { set depth 0 } { $depth < 2 } { incr depth } {
    set regs {}
    foreach scene { slow fast } {
      foreach path_end [find_timing_paths -path_delay min -scenes $scene -from [get_ports scan_en] \
                          -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [$path_end pin]
        set cell [get_full_name [get_cells -of_objects $pin]]
        dict set regs $cell [sta::time_sta_ui [$path_end slack]]
      }
    }
    puts [format "ECO scan: %d registers with shift-enable hold under %.1f ps (depth %d)" [dict size $regs] $margin $depth]
    set cells {}
    dict for { name slack } $regs {
      set inst [find_inst $name]
      if { $inst eq "NULL" } {
        error "ECO: no cell $name"
      }
      set clock_iterm "NULL"
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
          set clock_iterm $iterm
        }
      }
      if { $clock_iterm eq "NULL" } {
        error "ECO: no clock pin on $name"
      }
      set cell [net_driver_inst $clock_iterm]
      for { set step 0 } { $step < $depth && $cell ne "NULL" } { incr step } {
        set input "NULL"
        foreach iterm [$cell getITerms] {
          if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" } {
            set input $iterm
          }
        }
        if { $input eq "NULL" } {
          set input [$cell findITerm A]
        }
        set cell [expr { $input eq "NULL" ? "NULL" : [net_driver_inst $input] }]
      }
      if { $cell ne "NULL" } {
        dict set cells [$cell getName] $slack
      }
    }
    set before_slow [scene_wns slow min]
    set before_fast [scene_wns fast min]
    set count 0
    dict for { name slack } $cells {
      set inst [$::block findInst $name]
      if { [clock_swap_faster $inst] } {
        incr count
        puts [format "ECO scan: %s to %s (shift-enable hold %.1f ps below it)" $name [[$inst getMaster] getName] $slack]
      }
    }
    set back [guard_clock_hold $before_slow $before_fast]
    puts [format "ECO scan: %d clock cells to SL at depth %d, %d taken back; shift hold WNS %.1f ps at slow, %.1f ps at fast" \
      $count $depth $back [scene_wns slow min] [scene_wns fast min]]
  }
  set left 0
  foreach scene { slow fast } {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -from [get_ports scan_en] \
                        -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      incr left
    }
  }
  puts "ECO scan: $left shift-enable hold paths left under the margin"
}
# Clock swaps of this session taken back, the last one first, while the
# shift mode's hold at either corner is under the floor and worse than
# before the round
proc guard_clock_hold { before_slow before_fast } {
  set back 0
  set names [lreverse [dict keys $::swapped]]
  foreach name $names {
    if { [scene_wns slow min] >= min($::hold_floor, $before_slow)
         && [scene_wns fast min] >= min($::hold_floor, $before_fast) } {
      break
    }
    take_back $name
    incr back
  }
  return $back
}

set ::swap_counts {}
if { $mode eq "scan" } {
  scan_enable_hold
} elseif { $mode eq "guard" } {
  # The shift session's swaps taken back where a functional path through
  # them is under ECO_FLAT_GUARD at the slow corner
  # The shift session times the shift mode alone, and a cell that is not on
  # a critical functional path before its swap can be after it: in run
  # tincal_rdu-signoff-13, input291 on the input path of ing_data[98]
  # became a delay cell for a shift hold path, and the functional setup of
  # that path missed by 6.9 ps at SS (18.6 ps in flat timing). The session
  # reads the routed step's database on its own extracted wires.
  set file [file join $::env(REPORTS_DIR) 6_0_eco_shift.swaps]
  if { ![file exists $file] } {
    error "ECO: no $file from the shift session"
  }
  set shift_swaps {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if { $line eq "" } {
      continue
    }
    if { [llength $line] != 3 } {
      error "ECO: unparsed line in $file: $line"
    }
    lassign $line name from to
    dict set shift_swaps $name $from
  }
  close $channel
  set reverted 0
  set refused 0
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set count 0
    foreach inst [insts_on_paths -path_delay max -scenes slow -group_path_count 5000 \
                    -endpoint_path_count 2 -slack_max $::env(ECO_FLAT_GUARD)] {
      set name [$inst getName]
      if { ![dict exists $shift_swaps $name] } {
        continue
      }
      set master [$db findMaster [dict get $shift_swaps $name]]
      dict unset shift_swaps $name
      if { [$master getWidth] != [[$inst getMaster] getWidth] || ![access_points_fit $inst $master] } {
        puts "ECO: [$inst getName] cannot go back to [$master getName]: its routed pins do not fit"
        incr refused
        continue
      }
      puts "ECO: [$inst getName] back from [[$inst getMaster] getName] to [$master getName]"
      swap_to $inst [$master getName] guard
      incr count
    }
    incr reverted $count
    puts [format "ECO guard round %d: %d shift swaps taken back, WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
      $round $count [scene_wns slow max] [scene_wns fast min]]
    if { $count == 0 } {
      break
    }
  }
  puts "ECO: $reverted shift swaps taken back, $refused could not be"

  # Drivers of nets over the slew limit on the routed step's wires go to SL
  # (run tincal_rdu-signoff-14 read wire14466/A at 0.323 ns at SS, a net
  # that the routed step had routed again)
  set count 0
  foreach inst [slew_drivers slow] {
    incr count [speed_up $inst slew]
  }
  set back [guard min fast $hold_floor slew]
  puts "ECO: $count drivers of nets over the slew limit swapped to SL, $back taken back for hold"

  # Input paths under ECO_FLAT_GUARD at the slow corner go to SL, as long as
  # no fast-corner hold path falls under ECO_HOLD_FLOOR
  # Flat timing counts the input budgets from a later reference register
  # than the top does: on route-14 with the ECO of run tincal_rdu-eco-4 it
  # read -1.6 ps and -1.1 ps at SS on two ingress inputs (capture_data[11]
  # and [233]), whose delay cells from the global route's hold repair
  # leave them 50.4 and 70.8 ps of hold at FF in the sign-off's own view.
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set count 0
    foreach inst [insts_on_paths -path_delay max -scenes slow -from [all_inputs] -group_path_count 2000 \
                    -endpoint_path_count 2 -slack_max $::env(ECO_FLAT_GUARD)] {
      incr count [speed_up $inst flat]
    }
    set back [guard min fast $hold_floor flat]
    puts [format "ECO flat round %d: %d cells of input paths swapped to SL, %d taken back for hold, WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
      $round $count $back [scene_wns slow max] [scene_wns fast min]]
    if { $count == $back } {
      break
    }
  }

  clock_balance
} elseif { $mode eq "func" } {
  # Clock buffers named in ECO_CLOCK_SL go to their SL twin, to move the
  # registers below them earlier; the setup rounds below then time the
  # paths into and out of those registers anew.
  foreach name $::env(ECO_CLOCK_SL) {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      puts "ECO: WARNING: no clock buffer $name in this database, none swapped"
      continue
    }
    set master [$inst getMaster]
    set twin [$db findMaster [vt_twin [$master getName] SL]]
    if { $twin eq "NULL" || ![is_twin $master $twin] } {
      puts "ECO: WARNING: $name ([$master getName]) has no SL twin, not swapped"
      continue
    }
    swap_to $inst [$twin getName] clock
    puts "ECO: clock buffer $name swapped to [$twin getName]"
  }

  # Slew first, since each swap there also speeds the paths through it
  set count 0
  foreach inst [slew_drivers slow] {
    incr count [speed_up $inst slew]
  }
  puts "ECO: $count drivers of nets over the slew limit swapped to SL"
  set back [guard min fast $hold_floor]
  puts "ECO: $back of them taken back for hold"

  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set count 0
    foreach inst [insts_on_paths -path_delay max -scenes slow -group_path_count 2000 \
                    -endpoint_path_count 3 -slack_max $setup_margin] {
      incr count [speed_up $inst setup]
    }
    set back [guard min fast $hold_floor]
    puts [format "ECO round %d: %d cells swapped to SL for setup, %d taken back for hold, WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
      $round $count $back [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
    if { $count == $back } {
      break
    }
  }
  # Hold of the functional mode too: run tincal_rdu-signoff-12 read a
  # -0.3 ps hold miss at FF in this mode (a scan hop of the queue), which
  # the shift session's rounds, timed in the shift mode, left alone.
  set ::hold_setup_floor $::env(ECO_FLAT_GUARD)
  hold_rounds
  request_slew_upsizes $::env(ECO_SLEW_TARGET)
  request_hold_cells
  # Cells of the functional paths under ECO_FLAT_GUARD at the slow corner,
  # one a line in 6_0_eco_func.guard, which the shift session leaves alone
  # The shift session times the shift mode alone. In run
  # tincal_rdu-signoff-13 it had made input291, on the input path of
  # ing_data[98], a delay cell for a shift hold path, and the functional
  # setup of that path then missed by 6.9 ps at SS (and by 18.6 ps in flat
  # timing).
  set channel [open [file join $::env(REPORTS_DIR) 6_0_eco_func.guard] w]
  set guarded 0
  foreach inst [insts_on_paths -path_delay max -scenes slow -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max $::env(ECO_FLAT_GUARD)] {
    puts $channel [list [$inst getName]]
    incr guarded
  }
  close $channel
  puts "ECO: $guarded cells on functional setup paths under $::env(ECO_FLAT_GUARD) ps written to 6_0_eco_func.guard"
} else {
  set ::hold_setup_floor $::setup_margin
  set file [file join $::env(REPORTS_DIR) 6_0_eco_func.guard]
  if { ![file exists $file] } {
    error "ECO: no $file from the func session"
  }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if { $line ne "" } {
      dict set ::barred [lindex $line 0] 1
    }
  }
  close $channel
  puts "ECO: [dict size $::barred] cells of functional setup paths barred"
  hold_rounds
  request_hold_cells
}
if { $mode ne "guard" } {
  set channel [open [file join $::env(REPORTS_DIR) 6_0_eco_$mode.resize] w]
  foreach item $::requests {
    puts $channel $item
  }
  close $channel
  puts "ECO: [llength $::requests] changes for the routed step written to 6_0_eco_$mode.resize"
}

report_corner_slacks "of mode $mode after the ECO"
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay min -group_path_count 5 -format end -scenes fast
report_check_types -max_slew -max_capacitance -violators -scenes slow
puts "ECO: swaps by reason: $::swap_counts; [dict size $::swapped] cells changed, [dict size $::barred] barred"
set changes [open [file join $::env(REPORTS_DIR) 6_0_eco_$mode.swaps] w]
dict for {name master} $::swapped {
  puts $changes "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $changes

write_db $out_file
if { $mode eq "scan" } {
  file copy -force [file join $results 5_route.sdc] [file join $results 6_1_fill.sdc]
}
puts "ECO written to $out_file"
