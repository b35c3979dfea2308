# Flat timing across the partitions

# Read a corner's Liberty, the standard cells first so that ps and fF are the units
proc read_corner_libraries { corner } {
  set process [dict get { slow SS fast FF } $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt { LVT RVT SLVT } {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
        OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
        SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# Silence the kit's warnings about timing groups on output pins
suppress_msg 1212

# Write the netlist and estimated wires of a placed top
# This serves development runs before the top is routed. It runs in openroad,
# the timing step below in sta.
if { $::env(FLAT_STEP) eq "estimate" } {
  puts "Estimating the top's wires from $::env(FLAT_ESTIMATE_ODB)"
  read_corner_libraries slow
  read_db $::env(FLAT_ESTIMATE_ODB)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  file mkdir [file dirname $::env(FLAT_TOP_SPEF)]
  estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)

  # Leave out cells without signal pins (tap cells, fillers, decaps)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni { POWER GROUND } } {
          incr signals
        }
      }
      if { $signals == 0 } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(FLAT_TOP_NETLIST)
  puts "Wrote $::env(FLAT_TOP_NETLIST) and $::env(FLAT_TOP_SPEF)"
  exit
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set arrivals_file $::env(FLAT_ARRIVALS)
file delete $report_file $arrivals_file
puts "Flat timing of tincal_rdu, mode $mode, corner $corner"

# Read the libraries of the corner
read_corner_libraries $corner

# Link the top with the partition's own netlist, not its timing model
puts "Reading $::env(FLAT_TOP_NETLIST) and $::env(FLAT_PARTITION_NETLIST)"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design tincal_rdu
set partitions [get_cells -filter "ref_name == rdu_partition" *]
if { [llength $partitions] != 4 } {
  error "expected 4 rdu_partition instances at the top, found [llength $partitions]"
}
foreach partition $partitions {
  if { ![get_property $partition is_hierarchical] } {
    error "[get_full_name $partition] is not resolved from the partition netlist"
  }
}
set partition_names [lsort [lmap partition $partitions { get_full_name $partition }]]
set leaves 0
set unmodelled {}
foreach inst [sta::network_leaf_instances] {
  incr leaves
  if { [$inst liberty_cell] eq "NULL" } {
    lappend unmodelled [get_full_name $inst]
  }
}
if { [llength $unmodelled] } {
  error "[llength $unmodelled] leaf cells have no Liberty model, such as [lrange $unmodelled 0 4]"
}
puts "  $leaves leaf cells, partitions $partition_names"

# Read the top's parasitics and the partition's for every copy
puts "Reading $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
foreach name $partition_names {
  puts "Reading $::env(FLAT_PARTITION_SPEF) into $name"
  read_spef -path $name $::env(FLAT_PARTITION_SPEF)
}

# Count the drivers of loaded nets that have no parasitics
# Tie cells without loads, dummy clock loads and unused ports are listed too,
# so only drivers whose net reaches another pin or port count.
set annotation_file [file rootname $report_file].annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
file delete $annotation_file
set unannotated {}
set listed 0
set driver ""
set missing_loads {}
foreach line $lines {
  if { [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] } {
    set driver ""
    continue
  }
  # Under a partially annotated driver, each load pin that its parasitics
  # miss, indented one step further: the driver counts as loaded without
  # parasitics, once.
  if { [regexp {^  (\S+)$} $line -> load] } {
    if { $driver eq "" } {
      error "load pin without its driver in the parasitic annotation report: $line"
    }
    if { [lsearch -exact $unannotated $driver] < 0 } {
      lappend unannotated $driver
    }
    lappend missing_loads "$driver -> $load"
    continue
  }
  if { ![regexp {^ (\S+)$} $line -> name] } {
    error "unparsed line in the parasitic annotation report: $line"
  }
  set driver $name
  incr listed
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [[sta::top_instance] find_pin $name]
  }
  if { $pin eq "NULL" } {
    error "unannotated driver $name is neither a pin nor a port"
  }
  set net [$pin net]
  if { $net eq "NULL" } {
    continue
  }
  set others [expr { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1 }]
  if { $others > 0 } {
    lappend unannotated $name
  }
}
puts "  [llength $unannotated] loaded drivers without parasitics, $listed listed without loads or parasitics"
foreach entry [lrange $missing_loads 0 9] {
  puts "  load without parasitics: $entry"
}

# Read the top's constraints against the built tree
set sdc_file $::env(FLAT_SDC)
puts "Reading $sdc_file"
set ::clock_tree_built 1
read_sdc $sdc_file

# Leave the shift enable free in shift mode
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which would leave every gated register of both levels untimed. Free, the
# enable lets both the shift and the capture paths be timed at the shift
# mode's clock.
# The tester drives it in step with core_clk, with the budget of the shift
# mode's resets; without one, its 27,622 shift enable pins read as
# unconstrained endpoints (run tincal_rdu-route-1).
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
  set tester [at_mean_arrival core_clk]
  set_input_delay {*}$tester -max 2000 [get_ports scan_en]
  set_input_delay {*}$tester -min 0 [get_ports scan_en]
  puts "  scan_en left free in shift mode, driven 2000 ps after core_clk"
}
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    error "clock [get_name $clock] is not propagated"
  }
}

