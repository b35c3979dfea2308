# Tincal-RDU top, status acknowledge ECO on the frozen routed database
#
# eco/status_ack.patch gives the status acknowledge the reset value 1 in
# place of 0. Outside reset the register follows the synchronized status
# request, so its next state changes from (fab_rst_n and request) to
# (not fab_rst_n or request). Synthesis drew the old one as an AND2 of
# fab_rst_n and the inverted QN of the request synchronizer. The session
# swaps that AND2 for the NAND2 of the same width and flavour, fed by the
# QN itself, so no cell moves and no cell is added or removed. The nets of
# the gate and the net that lost a load are routed again, with every other
# wire kept, and the result is 6_1_fill.odb for the flow's final report
# and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set out_file [file join $::env(RESULTS_DIR) 6_1_fill.odb]

# Return the one instance whose name matches a pattern
proc find_one_inst { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "ECO status: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# Return the instance that drives a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The global router as the route step set it up, started on the stored
# guides
source [file join [file dirname [info script]] route.tcl]
global_route -start_incremental

# Return a net's source, past any buffers and hold buffers, as {net driver}
proc net_source { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      return [list $net $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Find the register, its synchronizer and the gate that drives its D pin
set register [find_one_inst {u_config_cdc.status_ack$_SDFFE_PN0P_}]
set sync [find_one_inst {u_config_cdc.u_status_req_sync.q$_DFF_P_}]
set request_inverted [[$sync findITerm QN] getNet]
lassign [net_source [[$register findITerm D] getNet]] data_net gate
if { $gate eq "NULL" } {
  error "ECO status: nothing drives [$data_net getName]"
}
set gate_master [[$gate getMaster] getName]
if { ![regexp {^AND2x\d+_ASAP7_75t_(\w+)$} $gate_master -> flavour] } {
  error "ECO status: [$gate getName] is $gate_master, not an AND2"
}
puts "ECO status: [$register getName] D from [$gate getName] ($gate_master)"

# Sort the gate's inputs: the reset from the port, and the request
set reset_pin ""
set request_pin ""
foreach iterm [$gate getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set net [$iterm getNet]
  lassign [net_source $net] source driver
  if { $driver eq "NULL" && [llength [$source getBTerms]] == 1 \
       && [[lindex [$source getBTerms] 0] getName] eq "fab_rst_n" } {
    set reset_pin $iterm
  } elseif { $driver ne "NULL" && [string match INV* [[$driver getMaster] getName]] } {
    lassign [net_source [[$driver findITerm A] getNet]] inverted_source
    if { $inverted_source eq $request_inverted } {
      set request_pin $iterm
      set request_inverted [[$driver findITerm A] getNet]
    }
  }
}
if { $reset_pin eq "" || $request_pin eq "" } {
  error "ECO status: the inputs of [$gate getName] are not fab_rst_n and the synchronized request"
}
set old_request [$request_pin getNet]
puts "ECO status: reset on [[$reset_pin getMTerm] getName] ([[$reset_pin getNet] getName]), request on [[$request_pin getMTerm] getName] ([$old_request getName])"

# Swap the AND2 for the NAND2 of its width and flavour, fed by the inverted request
set width [[$gate getMaster] getWidth]
set nand ""
foreach drive { 1 2 3 } {
  set master [$db findMaster NAND2x${drive}_ASAP7_75t_$flavour]
  if { $master ne "NULL" && [$master getWidth] == $width } {
    set nand $master
    break
  }
}
if { $nand eq "" } {
  error "ECO status: no NAND2 of the width of $gate_master"
}
set request_name [[$request_pin getMTerm] getName]
$gate swapMaster $nand
[$gate findITerm $request_name] connect $request_inverted
puts "ECO status: [$gate getName] is now [$nand getName], $request_name on [$request_inverted getName]"
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_status_congestion.rpt
close_m7_over_partitions

# Route again the nets of the gate and the net that lost a load
set nets {}
foreach iterm [$gate getITerms] {
  set net [$iterm getNet]
  if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
    lappend nets $net
  }
}
lappend nets $old_request
foreach net [lsort -unique $nets] {
  if { [llength [$net getGuides]] == 0 } {
    error "ECO status: [$net getName] has no global-route guide"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts "ECO status: [$net getName] routed again"
}

# Keep every clock wire as it is
# The detailed router rips up and routes again the nets around a violation,
# clock nets among them, which can move a trunk below its layers. Every
# clock net is encoded again with FIXED wires, which the router keeps, for
# the route, and given back its own wire types after it. The session fails
# if a clock wire has changed.
source [file join [file dirname [info script]] .. lib wires.tcl]
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" } {
    if { $net in $nets } {
      error "ECO status: [$net getName] is a clock net"
    }
    lappend clock_nets $net
  }
}
if { [llength $clock_nets] == 0 } {
  error "ECO status: no routed clock net"
}
set wire_dir [file join $::env(OBJECTS_DIR) eco_status]
file mkdir $wire_dir
write_wires $clock_nets [file join $wire_dir clock_wires.tcl] keep
write_wires $clock_nets [file join $wire_dir clock_fixed.tcl] FIXED
source [file join $wire_dir clock_fixed.tcl]
puts "ECO status: wires of [llength $clock_nets] clock nets fixed for the detailed route"

set report [file join $::env(REPORTS_DIR) 6_0_eco_status_drc.rpt]
detailed_route -output_drc $report -verbose 1
set violations 0
if { [file exists $report] } {
  set channel [open $report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "ECO status: $violations violations left by the detailed router"
if { ![design_is_routed] } {
  error "ECO status: the design has unrouted nets"
}

# The clock wires after the route, against those before it
write_wires $clock_nets [file join $wire_dir clock_routed.tcl] FIXED
set texts {}
foreach name { clock_fixed.tcl clock_routed.tcl } {
  set channel [open [file join $wire_dir $name]]
  lappend texts [read $channel]
  close $channel
}
if { [lindex $texts 0] ne [lindex $texts 1] } {
  error "ECO status: the detailed router changed clock wires ([file join $wire_dir clock_fixed.tcl] against clock_routed.tcl)"
}
source [file join $wire_dir clock_wires.tcl]
puts "ECO status: the wires of [llength $clock_nets] clock nets are unchanged and have their own wire types again"

global_connect
check_placement -verbose
orfs_write_db $out_file
puts "ECO status: written to $out_file"
