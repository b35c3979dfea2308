# Tincal-RDU top, clock tree procedures

# Take the clock pins of the buffer macros and the partitions off their nets,
# so that the tree builder builds the register tree alone. Each entry of
# ::top_clock_pins holds the pin and its net's name.
proc detach_top_clocks { } {
  set ::top_clock_pins {}
  foreach { master pin_name } { fakeram_256x128 clk rdu_partition core_clk } {
    foreach inst [find_macro_insts $master] {
      set iterm [$inst findITerm $pin_name]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        error "[$inst getName] has no connected $pin_name pin"
      }
      lappend ::top_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "Detached [llength $::top_clock_pins] macro and partition clock pins from the tree"
}

# Return the nets of the tree below a net, each with its depth in buffers,
# and with through_gates the nets below clock gates too
proc clock_tree_nets { net { through_gates 0 } } {
  set found {}
  set pending [list [list $net 0]]
  while { [llength $pending] } {
    set pending [lassign $pending entry]
    lassign $entry current depth
    lappend found $entry
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV)} $master_name] || ($through_gates && [regexp {^ICG} $master_name]) } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [list [$output getNet] [expr { $depth + 1 }]]
          }
        }
      }
    }
  }
  return $found
}

# Return the arrival in ps of core_clk at a net's driver, or at the port
proc net_arrival { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    set pin [sta::find_pin [[lindex [$net getBTerms] 0] getName]]
  } else {
    set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }
  return [pin_arrival $pin]
}

# Return the arrival in ps of core_clk's rising edge at a pin at the slow
# corner, midway between early and late
proc pin_arrival { pin } {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $found core_clk slow] } {
    error "no core_clk arrival at [sta::get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $found core_clk slow]]
}

# Add a clock buffer that drives the given pins from a net, placed at a point
proc add_clock_buffer { master_name source pins x y name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master "clkbuf_$name"]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if { [$pin isInputSignal] } {
      $pin connect $source
    } elseif { [$pin isOutputSignal] } {
      $pin connect $net
    }
  }
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Hang the buffer macros on the register tree, each from the leaf net nearest
# its clock pin, through a buffer of its own halfway to the pin
proc attach_ram_clocks { } {
  set block [ord::get_db_block]
  foreach entry $::top_clock_pins {
    lassign $entry iterm net_name
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best "NULL"
    set best_distance 0
    foreach net_entry [clock_tree_nets [$block findNet $net_name]] {
      set net [lindex $net_entry 0]
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      set registers 0
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]] } {
          incr registers
        }
      }
      if { $registers == 0 } {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
      if { $best == "NULL" || $distance < $best_distance } {
        set best $driver
        set best_distance $distance
      }
    }
    if { $best == "NULL" } {
      error "no leaf net of $net_name near [$inst getName]"
    }
    set leaf_buffer [$best getInst]
    set source [[$leaf_buffer findITerm A] getNet]
    lassign [$leaf_buffer getLocation] buffer_x buffer_y
    set buffer [add_clock_buffer [[$leaf_buffer getMaster] getName] $source [list $iterm] \
      [expr { ($x + $buffer_x) / 2 }] [expr { ($y + $buffer_y) / 2 }] "ram_[$inst getId]"]
    puts [format "  %-40s on %s, fed from %s" [$inst getName] [$buffer getName] [$source getName]]
  }
}

