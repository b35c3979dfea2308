tincal_rdu-signoff-9: the whole sign-off run on route-11 with the ECO
======================================================================

``signoff run signoff/tincal_rdu.toml`` with its own ``--out``, on the
database of run tincal_rdu-route-11 after the threshold-swap ECO of run
tincal_rdu-eco-2 (``6_final.odb`` and GDS from ``make top-finish``), the
partition views of run rdu_partition-route-5 and the pending list of
commit e6661bf::

  SIGNOFF OPEN tincal_rdu (not signed off): 27 passed; open: clocks,
  electrical, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-8 (route-11)
     - signoff-9 (route-11 with the ECO)
   * - slack
     - open: setup -23.5 ps at func SS, shift hold -2.0 ps at FF
     - pass: setup +3.3 ps, hold +0.99 ps
   * - clocks
     - open: port skew 48.2 ps at SS (limit 47.15), clock slew 128.71 ps
       at TT (limit 60, 776 pins)
     - open: clock slew 128.71 ps at TT (776 pins, func and shift); port
       skew passes at every corner (43.9 ps at SS)
   * - electrical
     - open: 62 pins over 0.32 ns at SS, 43 at TT, 44 at FF
     - open: 57 pins at SS, 41 at TT, 42 at FF; worst 0.367 ns at SS and
       0.385 ns at FF; capacitance passes
   * - record
     - open
     - open (the top does not pass)
   * - drc, lvs, routing, ir, power, equiv, rtl, gatesim, mutants and
       the rest
     - pass
     - pass; IR drop VDD 1.534%, VSS 1.305%; power 347.1 mW

Causes of what is open
----------------------

- Clock slew: the worst pin is the core reset synchronizer's second stage;
  most of the 776 pins are the header array's gated registers, which their
  clock gates drive without a tree below them. Trees below those gates
  (runs tincal_rdu-route-9 and -10) drew about 5,300 more hold buffers and
  made the global route overflow over partition 1, so the gates are only
  sized.
- Electrical: nets that need buffers, which the swap ECO does not add: a
  two-pin net of 186 um (``wire9534`` to ``wire16157``), the 51-load net
  ``u_ingress/u_queue/net15943`` of the queue in the west column (0.36 to
  0.38 ns at its gate inputs) and the rows from the lower partitions into
  the rounding units' capture registers.

Project checks on the same database: Vt share passes (top 15.6% SLVT,
block 19.0%), padding passes (0 of 18,480), top scan shift passes (17
chains); trunk segments below M6: 24 (fails); flat timing fails on func SS
setup (-11.1 ps, 6 endpoints, TNS -34.6; func FF hold +1.0 ps, shift SS
and FF pass); clock insertion 555.6 ps and skew 153.4 ps (skew fails).
