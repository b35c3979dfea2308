tincal_rdu-eco-2: threshold-swap ECO on route-11's routed database
===================================================================

``make top-eco`` (``flow/tincal_rdu/eco_vt.tcl``, commit 42e1973 with the
clock swap of commit e6661bf) on a copy of run tincal_rdu-route-11's
routed database (``5_route.odb``), eight threads. The stage changes cell
masters only, between flavours of one footprint, so that no wire is routed
again; it is the answer to run tincal_rdu-eco-1, whose repairs with new
buffers lost more slack in the new route than they gained.

The stage runs three OpenROAD sessions:

- ``extract``: the routed top with the platform's via resistances and the
  kit's extraction rules, written as ``6_0_eco.spef``;
- ``func``: the functional constraints with that SPEF at SS and FF; the
  clock buffer named by ``TOP_ECO_CLOCK_SL`` to SLVT, drivers of slew
  misses to SLVT, then rounds in which the data cells of every path under
  ``TOP_ECO_SETUP_MARGIN`` (5 ps) go to SLVT, with a hold guard that takes
  back any swap that leaves a fast-corner hold path under
  ``TOP_ECO_HOLD_FLOOR`` (2 ps);
- ``shift``: the shift constraints; a hold path under
  ``TOP_ECO_HOLD_MARGIN`` (3 ps) has its cells slowed (SLVT to LVT to
  RVT), and where that is not enough a ``BUFx2`` becomes ``HB2xp67``,
  only where the routed access points lie on the new cell's pins.

Swap lists are written to ``reports/.../6_0_eco_func.swaps`` and
``6_0_eco_shift.swaps``.

Figures
-------

From the stage's log (extracted, ps)::

  func   before: setup WNS -23.5 (SS)   hold WNS +1.0 (FF)
         swaps:  1 clock buffer, 7 slew drivers, 84 setup cells
                 (48 LVT to SLVT, 44 RVT to SLVT over the rounds)
         rounds: setup WNS -8.8, -8.2, -2.7, +6.3
  shift  hold WNS -0.9 (FF) -> +6.1 (FF), one cell:
         input319 BUFx2_ASAP7_75t_R -> HB2xp67_ASAP7_75t_R

The flow's final report on the result (``6_report``): setup +1.8 ps at SS,
hold +1.0 ps at FF.

Two variants were judged by the sign-off command's slack and clocks checks
alone (``signoff run --only``, each with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup at SS
     - Hold
     - core_clk port skew at SS (limit 47.15)
   * - route-11 without ECO (run tincal_rdu-signoff-8)
     - -23.5
     - shift -2.0 (FF)
     - 48.2
   * - ECO without the clock swap
     - +3.6
     - passes
     - 48.2
   * - ECO with the clock buffer ``clkbuf_0_u_result.clk_output`` to SLVT
       (the committed stage)
     - +3.3
     - +0.99
     - 43.9

The clock swap moves the result registers' gated tree, the latest of the
port registers, about 4 ps earlier; it costs 0.3 ps of setup at the worst
endpoint. The full sign-off run on the committed variant is run
tincal_rdu-signoff-9.

What the stage does not do
--------------------------

It adds no buffer, so slew misses on long or heavily loaded nets stay
(57 pins at SS in run tincal_rdu-signoff-9); it swapped 7 of their drivers
to SLVT. The flat timing of the whole block (``make flat-timing``) reads
func setup -11.1 ps at SS on this database (6 endpoints, TNS -34.6), which
the stage, timing the top on the partitions' Liberty views, does not see.