# Return the location of a net's driver in database units: the driving pin,
# or the middle of the port's first pin shape
proc net_source_xy { net } {
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Place a cell at a point, pulled inside the core
proc place_in_core { inst x y } {
  set core [[ord::get_db_block] getCoreArea]
  set margin 2000
  set x [expr { max([$core xMin] + $margin, min([$core xMax] - $margin, round($x))) }]
  set y [expr { max([$core yMin] + $margin, min([$core yMax] - $margin, round($y))) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Hang each partition on the tree net whose arrival lets the partition's
# registers meet the top's. A partition's own tree takes latency ps at this
# corner, so its clock pin must arrive that much before the top's mean
# register arrival. Each pin gets a buffer beside it, and that buffer a
# driver beside the source net's own driver, so that the long wire to the
# partition loads a buffer of its own and not the tree. Hung on the tree's
# nets directly, three such wires on the root net delayed every top
# register by 70 to 130 ps (run tincal_rdu-route-1).
proc attach_partition_clocks { latency { from_root 0 } } {
  set block [ord::get_db_block]
  set top_mean [mean_clock_arrival core_clk slow]
  if { $from_root } {
    # the earliest the partitions can be clocked: every buffer from the root
    set top_mean -1000.0
  }
  # three BUFx12 and their wires to the pin, estimated
  set buffer_delay 60.0
  set target [expr { $top_mean - $latency - $buffer_delay }]
  puts [format "Partition clock pins: top mean arrival %.1f ps, partition latency %.1f ps, target at the source %.1f ps" \
    $top_mean $latency $target]
  set ::partition_clock_buffers {}
  sta::worst_slack_cmd max
  set candidates {}
  foreach net_entry [clock_tree_nets [$block findNet core_clk]] {
    set net [lindex $net_entry 0]
    lappend candidates [list $net [net_arrival $net]]
  }
  foreach entry $::top_clock_pins {
    lassign $entry iterm net_name
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] ne "rdu_partition" } {
      continue
    }
    set best "NULL"
    set best_error 0
    foreach candidate $candidates {
      lassign $candidate net arrival
      set error [expr { abs($arrival - $target) }]
      if { $best == "NULL" || $error < $best_error } {
        set best $net
        set best_error $error
        set best_arrival $arrival
      }
    }
    lassign [$iterm getAvgXY] found x y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set near [add_clock_buffer BUFx12_ASAP7_75t_L $best [list $iterm] $x [expr { $y + 2 * $row_height }] \
      "partition_[$inst getId]"]
    # a repeater at the strip's south edge above the pin, where the wire
    # turns from the strip's M6 to M7 over the partitions
    set strip_y0 [lindex [dict get [top_regions] strip] 1]
    set dbu [expr { double([$block getDbUnitsPerMicron]) }]
    set mid_y [expr { ($strip_y0 + 2.0) * $dbu }]
    set mid [add_clock_buffer BUFx12_ASAP7_75t_L $best [list [$near findITerm A]] $x $mid_y \
      "partition_mid_[$inst getId]"]
    [$near findITerm A] disconnect
    [$near findITerm A] connect [[$mid findITerm Y] getNet]
    place_in_core $mid $x $mid_y
    lassign [net_source_xy $best] source_x source_y
    set buffer [add_clock_buffer BUFx12_ASAP7_75t_L $best [list [$mid findITerm A]] $source_x $source_y \
      "partition_drive_[$inst getId]"]
    [$mid findITerm A] disconnect
    [$mid findITerm A] connect [[$buffer findITerm Y] getNet]
    place_in_core $buffer $source_x $source_y
    lappend ::partition_clock_buffers [list $inst $buffer $best_arrival]
  }

  # Move each buffer's input to an earlier or later tree net by the error
  # that its pin shows, twice, since the wire from the source differs
  for { set round 0 } { $round < 2 } { incr round } {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set entries {}
    foreach entry $::partition_clock_buffers {
      lassign $entry inst buffer source_arrival
      set error [expr { [pin_arrival [sta::find_pin [$inst getName]/core_clk]] - $top_mean + $latency }]
      set wanted [expr { $source_arrival - $error }]
      set best "NULL"
      foreach candidate $candidates {
        lassign $candidate net arrival
        if { $best == "NULL" || abs($arrival - $wanted) < abs($best_arrival - $wanted) } {
          set best $net
          set best_arrival $arrival
        }
      }
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $best
      lassign [net_source_xy $best] source_x source_y
      place_in_core $buffer $source_x $source_y
      if { $from_root } {
        puts [format "  %-40s pin at %.1f ps, fed from %s (%.1f ps)" [$inst getName] \
          [pin_arrival [sta::find_pin [$inst getName]/core_clk]] [$best getName] $best_arrival]
      } else {
        puts [format "  %-40s pin %+.1f ps off, fed from %s (%.1f ps)" [$inst getName] $error \
          [$best getName] $best_arrival]
      }
      lappend entries [list $inst $buffer $best_arrival]
    }
    set ::partition_clock_buffers $entries
  }
}

# Print the arrival at each partition's clock pin
proc report_partition_clocks { latency } {
  sta::worst_slack_cmd max
  foreach inst [find_macro_insts rdu_partition] {
    set pin [sta::find_pin [$inst getName]/core_clk]
    set arrival [pin_arrival $pin]
    puts [format "  %-40s clock pin %6.1f ps, registers about %6.1f ps" [$inst getName] $arrival \
      [expr { $arrival + $latency }]]
  }
}

# Return the partition's mean clock latency at the slow corner, written with
# its views; views of the placed partition have ideal clocks
proc partition_latency { } {
  set file [file join $::env(PARTITION_VIEWS) rdu_partition_slow.latency]
  if { ![file exists $file] } {
    error "no clock latency file $file beside the partition views"
  }
  set channel [open $file]
  set latency [string trim [read $channel]]
  close $channel
  if { ![string is double -strict $latency] } {
    error "unreadable clock latency in $file"
  }
  return $latency
}


# Split the register tree by region
# The tree builder spans one H-tree over the bounding box of all sinks, so
# its branch points fell in the channels and its nets crossed the partitions
# east to west, where the top has no horizontal layer (M6 belongs to the
# partitions, M8 to the supply). Each region, the north strip, the west
# column and the channels, gets a tap buffer of its own at the middle of its
# sinks, and the tree builder builds one tree below each tap. The taps of
# the column and the channels are driven from beside the clock port, so that
# their long wires load a buffer and not the port. Returns the tap nets.
proc split_clock_regions { net_name } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set root [$block findNet $net_name]
  set regions [top_regions]
  lassign [dict get $regions strip] strip_x0 strip_y0 strip_x1 strip_y1
  lassign [dict get $regions column] column_x0 column_y0 column_x1 column_y1

  # the channels' crossing: between the partition columns and rows
  set lefts {}
  set bottoms {}
  foreach inst [partition_insts] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend lefts [list $x0 $x1]
    lappend bottoms [list $y0 $y1]
  }
  set lefts [lsort -real -index 0 $lefts]
  set bottoms [lsort -real -index 0 $bottoms]
  set channel_x [expr { ([lindex $lefts 0 1] + [lindex $lefts end 0]) / 2.0 }]
  set channel_y [expr { ([lindex $bottoms 0 1] + [lindex $bottoms end 0]) / 2.0 }]

  # sort the sinks by region, the clock gates apart
  # A gate's registers arrive a gate's delay after its clock pin, so the
  # gates of each region get a tap of their own, delayed by less.
  set groups [dict create strip {} column {} channel {} strip_gates {} column_gates {} channel_gates {}]
  foreach iterm [$root getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set x [expr { $x / $dbu }]
    set y [expr { $y / $dbu }]
    if { $y >= $strip_y0 } {
      set region strip
    } elseif { $x < $column_x1 } {
      set region column
    } else {
      set region channel
    }
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      append region _gates
    }
    dict lappend groups $region $iterm
  }

  # the port's place
  lassign [net_source_xy $root] port_x port_y

  set taps {}
  dict for { region iterms } $groups {
    if { [llength $iterms] == 0 } {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / [llength $iterms] }]
    set y [expr { $sum_y / [llength $iterms] }]
    switch -glob $region {
      strip* {
        set y [expr { max($y, ($strip_y0 + 2.0) * $dbu) }]
      }
      column* {
        set x [expr { ($column_x0 + $column_x1) / 2.0 * $dbu }]
      }
      channel* {
        set x [expr { $channel_x * $dbu }]
        set y [expr { $channel_y * $dbu }]
      }
    }
    foreach iterm $iterms {
      $iterm disconnect
    }
    if { [string match strip* $region] } {
      set source $root
    } else {
      set drive [add_clock_buffer BUFx12_ASAP7_75t_L $root {} $port_x $port_y "${region}_drive"]
      place_in_core $drive $port_x $port_y
      set source [[$drive findITerm Y] getNet]
    }
    set tap [add_clock_buffer BUFx12_ASAP7_75t_L $source $iterms $x $y "${region}_tap"]
    place_in_core $tap $x $y
    set tap_net [[$tap findITerm Y] getNet]
    lappend taps [$tap_net getName]
    puts [format "  %-8s %5d sinks, tap at (%.1f, %.1f) um" $region [llength $iterms] \
      [expr { $x / $dbu }] [expr { $y / $dbu }]]
  }
  return $taps
}

