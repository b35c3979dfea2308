# Area and utilization report

# Print the outline, the areas of cells and macros and the utilization
proc report_fill { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set um2 [expr { double($dbu) * $dbu }]

  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * double([$master getHeight]) / $um2 }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      incr macros
    } else {
      set cell_area [expr { $cell_area + $area }]
      incr cells
      if { [regexp {^(DFF|SDF)} [$master getName]] } {
        incr flops
      }
    }
  }
  set die_area [expr { [$die dx] * double([$die dy]) / $um2 }]
  set core_area [expr { [$core dx] * double([$core dy]) / $um2 }]
  set used [expr { $cell_area + $macro_area }]

  puts [format "Outline          %8.2f x %8.2f um" [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }]]
  puts [format "Core             %8.2f x %8.2f um" [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
  puts [format "Cells            %8d, %d sequential, %.1f um2" $cells $flops $cell_area]
  puts [format "Macros           %8d, %.1f um2" $macros $macro_area]
  puts [format "Utilization      %8.1f %% of the outline, %.1f %% of the core" \
    [expr { 100.0 * $used / $die_area }] [expr { 100.0 * $used / $core_area }]]
  return [dict create cells $cells flops $flops cell_area $cell_area macro_area $macro_area \
    die_area $die_area core_area $core_area]
}

# Print setup and hold slack and negative sums at each corner, in ps
proc report_corner_slacks { label } {
  puts "Slack $label"
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set figures {}
    foreach side { max min } {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "  %-6s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" $name {*}$figures]
  }
}

# Print the clock's arrival at register and macro clock pins at each corner,
# as the mean of early and late, in ps
proc report_clock_arrivals { clock } {
  if { ![namespace exists ::clock_arrival] } {
    source /opt/signoff/sdc.tcl
  }
  set found [::clock_arrival::latencies {}]
  if { ![dict exists $found $clock] } {
    puts "No arrivals of $clock"
    return
  }
  set times {}
  dict for { pin corners } [dict get $found $clock] {
    set kind [expr { [[[$pin instance] cell] name] in {fakeregfile_128x64 fakeram_256x128 rdu_partition} ? "macros" : "registers" }]
    dict for { corner time } $corners {
      dict lappend times $corner [list [sta::time_sta_ui $time] $kind [sta::get_full_name $pin]]
    }
  }
  puts "Arrival of $clock at the register and macro clock pins"
  dict for { corner entries } $times {
    set entries [lsort -real -index 0 $entries]
    set low [lindex $entries 0]
    set high [lindex $entries end]
    set sum 0.0
    set kinds {}
    foreach entry $entries {
      set sum [expr { $sum + [lindex $entry 0] }]
      dict lappend kinds [lindex $entry 1] [lindex $entry 0]
    }
    puts [format "  %-6s %5d pins, least %6.1f, mean %6.1f, greatest %6.1f, spread %6.1f" $corner \
      [llength $entries] [lindex $low 0] [expr { $sum / [llength $entries] }] [lindex $high 0] \
      [expr { [lindex $high 0] - [lindex $low 0] }]]
    puts "         least at [lindex $low 2], greatest at [lindex $high 2]"
    dict for { kind values } $kinds {
      set values [lsort -real $values]
      puts [format "         %-9s %5d pins from %6.1f to %6.1f" $kind [llength $values] [lindex $values 0] [lindex $values end]]
    }
  }
}

# The register that the port budgets of a clock count from (the
# constraints' at_mean_arrival), with its arrival against the mean at each
# corner, on the wires that the timer holds now
proc report_budget_reference { clock } {
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if { [llength $chosen] == 0 } {
    error "no budget reference register chosen for $clock"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  foreach key $chosen {
    set pin $::clock_arrival::chosen($key)
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set line "Budget reference of $clock: [sta::get_full_name $pin]"
    dict for { corner time } [dict get $rising $name] {
      append line [format ", %s %.1f ps (mean %.1f)" $corner [sta::time_sta_ui $time] \
        [sta::time_sta_ui [dict get $means $corner]]]
    }
    puts $line
  }
}
