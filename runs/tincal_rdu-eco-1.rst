tincal_rdu-eco-1: trials of the top's timing ECO stage on route-8
===================================================================

``make top-eco`` (``flow/tincal_rdu/eco.tcl``, since commit 42e1973 ``make
top-eco-reroute`` and ``flow/tincal_rdu/eco_reroute.tcl``) on a copy of run
tincal_rdu-route-8's routed database (``5_route.odb``), six threads, with
the flow constraints of commit 31cb73f and later (the reset release timed
for hold). Every variant reads the routed top, extracts it with the
platform's rules and times it at both corners; its figures before any
change match sign-off run tincal_rdu-signoff-4 at SS::

  Slack before the ECO, extracted
    slow   setup WNS    -14.2 TNS      -53.5   hold WNS     14.1 TNS        0.0
    fast   setup WNS    105.1 TNS        0.0   hold WNS     -6.8 TNS      -14.9

(the fast corner's -6.8 ps is the core reset synchronizer's removal check,
which the flow constraints now time). None of the variants gave a routed
database better than route-8's; the stage is not part of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Variant
     - What happened
   * - A: repair_design, setup by resizing, hold, then the changed cells'
       nets and those within 2 um routed again incrementally
     - the resizer had no estimate for the extracted nets (EST-0027) and
       fell back to wire-load models: 982 buffers on 837 nets, setup to
       -30.9 ps before its own repair; 34,680 nets lost their wires. Stopped
       in the detailed route (154,447 violations a third into the first
       pass, 21 GB).
   * - B: as A without repair_design
     - 31 cells resized and 96 hold buffers (196 cells changed, 13,519 nets
       to route again); 513,731 violations a third into the first pass
       against 3,979 in the flow's own route at that point. Stopped. The
       cause was not found: the database's stored guides cover every net.
   * - C: as B with the incremental global route left out
     - the first threshold swap stopped the resizer with a segmentation
       fault in the global router's change callback
       (``grt::GlobalRouter::addDirtyNet``)
   * - D: as B, then every signal net but the FIXED clock trunks routed
       again from a new global route (the script as committed)
     - 74 cells resized (67 threshold swaps), 96 hold buffers; global route
       0 overflow; detailed route 18,932, 2,852, 1,785, 89, 6 violations
       and then 1 or 2 for the remaining passes, ending with **1**
       (1 h 23 min, 25.7 GB peak). Extracted after the route: setup
       **-47.0 ps** (TNS -2,078.9) at SS, hold **-20.2 ps** at SS and
       **-17.7 ps** at FF; the removal check passes (+28.9 ps). The
       flow's final report on it read setup -47.0 ps and hold -27.7 ps.

Reading of D
------------

The repair itself met its targets on route-8's wires (setup +10.4 ps after
resizing 11 failing endpoints, hold +10.0 ps over 168 repaired endpoints).
The new route moved slack by 30 to 55 ps, far more than the repair gained: the clock nets below the
trunks were routed again with the signals, which moves every register's
arrival, and the worst new hold misses lie at the buffer macros' write
data and the ingress capture registers, whose clocks hang on those nets.
The next attempt keeps the wires of every clock net and routes only the
signal nets whose cells changed, with their guides from the incremental
global route; it has not been run.