# Return the mean arrival in ps of the registers below a tap net, below
# its clock gates too
proc tap_mean_arrival { net } {
  set sum 0.0
  set count 0
  foreach entry [clock_tree_nets $net 1] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if { [$iterm isOutputSignal] || [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { $pin == "NULL" } {
        continue
      }
      set sum [expr { $sum + [pin_arrival $pin] }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no registers below [$net getName]"
  }
  return [expr { $sum / $count }]
}

# Delay each region's tap until its registers' mean arrival reaches a target
# The partitions hang on the root through three buffers and their own tree
# of about 217 ps at SS, so their registers arrive later than the top's own.
# Buffers between each tap and its source bring the top's registers to the
# partitions' mean arrival, less a margin, at most twelve a tap.
proc delay_region_taps { target } {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  puts [format "Region taps delayed towards %.1f ps" $target]
  foreach region { strip column channel strip_gates column_gates channel_gates } {
    set tap [$block findInst "clkbuf_${region}_tap"]
    if { $tap == "NULL" } {
      continue
    }
    set tap_net [[$tap findITerm Y] getNet]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set mean [tap_mean_arrival $tap_net]
    set start $mean
    set added 0
    lassign [$tap getLocation] x y
    while { $mean < $target - 10.0 && $added < 12 } {
      set input [$tap findITerm A]
      set source [$input getNet]
      incr added
      set delay [add_clock_buffer BUFx4_ASAP7_75t_L $source [list $input] $x \
        [expr { $y + (($added % 2) ? 1 : -1) * $row_height }] "${region}_delay_$added"]
      $input disconnect
      $input connect [[$delay findITerm Y] getNet]
      place_in_core $delay $x [expr { $y + (($added % 2) ? 1 : -1) * $row_height }]
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set mean [tap_mean_arrival $tap_net]
    }
    puts [format "  %-8s registers from %.1f to %.1f ps with %d delay buffers" $region $start $mean $added]
  }
}

# Mean arrival of the partitions' registers: clock pin plus latency
proc partition_register_mean { latency } {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach inst [find_macro_insts rdu_partition] {
    set sum [expr { $sum + [pin_arrival [sta::find_pin [$inst getName]/core_clk]] + $latency }]
    incr count
  }
  return [expr { $sum / $count }]
}

# Insert delay buffers ahead of a buffer's input until the pin it clocks
# reaches a target arrival, at most a given count
proc delay_buffer_input { buffer pin target limit name } {
  set added 0
  lassign [$buffer getLocation] x y
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrival [pin_arrival $pin]
  while { $arrival < $target - 5.0 && $added < $limit } {
    set input [$buffer findITerm A]
    set source [$input getNet]
    incr added
    set offset [expr { (($added % 2) ? 1 : -1) * $row_height }]
    set delay [add_clock_buffer BUFx4_ASAP7_75t_L $source [list $input] $x [expr { $y + $offset }] \
      "${name}_$added"]
    $input disconnect
    $input connect [[$delay findITerm Y] getNet]
    place_in_core $delay $x [expr { $y + $offset }]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [pin_arrival $pin]
  }
  return [list $added $arrival]
}

# Balance the partitions' clock pins on the latest
# The lower partitions' pins lie beyond the upper partitions, so their
# wires are about 120 um longer, and their registers arrived 70 to 100 ps
# after the upper ones' (run tincal_rdu-route-2). The earlier pins get delay
# buffers ahead of their drive buffers.
proc balance_partition_clocks { } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latest -1000.0
  foreach entry $::partition_clock_buffers {
    set inst [lindex $entry 0]
    set latest [expr { max($latest, [pin_arrival [sta::find_pin [$inst getName]/core_clk]]) }]
  }
  puts [format "Partition clock pins balanced on %.1f ps" $latest]
  foreach entry $::partition_clock_buffers {
    lassign $entry inst buffer
    set pin [sta::find_pin [$inst getName]/core_clk]
    set start [pin_arrival $pin]
    lassign [delay_buffer_input $buffer $pin $latest 12 "partition_delay_[$inst getId]"] added arrival
    puts [format "  %-40s from %.1f to %.1f ps with %d delay buffers" [$inst getName] $start $arrival $added]
  }
}

# Size each clock gate that drives its registers directly
# The header array's gates drive 8 or 16 registers spread over 30 to 80 um,
# and ICGx2 left 131 ps of clock slew at TT against 60 (run
# tincal_rdu-signoff-1). Each such gate gets the smallest size whose slew
# at its registers stays within the target at the slow corner.
proc size_direct_gates { target } {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm GCLK] getNet]
      if { $net != "NULL" && [llength [$net getITerms]] - 1 <= 16 } {
        lappend nets [$net getName]
      }
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "Gates driving their registers directly: %d, sized for %.0f ps of slew" [llength $nets] $target]
  set sizes { ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L }
  set resized [dict create]
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set gate [[$net getFirstOutput] getInst]
    foreach size $sizes {
      $gate swapMaster [[ord::get_db] findMaster $size]
      set worst 0.0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
      if { $worst <= $target } {
        break
      }
    }
    dict incr resized "$size"
  }
  dict for { size count } $resized {
    puts [format "  %4d gates %s" $count $size]
  }
}

