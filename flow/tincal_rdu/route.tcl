# Tincal-RDU top, global routing settings

source [file join [file dirname [info script]] place.tcl]

# Buffer the scan enable
# The functional constraints hold scan_en at 0, so the placement's repair
# took it for a constant and left one net of 9,931 pins. Free, it gets a
# tree like any other net.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect

# Keep the clock trunks on M6 and M7, and let the router see M7 over the
# partitions
open_m7_over_partitions

