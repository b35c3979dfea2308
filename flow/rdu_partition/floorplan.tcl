# Partition outline
source [file join [file dirname [info script]] setup.tcl]

# sum the synthesized cells, the scan swap and the macros
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set um2 [expr { $dbu * $dbu }]
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $um2 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macros
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  incr cells
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    set scan_area [expr { $scan_area + ([$scan_master getWidth] - [$master getWidth]) * double([$master getHeight]) / $um2 }]
    incr flops
  }
}

# size a square outline for the target utilization
set utilization [expr { $::env(PARTITION_UTILIZATION) / 100.0 }]
set used_area [expr { $cell_area + $scan_area + $macro_area }]
set exact_side [expr { sqrt($used_area / $utilization) }]
set grid 0.54
set side [expr { $grid * ceil($exact_side / $grid) }]
set margin $::env(PARTITION_CORE_MARGIN)

puts "Outline derivation"
puts [format "  standard cells     %6d cells  %9.1f um2" $cells $cell_area]
puts [format "  scan swap          %6d flops  %9.1f um2" $flops $scan_area]
puts [format "  macros             %6d        %9.1f um2" $macros $macro_area]
puts [format "  total                           %9.1f um2" $used_area]
puts [format "  side = sqrt(%.1f / %.2f) = %.2f um, rounded up to %.2f um (two rows)" \
  $used_area $utilization $exact_side $side]
puts [format "  utilization of the outline %.1f %%, core inset by %.2f um" \
  [expr { 100.0 * $used_area / ($side * $side) }] $margin]

set ::env(DIE_AREA) [list 0 0 $side $side]
set ::env(CORE_AREA) [list $margin $margin [expr { $side - $margin }] [expr { $side - $margin }]]

# Fanout limit for the flow's repair
# A BUFx6f left with 85 shift enable loads over 10 x 36 um met the slew limit
# on the placement's wire estimates and missed it by 86% once routed and
# extracted (run rdu_partition-signoff-2). The limit here is the flow's own:
# the floorplan's constraints carry it into every later stage.
set_max_fanout 32 [current_design]