# Measure setup and hold
puts "Timing setup and hold"
set figures {}
foreach check { setup hold } side { max min } {
  set worst [sta::worst_slack_cmd $side]
  if { abs($worst) >= 1.0 } {
    error "no constrained $check path"
  }
  dict set figures $check [list [sta::time_sta_ui $worst] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
}

# List the worst endpoints of each check beside the report, each with its
# slack, so that a miss can be read path by path
set paths_file [file rootname $report_file].paths
sta::redirect_file_begin $paths_file
puts "Worst setup endpoints"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
puts "Worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
puts "Worst setup path"
report_checks -path_delay max -fields { fanout cap slew } -digits 1
sta::redirect_file_end

# Count the unconstrained endpoints
set endpoint_file [file rootname $report_file].unconstrained
check_setup -verbose -unconstrained_endpoints > $endpoint_file
set channel [open $endpoint_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set unconstrained {}
set stated 0
foreach line $lines {
  if { $line eq "" } {
    continue
  } elseif { [regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} $line -> - count] } {
    set stated $count
  } elseif { [regexp {^  (\S+)$} $line -> name] } {
    lappend unconstrained $name
  } else {
    error "unparsed line in the unconstrained endpoint report: $line"
  }
}
if { $stated != [llength $unconstrained] } {
  error "the unconstrained endpoint report states $stated endpoints and lists [llength $unconstrained]"
}

# Return the level of a pin: top or the partition instance that holds it
proc pin_level { name } {
  global partition_names
  foreach partition $partition_names {
    if { [string match $partition/* $name] } {
      return $partition
    }
  }
  return top
}

# Collect the core_clk sinks: register clock pins and every macro clock pin
puts "Collecting the core_clk arrivals"
set sinks [all_registers -clock_pins -clock core_clk]
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if { [sta::is_clock $pin] && [lsearch -exact $sinks $pin] < 0 } {
      lappend sinks $pin
    }
  }
}

# Find each sink's active edge and its early and late core_clk arrival
# A sink that the active edge does not reach is listed without arrivals.
set arrivals {}
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set edge ""
  set edges [$vertex out_edge_iterator]
  while { $edge eq "" && [$edges has_next] } {
    set timing_edge [$edges next]
    if { [$timing_edge role] in { "Reg Clk to Q" setup } } {
      set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if { $edge eq "" } {
    error "$name has no clock-to-output arc or setup check"
  }
  set times {}
  foreach side { min max } {
    set paths [$vertex path_iterator $edge $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ core_clk [v^] \(clock prop\)} [$path tag]] } {
        set time [sta::time_sta_ui [$path arrival]]
        if { ![dict exists $times $side] } {
          dict set times $side $time
        } else {
          dict set times $side [tcl::mathfunc::$side $time [dict get $times $side]]
        }
      }
    }
    $paths finish
  }
  set kind [expr { [string match fake* [get_property [$pin instance] ref_name]] ? "macro" : "register" }]
  if { [dict size $times] != 2 } {
    lappend unclocked $name
    lappend arrivals "[pin_level $name] $kind - - $name"
    continue
  }
  lappend arrivals [format "%s %s %.1f %.1f %s" [pin_level $name] $kind [dict get $times min] [dict get $times max] $name]
}
set channel [open $arrivals_file w]
puts $channel "# core_clk arrival at its sinks in ps, mode $mode, corner $corner: level kind early late pin"
puts $channel [join $arrivals \n]
puts $channel "# end of [llength $arrivals] sinks"
close $channel

# Write the figures and the verdict
set failed [expr { [llength $unannotated] > 0 || [llength $unconstrained] > 0 || [llength $unclocked] > 0 }]
set lines [list "Flat timing of tincal_rdu, mode $mode, corner $corner" \
  "  top netlist           $::env(FLAT_TOP_NETLIST)" \
  "  top parasitics        $::env(FLAT_TOP_SPEF)" \
  "  partition netlist     $::env(FLAT_PARTITION_NETLIST)" \
  "  partition parasitics  $::env(FLAT_PARTITION_SPEF), in [join $partition_names {, }]" \
  "  constraints           $sdc_file" \
  "  $leaves leaf cells, [llength $arrivals] core_clk sinks"]
foreach check { setup hold } {
  lassign [dict get $figures $check] worst total count
  lappend lines [format "  %-5s WNS %9.1f ps, TNS %12.1f ps, %6d failing endpoints" $check $worst $total $count]
  if { $worst < 0 } {
    set failed 1
  }
}
lappend lines "  unconstrained endpoints: [llength $unconstrained][expr { [llength $unconstrained] ? ", such as [lrange $unconstrained 0 4]" : {} }]"
lappend lines "  core_clk sinks that the active edge does not reach: [llength $unclocked][expr { [llength $unclocked] ? ", such as [lrange $unclocked 0 4]" : {} }]"
lappend lines "  loaded drivers without parasitics: [llength $unannotated][expr { [llength $unannotated] ? ", such as [lrange $unannotated 0 4]" : {} }]"
lappend lines "flat_timing $mode $corner: [expr { $failed ? {failed} : {passed} }]"
puts [join $lines \n]
set channel [open $report_file.part w]
puts $channel [join $lines \n]
close $channel
file rename -force $report_file.part $report_file
