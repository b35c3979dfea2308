# Tincal-RDU top, timing repair after the clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]
source /opt/signoff/sdc.tcl

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals core_clk

# Hang the buffer macros on the register tree and the partitions on the
# root, then delay the top's region taps to the partitions' registers
set latency [partition_latency]
attach_ram_clocks
attach_partition_clocks $latency 1
balance_partition_clocks
estimate_parasitics -placement
set partition_mean [partition_register_mean $latency]
puts [format "Partition registers at %.1f ps on average" $partition_mean]
delay_region_taps [expr { $partition_mean - 20.0 }]

# Size the directly driven gates, then bring the early port registers to
# their mean. The target is 60 ps at SS on placement wires: a target of 70
# gave 63 to 80 ps on the routed wires of run tincal_rdu-route-8, where the
# limit is 60 ps at TT (about 70 at SS).
size_direct_gates 60.0
delay_early_port_registers 30.0
# Options (config.mk): input registers delayed to the top's mean arrival
# less a margin, buffers for the registers of ungated leaves over a slew
# target, and the earliest and latest registers brought towards the mean
if { [info exists ::env(TOP_INPUT_REGISTER_MARGIN)] && $::env(TOP_INPUT_REGISTER_MARGIN) ne "" } {
  delay_input_registers $::env(TOP_INPUT_REGISTER_MARGIN)
}
if { [info exists ::env(TOP_LEAF_SLEW_TARGET)] && $::env(TOP_LEAF_SLEW_TARGET) ne "" } {
  buffer_slow_clock_leaves $::env(TOP_LEAF_SLEW_TARGET)
}
if { [info exists ::env(TOP_CLOCK_TRIM)] && $::env(TOP_CLOCK_TRIM) ne "" } {
  trim_clock_tails {*}$::env(TOP_CLOCK_TRIM)
}
global_connect
detailed_placement

# Read the constraints again, so that the port budgets count from the
# finished tree
# The budgets' reference register is chosen when the constraints are read,
# on the wires estimated by then: estimated first, so that the choice sees
# the tree as it now stands, and again after, since the timer keeps the
# load models that the reference's arrival query made.
estimate_parasitics -placement
array unset ::clock_arrival::chosen
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_budget_reference core_clk
report_corner_slacks "after the clock tree"
report_clock_arrivals core_clk
report_partition_clocks $latency

# Repair setup, then hold at both corners
repair_timing_helper

# Legalize the repair buffers beside padded pin-dense cells
pad_dense_cells
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_slacks "after the repair"
report_clock_arrivals core_clk
report_partition_clocks $latency
