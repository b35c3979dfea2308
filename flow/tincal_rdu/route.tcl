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