# Return the core_clk registers on the ports' paths, ingress and result
proc port_register_pins { } {
  set registers {}
  foreach pin [concat \
      [get_fanout -from [get_ports -filter "direction == input" {ing_* res_*}] -endpoints_only -flat] \
      [get_fanin -to [get_ports -filter "direction == output" {ing_* res_*}] -startpoints_only -flat]] {
    if { ![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> inst_name] } {
      continue
    }
    set clock_pin [sta::find_pin "$inst_name/CLK"]
    if { $clock_pin ne "NULL" && [lsearch -exact $registers $clock_pin] < 0 } {
      lappend registers $clock_pin
    }
  }
  return $registers
}

# Delay the port registers that arrive far before their mean
# The budgets at the ports count from the mean arrival at these registers,
# and each must lie within 5% of the period of it. The early ones get a
# delay buffer on their leaf net, shared by the registers of one leaf.
proc delay_early_port_registers { window } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pins [port_register_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [pin_arrival $pin] }]
  }
  set mean [expr { $sum / [llength $pins] }]
  set leaves [dict create]
  foreach pin $pins {
    if { [pin_arrival $pin] < $mean - $window } {
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      dict lappend leaves [[$iterm getNet] getName] $iterm
    }
  }
  set moved 0
  dict for { net_name iterms } $leaves {
    set net [$block findNet $net_name]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    foreach iterm $iterms {
      $iterm disconnect
    }
    set buffer [add_clock_buffer BUFx4_ASAP7_75t_L $net $iterms $x $y "port_delay_[incr moved]"]
    place_in_core $buffer $x $y
  }
  puts [format "Port registers: %d, mean %.1f ps, %d early by more than %.1f ps on %d leaf nets delayed" \
    [llength $pins] $mean [tcl::mathop::+ 0 {*}[lmap v [dict values $leaves] { llength $v }]] $window $moved]
}

