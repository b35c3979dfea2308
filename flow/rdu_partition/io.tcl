# Partition pins
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set core_x [expr { [$core xMin] / $dbu }]
set lanes [expr { [llength [find_macro_insts $partition_macro]] / 2 }]
set slice [expr { [$core dx] / $dbu / $lanes }]
set middle [expr { $core_x + $lanes * $slice / 2.0 }]
puts [format "Pins on the north edge, %d lane slices of %.2f um" $lanes $slice]

# clock in the middle of the edge, where the top's trunk arrives
constrain_pins clock [get_ports core_clk] top [expr { $middle - 0.5 }] [expr { $middle + 0.5 }]

# Lane l adds BF16 payload bits 16l to 16l+15, so those pins stand above its
# slice. An FP32 element reaches its lane from either half of the payload.
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set x_from [expr { $core_x + $lane * $slice }]
  set width [expr { 16 * $lane }]
  constrain_pins "disp_payload lane $lane" [bus_ports disp_payload $width [expr { $width + 15 }]] \
    top [expr { $x_from + 0.2 * $slice }] [expr { $x_from + 0.8 * $slice }]
}

# commands, configuration and test controls go to the control block in the middle
set control [get_ports {disp_valid disp_op* disp_row* disp_half cfg_sweep_shift* core_rst_n
  scan_en test_mode sweep_req part_done}]
constrain_pins control $control top [expr { $middle - 0.3 * $slice }] [expr { $middle + 0.3 * $slice }]

# The resolver's row outputs and their credits spread over the whole edge, in
# groups of eight in bit order from west to east. At the top, the lower
# partitions' rows cross the upper partitions on M7 alone, straight above
# their pins. Held to the two middle slices, they needed more M7 tracks than
# that band has, and the top's global route overflowed there (DR-10).
set row_ports [concat [get_ports row_valid] [get_ports row_flags*] [get_ports row_credit] \
  [bus_ports row_sum 0 [expr { [llength [get_ports row_sum*]] - 1 }]]]
set groups [expr { ([llength $row_ports] + 7) / 8 }]
set edge_from [expr { $core_x + 1.0 }]
set edge_span [expr { $lanes * $slice - 2.0 }]
set pitch [expr { $edge_span / $groups }]
set rows_line [format "  %-28s %4d pins in %d groups of %.2f um" rows [llength $row_ports] $groups $pitch]
for { set group 0 } { $group < $groups } { incr group } {
  set members [lrange $row_ports [expr { 8 * $group }] [expr { 8 * $group + 7 }]]
  set names {}
  foreach port $members {
    lappend names [get_full_name $port]
  }
  set from [expr { $edge_from + $group * $pitch }]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $from [expr { $from + $pitch }]]
}
puts $rows_line

# scan chain k runs through slice k
for { set chain 0 } { $chain < $partition_chains } { incr chain } {
  set x_from [expr { $core_x + $chain * $lanes * $slice / $partition_chains }]
  constrain_pins "scan chain $chain" [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] \
    top [expr { $x_from + 1.0 }] [expr { $x_from + 3.0 }]
}
