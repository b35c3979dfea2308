# Tincal-RDU top, clock tree settings

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]

# Pad pin-dense cells before the tree's legalization
pad_dense_cells

# Estimate clock wires on M6, where the trunks run
set_wire_rc -clock -layer M6

# Build the register tree alone
# The tree builder would put the buffer macros and partitions on a macro tree
# of their own, clocked apart from the registers. timing.tcl hangs them back.
detach_top_clocks

# Build trees on the roots and on gated nets with more than 16 sinks only
# The header array's 512 entry gates and 32 group gates drive 8 and 16 flops
# each. A tree buffer under each of them overfilled the west column, and
# made every gate's clock arrive a buffer earlier than its registers', which
# its enable path paid for. Those gates drive their flops directly.
puts "Clock taps by region"
set tree_nets [concat [split_clock_regions core_clk] [list fab_clk]]
set direct 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] - 1 > 16 } {
    lappend tree_nets [$net getName]
  } else {
    incr direct
  }
}
puts "Clock trees on [llength $tree_nets] nets, $direct gated nets driven by their gates alone"
# The tree builder splits the net names at spaces and looks each up as it
# stands, escapes included, so they go as one string.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
