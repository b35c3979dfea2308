# Partition clock trunk routes
set trunk_script [file normalize [info script]]
source [file join [file dirname $trunk_script] setup.tcl]
source [file join [file dirname $trunk_script] .. lib wires.tcl]

# Return the trunk nets of a clock port
# A trunk net drives only buffers, inverters and clock gates, as in the trunk check.
proc clock_trunk_nets { port } {
  set trunk_nets {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] } {
        set leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    if { !$leaf } {
      lappend trunk_nets $net
    }
  }
  return $trunk_nets
}

# Return the boxes of a die that lie outside a list of windows
# The die is cut into strips at every window edge, and each run of strips
# with the same free spans gives one box a span.
proc boxes_outside { die windows } {
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set windows [lsort -integer -index 1 $windows]
  set boxes {}
  set active {}
  set next 0
  set spans_before {}
  set strip_low [$die yMin]
  foreach y [lrange $edges 0 end-1] {
    while { $next < [llength $windows] && [lindex $windows $next 1] <= $y } {
      lappend active [lindex $windows $next]
      incr next
    }
    set covering {}
    foreach window $active {
      if { [lindex $window 3] > $y } {
        lappend covering $window
      }
    }
    set active $covering
    set spans {}
    set x [$die xMin]
    foreach window [lsort -integer -index 0 $covering] {
      lassign $window x_low - x_high
      if { $x_low > $x } {
        lappend spans [list $x $x_low]
      }
      set x [expr { max($x, $x_high) }]
    }
    if { $x < [$die xMax] } {
      lappend spans [list $x [$die xMax]]
    }
    if { $spans ne $spans_before } {
      foreach span $spans_before {
        lappend boxes [list [lindex $span 0] $strip_low [lindex $span 1] $y]
      }
      set spans_before $spans
      set strip_low $y
    }
  }
  foreach span $spans_before {
    lappend boxes [list [lindex $span 0] $strip_low [lindex $span 1] [$die yMax]]
  }
  return $boxes
}

# Return the trunk segments below a layer that lie beyond their pins' reach
# The reach is that of the trunk check: a segment whose ends each lie within
# 1 um of one of its net's pins is a pin's access.
proc low_trunk_segments { nets layer } {
  set block [ord::get_db_block]
  set reach [expr { [$block getDbUnitsPerMicron] }]
  set lowest [$layer getRoutingLevel]
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend boxes [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
        [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
    }
    $decoder begin $wire
    set previous {}
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION] } {
        set current [$decoder getLayer]
        set previous {}
      } elseif { $opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] } {
        set via [expr { $opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
        set current [expr { [$via getTopLayer] eq $current ? [$via getBottomLayer] : [$via getTopLayer] }]
      } elseif { $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
        set point [lrange [$decoder getPoint] 0 1]
        if { [llength $previous] && $point ne $previous && [$current getRoutingLevel] < $lowest } {
          set ends_near 0
          foreach end [list $previous $point] {
            lassign $end x y
            foreach box $boxes {
              lassign $box x_low y_low x_high y_high
              if { $x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high } {
                incr ends_near
                break
              }
            }
          }
          if { $ends_near < 2 } {
            lappend found [list [$net getName] [$current getName] {*}$previous {*}$point]
          }
        }
        set previous $point
      }
    }
  }
  return $found
}

# Route the trunks in detail alone
# This part runs in a session of its own, which the pass at the end of this
# file (and the top's trunk pass) starts with TRUNK_ROUTE_DB naming a copy
# of the database, and TRUNK_GLOBAL_ROUTE_TCL, if set, naming a script that
# routes the trunks globally first. Every other signal net is taken out,
# and the routing layers below the trunk layer are blocked everywhere but
# within 0.8 um of a trunk pin, so that a trunk leaves its layers only for
# a pin's own access. The detailed router keeps clear of blockages through
# its costs and its checks, where a guide is only a preference. The wires
# go back as a script.
if { [info exists ::env(TRUNK_ROUTE_DB)] } {
  read_db $::env(TRUNK_ROUTE_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set trunk_layer [$tech findLayer $::env(TRUNK_LAYER)]
  set trunk_nets [clock_trunk_nets $::env(TRUNK_CLOCK)]

  # Take out every other signal net
  set keep {}
  foreach net $trunk_nets {
    dict set keep [$net getName] 1
  }
  set removed 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni { POWER GROUND } && ![dict exists $keep [$net getName]] } {
      odb::dbNet_destroy $net
      incr removed
    }
  }

  # Route the trunks globally again where the level asks for it
  if { [info exists ::env(TRUNK_GLOBAL_ROUTE_TCL)] } {
    source $::env(TRUNK_GLOBAL_ROUTE_TCL)
  }

  # Block the layers below the trunk layer outside the trunk pins, each pin
  # in a window TRUNK_PIN_MARGIN um wider on every side (0.8 by default)
  set pin_margin [expr { [info exists ::env(TRUNK_PIN_MARGIN)] ? $::env(TRUNK_PIN_MARGIN) : 0.8 }]
  set margin [expr { round($pin_margin * [$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]
  set windows {}
  foreach net $trunk_nets {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend windows [list [expr { max([$die xMin], [$box xMin] - $margin) }] \
        [expr { max([$die yMin], [$box yMin] - $margin) }] [expr { min([$die xMax], [$box xMax] + $margin) }] \
        [expr { min([$die yMax], [$box yMax] + $margin) }]]
    }
  }
  set boxes [boxes_outside $die $windows]
  set blocked {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [$block getMinRoutingLayer] &&
         [$layer getRoutingLevel] < [$trunk_layer getRoutingLevel] } {
      foreach box $boxes {
        odb::dbObstruction_create $block $layer {*}$box
      }
      lappend blocked [$layer getName]
    }
  }
  puts "Routing [llength $trunk_nets] trunk nets alone, $removed other nets taken out, [join $blocked {, }]\
    blocked outside [llength $windows] pin windows by [llength $boxes] boxes each"

  detailed_route -output_drc $::env(TRUNK_DRC_REPORT) -verbose 1

  # Count and list the segments below the trunk layer
  set low [low_trunk_segments $trunk_nets $trunk_layer]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  foreach segment [lrange $low 0 9] {
    lassign $segment name layer_name x1 y1 x2 y2
    puts [format "  %s: %s from (%.3f, %.3f) to (%.3f, %.3f)" $name $layer_name [expr { $x1 / $dbu }] \
      [expr { $y1 / $dbu }] [expr { $x2 / $dbu }] [expr { $y2 / $dbu }]]
  }
  puts "Trunk segments below $::env(TRUNK_LAYER) beyond pin access: [llength $low]"
  write_wires $trunk_nets $::env(TRUNK_WIRES) FIXED
  exit
}

