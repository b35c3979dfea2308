tincal_rdu-signoff-8: the whole sign-off run on route-11 with the pending list up to date
=========================================================================================

``signoff run signoff/tincal_rdu.toml`` with its own ``--out``, on the
routed top of run tincal_rdu-route-11 (no ECO), the partition views of run
rdu_partition-route-5, and the pending list of commit 338f8d9. It repeats
run tincal_rdu-signoff-6 with the removal row gone, so that the verdict
reads what is open rather than a stale row::

  SIGNOFF OPEN tincal_rdu (not signed off): 26 passed; open: slack, clocks,
  electrical, record; not applicable: frozen, antenna, rebuilt, faults

About 16 minutes; drc (938 s) and mutants (760 s) are the longest checks.
The figures are those of run tincal_rdu-signoff-6:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - slack
     - open
     - setup -23.5 ps at func SS (row_selected[146] to read_index[10]),
       shift hold -2.0 ps at FF (scan_in[4] into partition 1)
   * - clocks
     - open
     - core_clk port skew 48.2 ps at SS against 47.15 ps (11 of 408 port
       registers, the latest u_result.res_data[83] at 457.2 ps against a
       mean of 409.0 ps); clock slew 128.71 ps at TT against 60 ps (776 of
       10,609 pins)
   * - electrical
     - open
     - 62 pins over the 0.32 ns slew limit at SS
   * - record
     - open
     - no row for the top in runs/signoff.csv
   * - drc, lvs, routing, ir, power, equiv, rtl, gatesim, mutants and the
       rest
     - pass
     - IR 1.534%, power 347.1 mW

The port skew miss is 1.05 ps, all of it at the result registers behind
the output clock gate (``u_result.u_output_gate``), whose own tree of three
levels puts them last among the port registers. That reading set the
clock part of the threshold-swap ECO (run tincal_rdu-eco-2).
