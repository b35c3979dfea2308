# Tincal-RDU top, timing ECO with a new route on the routed database (make top-eco-reroute, a trial)
#
# Reads the routed top (5_route.odb), times it on its own extracted wires at
# both corners with the flow's constraints, repairs slew and load, then
# setup by resizing and threshold swaps on the failing paths (no new
# buffers on them) and hold with buffers. Only new and resized cells move.
# Every signal net but the clock trunks is then routed again as in the flow:
# a global route seeing M7 over the partitions (route.tcl), then the
# detailed router under the reserved-track blockages. The result is written
# as 6_1_fill.odb, for the flow's final report and GDS.
#
# On route-8's database (run tincal_rdu-eco-1, variant D) the route after
# the repair converged to one violation and moved slack by 30 to 55 ps,
# since the clock nets below the trunks are routed again too: setup -47.0
# ps and hold -20.2 ps against -14.2 and -1.3 before. The stage is
# therefore not part of make signoff.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]

# Time the routed top on its extracted wires, at both corners
proc eco_extract { label } {
  set spef [file join $::env(OBJECTS_DIR) eco_$label.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
eco_extract before
report_corner_slacks "before the ECO, extracted"
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_check_types -max_slew -max_capacitance -violators

# Record every cell's master and place, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
# The global router follows every change from here; without it started,
# the first threshold swap stopped the resizer with a segmentation fault in
# the router's change callback.
open_m7_over_partitions
global_route -start_incremental

# Slew and load are repaired by the flow on the global route's wires, with
# a margin for what extraction adds (route.tcl). Here the resizer has no
# estimate of its own for the extracted nets (EST-0027) and falls back to
# wire-load models: on the routed top of run tincal_rdu-route-8 it then put
# 982 buffers on 837 nets, where sign-off reads 126 pins over their limit
# (run tincal_rdu-signoff-4), and took setup from -14.2 to -30.9 ps. It runs only with ECO_REPAIR_DESIGN = 1.
if { [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) } {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
}

# Setup by resizing and threshold swaps alone, so that most wires stay
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -verbose

# Hold with buffers, at the flow's margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the new and resized cells alone: the others are locked meanwhile
set changed {}
set kept {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master location
  if { $master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    lappend kept $inst
  }
}
foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
pad_dense_cells
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental
close_m7_over_partitions

# Route every signal net again, as the flow does, from a new global route
# An incremental route of the changed nets alone, with the wires of the
# cells within 2 um of them destroyed, left 513,731 violations a third into
# the detailed router's first pass on the routed top of run
# tincal_rdu-route-8 (against 3,979 there in the flow's own route). Its
# cause was not found; the guides stored with the routed database cover
# every net. The clock trunks keep their FIXED wires from
# the trunk pass, and the other clock nets are routed again with the rest.
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" || [$net getWireType] eq "FIXED" } {
    continue
  }
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "ECO: [llength $changed] cells changed, wires of $destroyed nets destroyed"
source [file join [file dirname [info script]] route.tcl]
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
close_m7_over_partitions
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
if { ![design_is_routed] } {
  error "ECO: nets left unrouted"
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The result on its own extracted wires
eco_extract after
report_corner_slacks "after the ECO, extracted"
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO written to 6_1_fill.odb"
