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

# Build trees on the roots, on gated nets with more than 16 sinks, and on
# gated nets whose sinks spread over more than TOP_GATE_TREE_SPAN um
# The header array's 512 entry gates and 32 group gates drive 8 and 16 flops
# each. A tree buffer under every one of them overfilled the west column,
# so the gates drove their flops directly, which left the clock slew at
# the flops over its limit where they lie far apart: in run
# tincal_rdu-route-8 the group gates' flops spread over 70 to 140 um (up to
# 150 ps at SS, 127.5 ps at TT against 60), and entry gates whose flops
# spread over more than 40 um read 63 to 112 ps at SS whatever their size.
# Entry gates over a narrower spread still drive their flops directly.
# Gates whose registers spread over more than TOP_GATE_CLONE_SPAN um are
# cloned, one copy for each group of nearby registers (0: none).
set clone_limit [expr { [info exists ::env(TOP_GATE_CLONE_SPAN)] ? $::env(TOP_GATE_CLONE_SPAN) : 0 }]
if { $clone_limit > 0 } {
  clone_spread_gates $clone_limit
}
set span_limit [expr { [info exists ::env(TOP_GATE_TREE_SPAN)] ? $::env(TOP_GATE_TREE_SPAN) : 35.0 }]
proc gated_net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0 }]
}
puts "Clock taps by region"
set tree_nets [concat [split_clock_regions core_clk] [list fab_clk]]
set direct 0
set spread 0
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
  } elseif { [gated_net_span $net] > $span_limit } {
    lappend tree_nets [$net getName]
    incr spread
  } else {
    incr direct
  }
}
puts [format "Gated nets over %.0f um of spread with a tree: %d" $span_limit $spread]
puts "Clock trees on [llength $tree_nets] nets, $direct gated nets driven by their gates alone"
# The tree builder splits the net names at spaces and looks each up as it
# stands, escapes included, so they go as one string.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