# Split a gate's registers into groups that each span at most limit um
# (width plus height), halving the widest group along its longer side.
# Returns lists of register clock pins.
proc split_by_span { iterms limit } {
  set dbu [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  set done {}
  set pending [list $iterms]
  while { [llength $pending] } {
    set pending [lassign $pending group]
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu }]
    set height [expr { ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
    if { $width + $height <= $limit || [llength $group] < 2 } {
      lappend done $group
      continue
    }
    set axis [expr { $width >= $height ? 0 : 1 }]
    set keyed {}
    foreach iterm $group {
      lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr { [llength $keyed] / 2 }]
    set low {}
    set high {}
    foreach entry [lrange $keyed 0 [expr { $half - 1 }]] {
      lappend low [lindex $entry 1]
    }
    foreach entry [lrange $keyed $half end] {
      lappend high [lindex $entry 1]
    }
    lappend pending $low $high
  }
  return $done
}

# Mean location of a group of pins' instances, in database units
proc pins_centroid { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

# Place a clock gate at a point no other clock sink occupies
# The tree builder leaves one of two sinks at the same point unconnected:
# in run tincal_rdu-route-13 three gate copies placed at the middle of
# their registers shared their point with another gate's copy, reached the
# tree step's database with no clock, and six registers went unclocked
# (gate-level simulation failed). The gate steps one site to the east until
# its point is free; the points in use are kept in ::clock_sink_points.
proc place_clock_gate { inst x y } {
  place_in_core $inst $x $y
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  lassign [$inst getLocation] px py
  set tries 0
  while { [dict exists $::clock_sink_points "$px,$py"] && $tries < 100 } {
    incr tries
    place_in_core $inst [expr { $px + $step }] $py
    lassign [$inst getLocation] px py
  }
  dict set ::clock_sink_points "$px,$py" [$inst getName]
}

# Clone each clock gate whose registers spread over more than limit um, so
# that every copy drives one group of nearby registers from the group's
# middle. The copies share the gate's clock, enable and test-enable nets, so
# each register keeps its gate's enable and its arrival stays one gate
# after the gate's clock pin: no buffer level is added below the gate, as
# the trees below the gates of runs tincal_rdu-route-9 and -10 added.
proc clone_spread_gates { limit } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set cloned 0
  set clones 0
  set moved 0
  # the points of every clock sink that stays where it is
  set ::clock_sink_points [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [$inst findITerm CLK] != "NULL" } {
      dict set ::clock_sink_points [join [$inst getLocation] ,] [$inst getName]
    }
  }
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] < 2 } {
      continue
    }
    set groups [split_by_span $sinks $limit]
    if { [llength $groups] < 2 } {
      # A gate placed away from its nearby registers moves to their middle,
      # since its distance counts into their clock wire.
      lassign [pins_centroid $sinks] x y
      lassign [$gate getLocation] gate_x gate_y
      if { (abs($gate_x - $x) + abs($gate_y - $y)) / $dbu > $limit / 2.0 } {
        dict unset ::clock_sink_points "$gate_x,$gate_y"
        place_clock_gate $gate $x $y
        incr moved
      }
      continue
    }
    incr cloned
    set nets {}
    foreach pin_name { CLK ENA SE } {
      dict set nets $pin_name [[$gate findITerm $pin_name] getNet]
    }
    # The gate keeps the first group and moves to its middle.
    lassign [pins_centroid [lindex $groups 0]] x y
    lassign [$gate getLocation] gate_x gate_y
    dict unset ::clock_sink_points "$gate_x,$gate_y"
    place_clock_gate $gate $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      dict for { pin_name pin_net } $nets {
        if { $pin_net != "NULL" } {
          [$clone findITerm $pin_name] connect $pin_net
        }
      }
      set clone_net [odb::dbNet_create $block "[$net getName]_clone$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $clone_net
      }
      lassign [pins_centroid $group] x y
      place_clock_gate $clone $x $y
      incr clones
    }
  }
  puts [format "Clock gates over %.0f um of spread cloned: %d, with %d copies; %d gates moved to their registers" \
    $limit $cloned $clones $moved]
}

