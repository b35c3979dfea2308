# Tincal-RDU top, timing report of a stage

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]

close_m7_over_partitions

report_corner_slacks "at the end of the step"
report_clock_arrivals core_clk
report_partition_clocks [partition_latency]
