tincal_rdu-signoff-1: the top's first sign-off run
==================================================

The sign-off command ran on the routed top of run tincal_rdu-route-2 with
``make top-signoff`` (commit c0527ac, ``patience = 3``), on the views of run
rdu_partition-route-3 and with the partition's passing verdict of run
rdu_partition-signoff-3 in ``build/signoff/rdu_partition``. It took 35
minutes and ended::

  SIGNOFF FAIL tincal_rdu (not signed off): 19 passed; failed: equiv, rtl, structure, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, placement, size, design, grid, crossings, parasitics,
corners, bench (16 of 16), macros, coverage (99.8% of lines, 99.6% of
branches), gatesim (24 of 24), exceptions, constrained, sdc, power (346.1
mW, 331.7 mW of it in macros), mutants (100% caught), levels and goals.

Failures, each now a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -219.0 ps at func SS (``u_partition_3/row_sum[82]`` to
       ``u_result.g_partition[3].u_round/window_t0[39]``, 913 of 20,102
       endpoints); output setup -60.9 ps (``scan_out[13]``); hold -23.2 ps
       (SS), -17.9 ps (TT), -21.4 ps (FF) in func, -64.9 ps in shift
       (``scan_in[14]`` to a capture register's SI)
   * - electrical
     - slew: 980 pins over 0.32 ns at SS (worst 0.815 ns), 732 at TT, 629
       at FF; load: 19 to 22 pins over 23.04 fF (worst 31.8 fF), in both
       modes
   * - clocks
     - clock slew 131.0 ps at TT against 60 (979 of 9,313 pins, the flops
       that the header array's gates drive directly); port skew 57.9 ps
       against 47.2 (3 of 408 port registers)
   * - ir
     - static drop 8.58% on VDD (at a buffer macro) and 4.70% on VSS (at
       partition 0), against 2%, fed at the 14 M9 pin shapes per rail
   * - drc
     - 232 violations in 11 rules that stock blocks do not break (M4
       spacing and bends, via spacing on V4 to V6, V7 enclosure), on 185 of
       924 windows
   * - routing
     - 4,300 router violations (end-of-line keep-out on M2 to M5, cut
       spacing on V3 to V6, cut shorts), from the bounded detailed route
   * - lvs
     - 167 shorts, from the same unfinished routing
   * - equiv, rtl
     - the 16 partition ``scan_in`` pins differ from the synthesized
       netlist and the RTL (the chains are joined after synthesis); in
       rtl, 25 registers of the buffer queue's read index are undecided
   * - structure
     - 4 constant outputs (``ahb_hreadyout``, ``ahb_hresp``,
       ``res_index[0]``, ``res_index[1]``) and 40 unread inputs (the AHB
       address's low bits, ``ahb_hburst`` and others) are not listed under
       ``[[allow]]``
   * - record
     - ``runs/signoff.csv`` has no row for the top; it is recorded once the
       top passes

The register arrival that sign-off measures at SS is 398.9 ps on average,
with a skew of 177.0 ps at the top's registers and a port skew of 113.6 ps.