# Return the core_clk registers that capture the inputs of the ingress and
# result ports. Clock gates whose enable an input reaches are left out: as
# such endpoints, the result port's output and skid gates were delayed with
# the registers, and their registers came 70 ps after the mean (the first
# tree step of run tincal_rdu-route-13).
proc input_register_pins { } {
  set registers {}
  foreach pin [get_fanout -from [get_ports -filter "direction == input" {ing_* res_*}] -endpoints_only -flat] {
    if { ![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> inst_name] } {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if { $iterm != "NULL" && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set clock_pin [sta::find_pin "$inst_name/CLK"]
    if { $clock_pin ne "NULL" && [lsearch -exact $registers $clock_pin] < 0 } {
      lappend registers $clock_pin
    }
  }
  return $registers
}

# Delay the input registers of the ingress and result ports to the mean
# clock arrival over the top's registers, less a margin
# The input budgets count from the register nearest the mean arrival over
# every register. The top's sign-off takes that mean over the top's own
# registers (409.0 ps), flat timing over the partitions' registers too
# (452.8 ps), and the ingress capture registers, aligned only with the port
# registers' mean, sat at 373.1 ps: flat timing missed setup into them by
# 11.1 ps (run tincal_rdu-route-12). Each leaf net's early input registers
# get a delay buffer of their own; in up to two more rounds, a leaf whose
# earliest input register is still early gets another buffer ahead of it.
# The arrivals are estimated once a round, since an estimate of the whole
# top takes about as long as a round's edits.
proc delay_input_registers { margin } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival core_clk slow]
  set target [expr { $mean - $margin }]
  set pins [input_register_pins]
  if { ![llength $pins] } {
    error "no input registers found behind the ingress and result ports"
  }
  set leaves [dict create]
  set early 0
  set first_before 1e9
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    set first_before [expr { min($first_before, $arrival) }]
    if { $arrival < $target } {
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      dict lappend leaves [[$iterm getNet] getName] [list $iterm $pin]
      incr early
    }
  }
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set added 0
  set index 0
  # first round: a buffer of their own for each leaf's early registers
  set heads {}
  dict for { net_name entries } $leaves {
    set net [$block findNet $net_name]
    set iterms [lmap entry $entries { lindex $entry 0 }]
    lassign [pins_centroid $iterms] x y
    foreach iterm $iterms {
      $iterm disconnect
    }
    set name "input_delay_[incr index]"
    set buffer [add_clock_buffer BUFx4_ASAP7_75t_L $net $iterms $x $y $name]
    place_in_core $buffer $x $y
    incr added
    lappend heads [list $buffer [lmap entry $entries { lindex $entry 1 }] $name]
  }
  # further rounds: one more buffer ahead of each head still early
  for { set round 1 } { $round < 3 } { incr round } {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set next {}
    foreach head $heads {
      lassign $head buffer leaf_pins name
      set first [tcl::mathfunc::min {*}[lmap pin $leaf_pins { pin_arrival $pin }]]
      if { $first >= $target - 5.0 } {
        continue
      }
      set input [$buffer findITerm A]
      set source [$input getNet]
      lassign [$buffer getLocation] x y
      set y [expr { $y + (($round % 2) ? 1 : -1) * $row_height }]
      set ahead [add_clock_buffer BUFx4_ASAP7_75t_L $source [list $input] $x $y "${name}_ahead_$round"]
      $input disconnect
      $input connect [[$ahead findITerm Y] getNet]
      place_in_core $ahead $x $y
      incr added
      lappend next [list $ahead $leaf_pins $name]
    }
    set heads $next
    if { ![llength $heads] } {
      break
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set first_after 1e9
  foreach pin $pins {
    set first_after [expr { min($first_after, [pin_arrival $pin]) }]
  }
  puts [format "Input registers: %d, %d earlier than %.1f ps (mean %.1f less %.1f) on %d leaf nets, %d delay buffers; earliest %.1f to %.1f ps" \
    [llength $pins] $early $target $mean $margin [dict size $leaves] $added $first_before $first_after]
}

# Move the registers over a clock slew target to a nearby leaf of the tree
# A leaf of the tree that reaches registers far from the rest left them
# over the slew limit: the core reset synchronizer's two registers, in the
# north strip, hung on a buffer of the west column's tree 115 um away
# (124.8 ps at SS on placement wires, and 75.4 ps at global route with gate
# cloning in run tincal_rdu-trial-2, where the limit is 60 ps at TT). A
# buffer at their middle on the same wire brought the slew to 60 ps, but
# the registers to 503 ps, 70 ps after the top's mean (first tree steps of
# run tincal_rdu-route-13). The registers of an ungated net over the target
# therefore move to the nearest leaf net of the ungated tree within 30 um
# whose driver's arrival lies within 20 ps before the top's mean, and get a
# buffer at their middle only where there is none; gated nets are left to
# the gates' sizing and cloning.
proc buffer_slow_clock_leaves { target } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival core_clk slow]
  set nets [dict create]
  set over 0
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr { max($worst, $slew) }]
    if { $slew <= $target } {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if { $iterm == "NULL" || [$iterm getInst] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    incr over
    if { $driver == "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    dict lappend nets [$net getName] $iterm
  }
  # leaf nets of the ungated tree: driven by a buffer, with registers
  set leaves {}
  foreach entry [clock_tree_nets [$block findNet core_clk]] {
    set net [lindex $entry 0]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] } {
        set registers -1000
      } elseif { [$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [$master getName]] } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lappend leaves [list $net [net_arrival $net]]
    }
  }
  set moved 0
  set buffered 0
  dict for { net_name iterms } $nets {
    set net [$block findNet $net_name]
    lassign [pins_centroid $iterms] x y
    set best "NULL"
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_net arrival
      if { $leaf_net eq $net || $arrival > $mean || $arrival < $mean - 20.0 } {
        continue
      }
      lassign [net_source_xy $leaf_net] sx sy
      set distance [expr { (abs($sx - $x) + abs($sy - $y)) / $dbu }]
      if { $distance <= 30.0 && ($best == "NULL" || $distance < $best_distance) } {
        set best $leaf_net
        set best_distance $distance
      }
    }
    foreach iterm $iterms {
      $iterm disconnect
    }
    if { $best != "NULL" } {
      foreach iterm $iterms {
        $iterm connect $best
      }
      incr moved
      puts [format "  %d registers of %s moved to %s, %.1f um away" [llength $iterms] $net_name [$best getName] $best_distance]
    } else {
      set buffer [add_clock_buffer BUFx4_ASAP7_75t_L $net $iterms $x $y "leaf_slew_[incr buffered]"]
      place_in_core $buffer $x $y
      puts [format "  %d registers of %s on a buffer of their own" [llength $iterms] $net_name]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set after 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set after [expr { max($after, [get_property $pin slew_max]) }]
  }
  puts [format "Register clock pins over %.1f ps of slew: %d (worst %.1f ps); %d ungated groups moved to a nearby leaf, %d buffered; worst now %.1f ps" \
    $target $over $worst $moved $buffered $after]
}

