# Floorplan and scan checks of the partition
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source flow/rdu_partition/setup.tcl
puts "Checking $::env(CHECK_ODB) and the flow settings against the floorplan and scan targets"

# targets of the specification and the floorplan
set target_utilization 52.0
set utilization_tolerance 6.0
set top_layer M6
set supply_pin_layer M6
set keep_out 2.0
set dense_pins 5

set failures 0
proc check { condition message } {
  global failures
  if { [uplevel 1 [list expr $condition]] } {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# flow settings
puts "Flow settings"
check { $::env(PARTITION_UTILIZATION) == $target_utilization } \
  "outline sized for $::env(PARTITION_UTILIZATION) % utilization (target $target_utilization %)"
check { $::env(MAX_ROUTING_LAYER) eq $top_layer } \
  "top routing layer $::env(MAX_ROUTING_LAYER) (target $top_layer)"
check { $::env(MIN_ROUTING_LAYER) in { M1 M2 } } "lowest signal routing layer $::env(MIN_ROUTING_LAYER)"
check { $::env(MACRO_ROWS_HALO_X) >= $keep_out && $::env(MACRO_ROWS_HALO_Y) >= $keep_out } \
  "macro keep-out $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um (at least $keep_out)"
check { [info exists ::env(PRE_DETAIL_PLACE_TCL)] && [string match *place.tcl $::env(PRE_DETAIL_PLACE_TCL)] } \
  "padding hook before detailed placement"

# outline and utilization
puts "Outline"
set width [expr { [$die dx] / $dbu }]
set height [expr { [$die dy] / $dbu }]
check { abs($width - $height) < 0.01 } [format "outline %.2f x %.2f um is square" $width $height]
set fill [report_fill]
set utilization [expr { 100.0 * ([dict get $fill cell_area] + [dict get $fill macro_area]) /
  [dict get $fill die_area] }]
check { abs($utilization - $target_utilization) <= $utilization_tolerance } \
  [format "cells and macros fill %.1f %% of the outline (target %.0f +- %.0f %%)" \
    $utilization $target_utilization $utilization_tolerance]

# macros: lane slices, south end, pin edges toward the lane, keep-outs
puts "Macros"
set macros [find_macro_insts $partition_macro]
set lanes [expr { [llength $macros] / 2 }]
set slice [expr { [$core dx] / double($lanes) }]
check { [llength $macros] == 8 } "[llength $macros] bank macros (8 for 4 lanes)"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  regexp {lane[^0-9]*([0-9]+)} $name -> lane
  set slice_from [expr { [$core xMin] + $lane * $slice }]
  set slice_to [expr { $slice_from + $slice }]
  check { [$box xMin] >= $slice_from && [$box xMax] <= $slice_to } "$name lies in the slice of lane $lane"

  # the pin edge must face the wider side of the slice, where the lane's logic sits
  set west [expr { [$box xMin] - $slice_from }]
  set east [expr { $slice_to - [$box xMax] }]
  set wanted [expr { $west > $east ? "left" : "right" }]
  set edge [macro_pin_edge $inst]
  check { $edge eq $wanted } "$name has its pins on the $edge edge, facing the lane's logic"

  # Putting the pins on the M4 tracks can lift a bank by up to seven rows
  # (1.89 um), since rows and tracks line up every 2.16 um.
  set lowest [expr { [$box yMin] - [$core yMin] < 2.2 * $dbu }]
  set stacked 0
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && abs([$other_box yMax] - [$box yMin]) < 2.2 * $dbu &&
         [$other_box xMin] == [$box xMin] } {
      set stacked 1
    }
  }
  check { $lowest || $stacked } "$name stands at the south end of its slice"

  # no row and no cell inside the keep-out
  set x_low [expr { [$box xMin] - $keep_out * $dbu + 1 }]
  set x_high [expr { [$box xMax] + $keep_out * $dbu - 1 }]
  set y_low [expr { [$box yMin] - $keep_out * $dbu + 1 }]
  set y_high [expr { [$box yMax] + $keep_out * $dbu - 1 }]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $x_high && [$row_box xMax] > $x_low &&
         [$row_box yMin] < $y_high && [$row_box yMax] > $y_low } {
      incr intruders
    }
  }
  check { $intruders == 0 } "$name has no row within its $keep_out um keep-out"
}

