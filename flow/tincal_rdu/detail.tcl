# Tincal-RDU top, detailed routing settings

# Route globally again with the congestion allowed
# A global route step that ends with overflow stops before it writes its
# guides, so the router's guides are made here once more, with the step's
# five congestion iterations: with one, the overflow rose from 4,332 to
# 29,074 edges (run tincal_rdu-route-2).
source [file join [file dirname [info script]] setup.tcl]
if { ![grt::have_routes] } {
  open_m7_over_partitions
  pin_access
  global_route -allow_congestion -congestion_iterations 5 -verbose
}
close_m7_over_partitions
