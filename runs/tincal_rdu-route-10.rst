tincal_rdu-route-10: slew margin 20 at placement, global route stopped again
==============================================================================

The top's flow from run tincal_rdu-route-9's global placement (eight
threads) at commit 1d9bbd1: slew margin 20 at placement
and 40 for the repair on the global route's wires, with route-9's other
changes (gated trees over 35 um of spread, the test_mode repair, the
reset-release constraints). The global placement database is the same
file as route-8's (MD5 ``221f6841...``).

* Placement repair: 324 buffers in 193 nets, 20 resized (route-8's figures
  exactly); the test_mode repair at detailed placement added 5 buffers in
  26 nets.
* Tree: 373 gated nets with a tree, as in route-9. The tree's hold repair
  reported 5,561 buffers (route-8's log: 270). After it, at SS with
  estimated wires: setup -7.3 ps, hold +18.8 ps; at FF hold +9.6 ps.
* Global route: 30 congestion iterations and a second round with the
  non-default rule of 15 clock nets turned off did not meet capacity; the
  run was stopped. A trial on the same tree database (five iterations,
  congestion allowed)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1173610        411317           35.05%             0 /  1 / 594
    M6             1015656        147448           14.52%             2 /  1 / 58
    M7             1003671        110640           11.02%             0 /  6 / 723
    Total          5908274       1209481           20.47%             2 /  8 / 1375

  Its 792 markers lie in four gcell columns over partition 1 (x = 199,
  217, 221 and 226 um) from its lower edge to the strip, each with a
  capacity of one or two tracks and one net too many: partition 3's rows
  from their repair buffers in the channel below (place8148 at (217.0,
  119.1) um drives row_t0[155] at (217.3, 241.4) um). The same nets, from
  the same places, routed without overflow in route-8.

Outcome
-------

With route-8's placement repair the band overflowed as in route-9, so the
slew margin at placement was not its cause. What the two runs share
against route-8 is the tree below the gates and the hold repair it drew
(about 5,300 buffers more). Run tincal_rdu-route-11 builds the tree from
this run's placement with every gate driving its registers directly
(``TOP_GATE_TREE_SPAN = 1000``), as in route-8, and keeps the sizing to
60 ps: its global route met capacity after a few congestion iterations
(140 s), which puts the overflow on the gated trees. The clock slew at the
header array's gated registers stays open.
