tincal_rdu-trial-3: narrower pin windows for the trunk pass
============================================================

The top's trunk pass routes the ``core_clk`` trunks alone, with M2 to M5
blocked outside a window around every trunk pin, 0.8 um wider than the pin
on each side, and keeps their wires fixed for the detailed route
(``flow/rdu_partition/trunk.tcl``, sourced for the top by
``flow/tincal_rdu/detail.tcl``). In runs tincal_rdu-route-11 and -12 it
leaves 24 segments below M6 beyond pin access. Those it prints are short
jogs: M5 steps of 0.13 to 0.26 um between M6 tracks beside clock buffers
(``clknet_0_clknet_column_gates_tap`` at x = 17.052 um, y = 119.056 to
119.312 um) and M2 or M3 approaches of 1.1 to 1.7 um
(``clknet_4_14_0_clknet_column_gates_tap`` at x = 22.2 um). A jog counts
when it lies more than 1 um from the net's own pins, so these lie in the
windows of other trunk pins nearby, where the lower layers are open. The
attempt: narrower windows leave fewer such places, so the router must step
between M6 tracks through M7 instead.

Runs: the trunk pass alone (``TRUNK_PIN_MARGIN``, new and 0.8 by default),
four threads, on a copy of the trunk pass's input of run
tincal_rdu-route-12 (``trunk_in.odb``, written by the detailed route step
of make-signoff-2), beside that run.

.. list-table::
   :header-rows: 1

   * - Window margin
     - Violations after each pass
     - Outcome
   * - 0.8 um (route-12, eight threads)
     - 320, 6, 4, 0
     - converged in 49 minutes; 24 segments below M6
   * - 0.3 um
     - 350, 42, 40, 37, 37
     - not converging: stopped by hand in the sixth pass after 2 h 15 min;
       the segment count was not reached
   * - 0.5 um
     - 313, 9, 5, then 1 for eight passes, and 0
     - converged in 1 h 46 min (four threads); **23** segments below M6

With 0.3 um the router cannot clear 37 violations near pins whose access
needs more room than the window leaves. With 0.5 um it converges, and one
segment fewer lies below M6. The ten segments that the pass prints are the
same jogs as at 0.8 um, among them the M5 step of
``clknet_0_clknet_column_gates_tap`` at x = 17.052 um and the M2 and M3
approach of ``clknet_4_14_0_clknet_column_gates_tap``, so the windows of
other trunk pins are not their cause, or not the only one. Where each jog
lies against the nearest pins was not measured; a likely cause, not yet
checked, is trunk pins that stand close together, between whose access
points the router steps below M6. Narrower windows do not remove them; the
attempts left are to place trunk buffers and gates apart, or to reach their
pins from M6 directly. The flow keeps 0.8 um, since one
segment fewer does not justify a new full route of the top on its own.
