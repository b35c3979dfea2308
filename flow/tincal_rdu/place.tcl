# Tincal-RDU top, fence release and padding before legalization

source [file join [file dirname [info script]] setup.tcl]

# Release the rounding fence before legalization
# The fence has served the global placer. The legalizer's group placement
# leaves pin-dense members one site apart (DPL-0011), so the members are
# legalized as ordinary cells from where the global placer left them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  puts "Releasing fence [$group getName] with [llength [$group getInsts]] cells"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Pad every cell with five or more signal pins by one site on each side
pad_dense_cells

# Test-mode net
# The flow's functional constraints hold test_mode at 0, and neither port
# buffering nor repair_design reaches a net under case analysis. The net then
# ran unbuffered from its pin on the north edge to the four partitions and
# the core reset root (0.639 ns at the root's gates at SS, run
# tincal_rdu-signoff-5). It is repaired here with the case analysis lifted,
# which also reaches the nets that test_mode drives in the shift mode; the
# other nets were repaired at the step before and stay as they are.
# route.tcl sources this file for the fence release and padding alone.
if { ![info exists ::top_place_for_route] } {
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports test_mode]
  set test_net [[ord::get_db_block] findNet test_mode]
  puts "test_mode net after repair: [llength [$test_net getITerms]] cell pins"
}