# pins on the north edge, in the data flow's order
puts "Pins"
set off_north 0
set misplaced 0
# The row outputs lie in groups of eight over the whole edge, in the order
# row_valid, row_flags, row_credit, row_sum[0] upwards (flow/rdu_partition/io.tcl)
set row_pins 325
set row_groups [expr { ($row_pins + 7) / 8 }]
set row_from [expr { [$core xMin] + 1.0 * $dbu }]
set row_pitch [expr { ($lanes * $slice - 2.0 * $dbu) / $row_groups }]
set tolerance [expr { 0.1 * $dbu }]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if { [$box yMax] != [$die yMax] } {
    incr off_north
    continue
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  if { [regexp {^disp_payload\[(\d+)\]} $name -> bit] } {
    set lane [expr { $bit / 16 }]
    set ok [expr { $x >= [$core xMin] + $lane * $slice && $x <= [$core xMin] + ($lane + 1) * $slice }]
  } elseif { [string match row_* $name] } {
    if { [regexp {^row_sum\[(\d+)\]} $name -> bit] } {
      set group [expr { (5 + $bit) / 8 }]
    } else {
      set group 0
    }
    set from [expr { $row_from + $group * $row_pitch }]
    set ok [expr { $x >= $from - $tolerance && $x <= $from + $row_pitch + $tolerance }]
  } else {
    set ok 1
  }
  if { !$ok } {
    incr misplaced
    puts "        $name at x = [expr { $x / $dbu }] um"
  }
}
check { $off_north == 0 } "every signal pin on the north edge ($off_north elsewhere)"
check { $misplaced == 0 } "payload pins above their lanes and row pins in their groups of eight ($misplaced misplaced)"

# scan flops and chains
puts "Scan"
set plain 0
set scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFF* $master] } {
    incr plain
  } elseif { [string match SDF* $master] } {
    lappend scan $inst
  }
}
check { $plain == 0 && [llength $scan] > 0 } "[llength $scan] scan flops, $plain plain flops"

# Return a net and the nets that buffers drive from it
proc buffered_nets { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

set enables [buffered_nets [[$block findBTerm scan_en] getNet]]
set loose 0
foreach inst $scan {
  if { [[$inst findITerm SE] getNet] ni $enables } {
    incr loose
  }
}
check { $loose == 0 } "every scan flop's SE on scan_en ($loose elsewhere)"

set on_chains 0
for { set chain 0 } { $chain < $partition_chains } { incr chain } {
  set nets [buffered_nets [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set seen {}
  while { [llength $nets] && $out_net ni $nets } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen $inst] } {
          dict set seen $inst 1
          set next [buffered_nets [[$inst findITerm QN] getNet]]
          incr length
          break
        }
      }
      if { [llength $next] } {
        break
      }
    }
    set nets $next
  }
  incr on_chains $length
  check { [llength $nets] && $length > 0 } "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
check { $on_chains == [llength $scan] } "$on_chains of [llength $scan] scan flops on the chains"

# routing layers and supply pins
puts "Layers"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_wires 0
set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
        incr high_wires
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check { $high_wires == 0 } "no supply wire above $top_layer ($high_wires found)"
check { [dict keys $supply_layers] eq $supply_pin_layer } "supply pins on [dict keys $supply_layers] (target $supply_pin_layer)"
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        incr high_pins
      }
    }
  }
}
check { $high_pins == 0 } "no pin above $top_layer ($high_pins found)"

# padding of pin-dense cells, once the cells stand on rows
puts "Padding"
set dense [dense_masters $dense_pins]
set rows {}
set legal 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![$inst isPlaced] || ([$box xMin] - [$core xMin]) % $site_width != 0 } {
    set legal 0
    break
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr { [$master getName] in $dense }]]
}
if { !$legal } {
  puts "  note  cells are not legalized yet, padding not judged"
} else {
  set crowded 0
  dict for { y cells } $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
      if { [llength $previous] } {
        set gap [expr { [lindex $cell 0] - [lindex $previous 1] }]
        if { $gap < $site_width && ([lindex $cell 2] || [lindex $previous 2]) } {
          incr crowded
        }
      }
      set previous $cell
    }
  }
  check { $crowded == 0 } "every cell with $dense_pins or more signal pins has a free site on each side ($crowded without)"
}

if { $failures } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