set block [ord::get_db_block]
set trunk_nets [clock_trunk_nets core_clk]

# Report the step's timing first. During the trunk pass the router holds
# routes for the trunks alone, and estimates made after it would leave out
# every other net's wires.
source [file join [file dirname $trunk_script] report.tcl]

# Block M6 over every gcell row that an M6 supply strap crosses
# A strap pair leaves a track or two in the rows it crosses. The global router
# counts them, but the detailed router cannot use them beside the wide straps
# and takes the trunk down to M4 there. The blockages last for the pass below.
set strap_layer [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set gcell_y [[$block getGCellGrid] getGridY]
set row_blockages {}
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $strap_layer || [$box getDX] < [$box getDY] } {
        continue
      }
      set row_low [lindex $gcell_y 0]
      set row_high [$die yMax]
      foreach y $gcell_y {
        if { $y <= [$box yMin] } {
          set row_low $y
        }
        if { $y >= [$box yMax] && $y < $row_high } {
          set row_high $y
        }
      }
      lappend row_blockages [odb::dbObstruction_create $block $strap_layer [$die xMin] $row_low \
        [$die xMax] $row_high]
    }
  }
}

# Route the trunks again, alone and on the clock layers only
# In layer assignment the router moves a clock edge below its lowest layer
# when the M6 strap pairs leave no track in that row of gcells, and then keeps
# the whole net's horizontal edges on M4. Routed alone with M5 as the lowest
# layer, the trunks see only M5 and M6 capacity and cross the strap rows on M5.
# The router's net list (grt::add_net_to_route) holds the trunks alone, so the
# other nets keep their guides.
set clock_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach net $trunk_nets {
  grt::add_net_to_route $net
}
set_routing_layers -signal $clock_layers -clock $clock_layers
global_route -verbose
foreach blockage $row_blockages {
  odb::dbObstruction_destroy $blockage
}

# Restore the layers, which the database keeps for detailed routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $clock_layers

# Count trunk guides below the clock layers that span more than one gcell
set lowest [[[ord::get_db_tech] findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
set gcell_x [[$block getGCellGrid] getGridX]
set gcell [expr { [lindex $gcell_x 1] - [lindex $gcell_x 0] }]
set low_guides 0
foreach net $trunk_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if { [[$guide getLayer] getRoutingLevel] < $lowest && max([$box dx], [$box dy]) > $gcell } {
      incr low_guides
    }
  }
}
puts "Routed [llength $trunk_nets] trunk nets on $clock_layers, $low_guides guides below\
  $::env(MIN_CLK_ROUTING_LAYER) beyond a pin's gcell"

# write the guides again for the record
write_guides $::env(RESULTS_DIR)/route.guide

# Route the trunks in detail ahead of the other nets
# The detailed router takes a guide for a preference only: on guides that
# kept every trunk on M5 and M6, it left eight M4 jogs of 0.1 to 2.1 um, 1.6
# to 7.3 um from the nearest pin and mostly beside M6 strap pairs (run
# rdu_partition-route-3). The trunks are routed alone in a session of their
# own (above) and come back as FIXED wires, which the detailed router keeps
# while it routes every other net around them.
set trunk_dir [file join $::env(OBJECTS_DIR) trunk]
file mkdir $trunk_dir
write_db $trunk_dir/trunk_in.odb
set ::env(TRUNK_ROUTE_DB) $trunk_dir/trunk_in.odb
set ::env(TRUNK_CLOCK) core_clk
set ::env(TRUNK_LAYER) $::env(MIN_CLK_ROUTING_LAYER)
set ::env(TRUNK_WIRES) $trunk_dir/trunk_wires.tcl
set ::env(TRUNK_DRC_REPORT) $::env(REPORTS_DIR)/5_1_trunk_drc.rpt
puts "Routing the trunks alone, log in $::env(LOG_DIR)/5_1_trunk.log"
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $trunk_script \
  >& $::env(LOG_DIR)/5_1_trunk.log
unset ::env(TRUNK_ROUTE_DB)
set channel [open $::env(LOG_DIR)/5_1_trunk.log]
foreach line [split [read $channel] \n] {
  if { [regexp {^(Routing [0-9]+ trunk|Trunk segments|  \S+: M)} $line] } {
    puts $line
  }
}
close $channel
source $::env(TRUNK_WIRES)
puts "Trunk wires of [llength $trunk_nets] nets kept as FIXED wires for detailed routing"
