rdu_partition-signoff-3: the partition passes sign-off
======================================================

The sign-off command ran on the layout of run rdu_partition-route-3. A first
whole run (``make partition-signoff``) passed every check and failed only
on the two pending rows of run rdu_partition-signoff-2, whose failures were
gone (``nothing fails under the pending row ... remove the row``). With
those rows and the record row removed from ``signoff/pending``, the run
``signoff run signoff/rdu_partition.toml --record`` took 12.8 minutes and
ended::

  SIGNOFF PASS rdu_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and wrote the partition's 15 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's own extraction)
     - rdu_partition-signoff-2
     - rdu_partition-signoff-3
   * - Setup slack, func, SS / TT / FF
     - -11.0 ps / - / -
     - +8.1 / +172.2 / +237.9 ps
   * - Hold slack, func, SS / TT / FF
     - +5.8 ps (worst)
     - +6.9 / +9.2 / +5.6 ps
   * - Shift mode, setup / hold (worst corner)
     - -
     - +5,356.6 ps / +5.6 ps
   * - Electrical (slew, load, fanout)
     - 81 pins over the slew limit
     - 13 of 13 items pass
   * - ``core_clk`` latency, register skew, port skew
     - 235.6, 41.7, 21.1 ps
     - 239.3, 43.2, 22.2 ps (clock slew 33.0 ps)
   * - Power, of it the bank macros
     - 74.9 mW, 61.6 mW
     - 74.9 mW, 61.6 mW
   * - Static drop (21 M6 pin shapes per rail)
     - 0.868%
     - 0.931% (6.5 mV), against 1%
   * - DRC, LVS, routing, gatesim, equivalence
     - pass
     - pass (0 DRC violations)
   * - Line / branch coverage, mutants (all / control)
     - pass
     - 99.6% / 99.1%, 96.7% / 90.0%
   * - Utilization of the core
     - -
     - 54.7% with the macros, 35,049 placed cells

The ``levels`` check is not applicable at the partition, which has no
hardened block of its own; the top's run reads this verdict from
``build/signoff/rdu_partition``.
