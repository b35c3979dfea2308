# Wire scripts: a net's routed wires written as a Tcl script that encodes
# them again, so that a session can fix wires for the detailed router and
# give them back their own type afterwards.

# Return the wire type of the path that a decoder stands on, FIXED or ROUTED
proc path_wire_type { decoder } {
  set type [$decoder getWireType]
  if { $type ni { FIXED ROUTED } } {
    error "write_wires: path of wire type $type"
  }
  return $type
}

# Write the wires of nets as a script that encodes them again, every path
# with the wire type given (FIXED, which the detailed router keeps, or
# ROUTED), or with its own type (keep).
# The decoder gives no patch corners, so they are read from the raw entries
# of the wire, in order (raw opcode 14 is a patch).
proc write_wires { nets file_name type } {
  if { $type ni { FIXED ROUTED keep } } {
    error "write_wires: wire type $type is not FIXED, ROUTED or keep"
  }
  set channel [open $file_name w]
  puts $channel "# Wires of [llength $nets] nets, written by write_wires (flow/lib/wires.tcl) with type $type"
  puts $channel {set block [ord::get_db_block]}
  puts $channel {set tech [ord::get_db_tech]}
  puts $channel {set encoder [odb::dbWireEncoder]}
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      error "write_wires: net [$net getName] has no wire"
    }
    set patches {}
    for { set index 0 } { $index < [$wire length] } { incr index } {
      if { ([$wire getOpcode $index] & 0x1f) == 14 } {
        lappend patches [list [$wire getData $index] [$wire getData [expr { $index + 1 }]] \
          [$wire getData [expr { $index + 2 }]] [$wire getData [expr { $index + 3 }]]]
        incr index 3
      }
    }
    puts $channel ""
    puts $channel [list set net [$net getName]]
    puts $channel {set old_wire [[$block findNet $net] getWire]}
    puts $channel {if { $old_wire != "NULL" } { odb::dbWire_destroy $old_wire }}
    puts $channel {$encoder begin [odb::dbWire_create [$block findNet $net]]}
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION] } {
        set path_type [expr { $type eq "keep" ? [path_wire_type $decoder] : $type }]
      }
      if { $opcode == $odb::dbWireDecoder_PATH } {
        set path [list \$encoder newPath "\[\$tech findLayer [[$decoder getLayer] getName]\]" $path_type]
      } elseif { $opcode == $odb::dbWireDecoder_JUNCTION } {
        set path [list \$encoder newPath [$decoder getJunctionValue] $path_type]
      } elseif { $opcode == $odb::dbWireDecoder_RULE } {
        set rule [$decoder getRule]
        lappend path "\[\[\$block findNonDefaultRule [[$rule getNonDefaultRule] getName]\]\
          getLayerRule \[\$tech findLayer [[$rule getLayer] getName]\]\]"
        continue
      } else {
        if { [info exists path] } {
          puts $channel [join $path]
          unset path
        }
        if { $opcode == $odb::dbWireDecoder_POINT } {
          puts $channel "\$encoder addPoint [lrange [$decoder getPoint] 0 1]"
        } elseif { $opcode == $odb::dbWireDecoder_POINT_EXT } {
          puts $channel "\$encoder addPoint [$decoder getPoint_ext]"
        } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA } {
          puts $channel "\$encoder addTechVia \[\$tech findVia [[$decoder getTechVia] getName]\]"
        } elseif { $opcode == $odb::dbWireDecoder_VIA } {
          puts $channel "\$encoder addVia \[\$block findVia [[$decoder getVia] getName]\]"
        } elseif { $opcode == $odb::dbWireDecoder_RECT } {
          set patches [lassign $patches patch]
          puts $channel "\$encoder addRect $patch"
        } elseif { $opcode == $odb::dbWireDecoder_ITERM } {
          set iterm [$decoder getITerm]
          puts $channel "\$encoder addITerm\
            \[\[\$block findInst [list [[$iterm getInst] getName]]\] findITerm [[$iterm getMTerm] getName]\]"
        } elseif { $opcode == $odb::dbWireDecoder_BTERM } {
          puts $channel "\$encoder addBTerm \[\$block findBTerm [list [[$decoder getBTerm] getName]]\]"
        } else {
          error "unexpected wire entry $opcode in [$net getName]"
        }
      }
    }
    if { [info exists path] } {
      puts $channel [join $path]
      unset path
    }
    puts $channel {$encoder end}
  }
  close $channel
}
