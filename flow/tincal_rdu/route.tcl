# Tincal-RDU top, global routing settings

set ::top_place_for_route 1
source [file join [file dirname [info script]] place.tcl]

# Keep the clock trunks on M6 and M7, and let the router see M7 over the
# partitions
open_m7_over_partitions

# Give M6 more of its tracks
# Over the buffer macros M6 is the only horizontal layer, and the ingress
# data and the macros' read data cross three of them there. In the first
# trial of run tincal_rdu-route-3, 1,474 M6 edges overflowed, and 151 with
# the platform's quarter kept for pin access cut to a tenth. The top has no
# cell pins on M6, so that quarter is left out.
set_global_routing_layer_adjustment M6 0.0

# A wider slew margin for the repair on the global route's wires
# Long nets in the crowded channels extract with about a third more
# capacitance than the global route's estimate (row net7958 of run
# tincal_rdu-route-8: 33.7 fF extracted, 22 fF of it coupling to its
# neighbours, against about 26 fF estimated), and their extracted slew at SS
# was up to 1.52 times the repair's target at a margin of 20 (0.390 ns
# against 0.256 ns, run tincal_rdu-signoff-4). The margin stays at 20 for
# placement: at 40 there, the repair put the lower partitions' row buffers
# under their capture registers, and the rows then crossed the upper
# partition in one band 20 um wide, where the global route overflowed by
# 1,417 edges (run tincal_rdu-route-9).
set ::env(SLEW_MARGIN) 40

# Choose the port budgets' reference register again on the global route's
# wires before the repair
# The constraints that the step loads (4_cts.sdc) name the reference
# register that the tree step chose on placement wires. On the routed wires
# of run tincal_rdu-route-13 that register, behind a result FIFO's clock
# gate, came 12 ps before the mean arrival at SS and 43 ps before it at FF,
# where the sign-off, which chooses again on its own wires, had a register
# within 3 ps of the mean at both corners. The step's hold repair then saw
# the ingress capture registers 40 ps short at FF and put delay cells of up
# to 206 ps at SS on their input paths, which left flat timing's setup at
# -14.1 ps. The flow's own procedure is wrapped, since the step has no hook
# between its estimate and its repair.
source [file join [file dirname [info script]] .. lib report.tcl]
if { [info commands orfs_repair_timing_helper] eq "" } {
  rename repair_timing_helper orfs_repair_timing_helper
}
proc repair_timing_helper { args } {
  set ::clock_tree_built 1
  array unset ::clock_arrival::chosen
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_budget_reference core_clk
  orfs_repair_timing_helper {*}$args
}