# Return the cell whose clock input sets a register's arrival: the topmost
# clock gate above it, or without a gate the buffer that drives it
proc clock_head { iterm } {
  set net [$iterm getNet]
  set leaf [$net getFirstOutput]
  if { $leaf == "NULL" } {
    return "NULL"
  }
  set head [$leaf getInst]
  set gate "NULL"
  set inst $head
  while { 1 } {
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set gate $inst
      set input [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV)} $master_name] } {
      set input [$inst findITerm A]
    } else {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
  }
  return [expr { $gate != "NULL" ? $gate : $head }]
}

# Bring the earliest and latest registers of the top towards the mean
# Over both levels the clock skew limit is 100 ps. With the gates cloned,
# the top's registers at SS on placement wires spread from 388.5 ps (result
# FIFO entries) to 508.6 ps (the result port's registers below their gate),
# around a mean of 435 ps, and the partitions' registers lie near 432 to
# 447 ps. A leaf whose registers arrive earlier than the mean less low gets
# a delay buffer for them. A clock gate, or without a gate the leaf buffer,
# whose registers arrive later than the mean plus high takes its clock from
# an earlier net of the ungated tree, by the excess, no further than its
# earliest register allows; twice, since the new wire adds delay.
# Tried at 40 and 50 ps (run tincal_rdu-trial-4): the earliest registers
# moved from 387.3 to 392.9 ps, but the latest from 506.3 to 519.0 ps, since
# the result port's gates, already fed at about the mean, reach their
# registers 84 ps after their clock pin, and the earlier nets lie far from
# them; FF hold after the repair read -15.3 ps. The option stays off.
proc trim_clock_tails { low high } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival core_clk slow]
  set floor [expr { $mean - $low }]
  set ceiling [expr { $mean + $high }]
  set arrivals [dict create]
  dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set arrivals [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  set spread_before [list [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
  # early leaves
  set early [dict create]
  dict for { name arrival } $arrivals {
    if { $arrival < $floor } {
      set iterm [lindex [sta::sta_to_db_pin [sta::find_pin $name]] 0]
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  set index 0
  dict for { net_name iterms } $early {
    set net [$block findNet $net_name]
    lassign [pins_centroid $iterms] x y
    foreach iterm $iterms {
      $iterm disconnect
    }
    set buffer [add_clock_buffer BUFx4_ASAP7_75t_L $net $iterms $x $y "early_delay_[incr index]"]
    place_in_core $buffer $x $y
  }
  # late heads: the excess of each, and the room below its earliest register
  set heads [dict create]
  dict for { name arrival } $arrivals {
    set iterm [lindex [sta::sta_to_db_pin [sta::find_pin $name]] 0]
    set head [clock_head $iterm]
    if { $head == "NULL" } {
      continue
    }
    set key [$head getName]
    if { ![dict exists $heads $key] } {
      dict set heads $key [list $arrival $arrival]
    } else {
      lassign [dict get $heads $key] least greatest
      dict set heads $key [list [expr { min($least, $arrival) }] [expr { max($greatest, $arrival) }]]
    }
  }
  set late {}
  dict for { key span } $heads {
    lassign $span least greatest
    set shift [expr { min($greatest - $ceiling, $least - $floor) }]
    if { $greatest > $ceiling && $shift > 5.0 } {
      lappend late [list [$block findInst $key] $shift]
    }
  }
  set candidates {}
  foreach entry [clock_tree_nets [$block findNet core_clk]] {
    set net [lindex $entry 0]
    set usable 1
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set usable 0
      }
    }
    if { $usable && ![string match clknet_partition* [$net getName]] } {
      lappend candidates [list $net [net_arrival $net]]
    }
  }
  set moved {}
  foreach entry $late {
    lassign $entry head shift
    set input [$head findITerm [expr { [string match ICG* [[$head getMaster] getName]] ? "CLK" : "A" }]]
    lappend moved [list $head $input [net_arrival [$input getNet]] $shift]
  }
  for { set round 0 } { $round < 2 } { incr round } {
    foreach entry $moved {
      lassign $entry head input start shift
      set wanted [expr { $start - $shift }]
      lassign [$head getLocation] hx hy
      set best "NULL"
      set best_cost 0
      foreach candidate $candidates {
        lassign $candidate net arrival
        if { $arrival > $start - 2.0 } {
          continue
        }
        lassign [net_source_xy $net] sx sy
        # 1 ps for each 10 um of wire to the head, on top of the error
        set cost [expr { abs($arrival - $wanted) + (abs($sx - $hx) + abs($sy - $hy)) / $dbu / 10.0 }]
        if { $best == "NULL" || $cost < $best_cost } {
          set best $net
          set best_cost $cost
        }
      }
      if { $best != "NULL" } {
        $input disconnect
        $input connect $best
      }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    # the next round aims at the remaining excess
    set next {}
    foreach entry $moved {
      lassign $entry head input start shift
      set greatest -1e9
      set least 1e9
      foreach iterm [clock_head_sinks $head] {
        set arrival [pin_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        set greatest [expr { max($greatest, $arrival) }]
        set least [expr { min($least, $arrival) }]
      }
      set error [expr { min($greatest - $ceiling, $least - $floor) }]
      lappend next [list $head $input $start [expr { $shift + $error }]]
    }
    set moved $next
  }
  set after {}
  dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend after [sta::time_sta_ui [dict get $corners slow]]
  }
  puts [format "Clock tails: mean %.1f ps, window %.1f to %.1f ps; %d early leaves delayed, %d late heads fed earlier; registers from %.1f-%.1f to %.1f-%.1f ps" \
    $mean $floor $ceiling [dict size $early] [llength $moved] {*}$spread_before \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
  foreach entry $moved {
    lassign $entry head input start shift
    puts [format "  %-60s from %.1f ps, fed from %s" [$head getName] $start [[$input getNet] getName]]
  }
}

# Return the register clock pins below a clock head
proc clock_head_sinks { head } {
  set output [expr { [string match ICG* [[$head getMaster] getName]] ? "GCLK" : "Y" }]
  set sinks {}
  foreach entry [clock_tree_nets [[$head findITerm $output] getNet] 1] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if { [$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]] } {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
