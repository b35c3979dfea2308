tincal_rdu-route-9: fixes at the causes of route-8's misses, global route stopped
===================================================================================

The top's flow from synthesis (eight threads) at commit 31cb73f, with
792039b's guard in the placement hook taken in before the step that reads
it, on the partition views of run tincal_rdu-route-7. The synthesis gave
the same netlist as run tincal_rdu-route-8 (MD5 ``5755ce4f...``). The run
was stopped in its global route, which had not met capacity after two
rounds of 30 congestion iterations. No database of it was routed.

Changes from run tincal_rdu-route-8, each at a cause read from run
tincal_rdu-signoff-5 and from the routed database of route-8:

.. list-table::
   :header-rows: 1

   * - Miss in route-8
     - Cause found
     - Change
   * - slew 0.639 ns at the core reset root's gates, 0.407 ns at the
       test_mode pin
     - the flow's constraints hold test_mode at 0, and neither port
       buffering nor repair_design reaches a net under case analysis; the
       net ran unbuffered from the north edge to the four partitions and
       the reset root
     - the placement hook repairs the design once more with that case
       analysis lifted (``flow/tincal_rdu/place.tcl``); the net then
       drives one buffer
   * - slew 0.37 to 0.39 ns at the row capture registers of partitions 2
       and 3
     - those rows run 121 to 124 um up the channel between the upper
       partitions on M3 from BUFx3 repair buffers; extracted, row net7958
       has 33.7 fF (22 fF of it coupling to its neighbours) against about
       26 fF estimated on the global route, so its slew reached 1.52 times
       the repair's target at a margin of 20
     - slew margin 40 for the repair (``flow/tincal_rdu/config.mk`` in this
       run)
   * - clock slew 127.5 ps at TT against 60 on 836 pins
     - the header array's gates drove their flops directly; the 32 group
       gates' flops spread over 70 to 140 um (up to 150 ps at SS), and entry
       gates whose flops spread over more than 40 um read 63 to 112 ps at SS
       whatever their size
     - a tree under every gated net whose flops spread over more than 35 um
       (373 nets), gate sizing to 60 ps (``flow/tincal_rdu/clock.tcl``,
       ``timing.tcl``)
   * - shift-mode removal of core_rst_n at the reset synchronizer, -15.5 ps
       at FF
     - the functional mode cuts hold from core_rst_n, so the flow's hold
       repair never saw the removal check that the shift mode times
     - the flow's constraints keep the shift mode's tester timing of
       core_rst_n (min input delay 0 from the mean arrival) with the hold
       cut lifted (``constraints/tincal_rdu.flow.sdc``); a session on
       route-8's tree read that check at -20.0 ps with estimated wires

Placement and tree
------------------

* Placement repair at a slew margin of 40: 934 buffers in 515 nets and 221
  resized (route-8 at 20: 324 buffers in 193 nets, 20 resized).
* The tree step built trees on 454 nets, 373 of them gated nets over 35 um
  of spread; 619 gates still drive their registers directly (525 ICGx2, 93
  ICGx3, 1 ICGx4). The column gates' registers arrived at 467.4 ps on
  average at SS, after the other regions' (420 to 427 ps). The tree's hold
  repair reported 5,632 buffers (270 in route-8's log); both tree
  databases hold about 5,100 cells named ``hold*``, which was not resolved.
* After the tree's repair, at SS with estimated wires: setup -4.5 ps (TNS
  -6.9), hold +19.8 ps; at FF hold +9.7 ps.

Global route
------------

The flow's global route ran two rounds of 30 congestion iterations and
turned off the non-default rule of 14 clock nets without reaching capacity;
it was stopped after 38 minutes. A trial on the same tree database
(``flow/tincal_rdu/grt_trial.tcl``, five iterations, congestion allowed)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3             1173610        404530           34.47%             0 /  1 / 792
  M5              927449        194378           20.96%             0 /  1 / 396
  M6             1015656        146373           14.41%             2 /  1 / 82
  M7             1003671        119265           11.88%             0 /  2 / 147
  Total          5908286       1215130           20.57%             2 /  5 / 1417

Of its 1,190 markers, nearly all lie in one band 20 um wide over partition
1, x = 210 to 230 um, from its lower edge (y = 120 um) to the strip. Their
nets are partition 3's rows: at a margin of 40 the placement repair put a
BUFx3 in the channel under each capture register (place8158 at (212.6,
120.7) um drives row_t0[146] at (212.8, 241.4) um), and each row then
crossed partition 1 straight up in that band. In route-8 the same rows
rose through the channel between the upper partitions and spread over
the partition.

Outcome
-------

Read at first as the placement's slew margin, which moved the row
buffers: the placement then kept the margin of 20 that routed in route-8,
and only the repair on the global route's wires took 40 (``flow/tincal_rdu/
route.tcl``), where a resize of the row drivers needs no new wire. Run
tincal_rdu-route-10 did so, and its global route overflowed in the same
band: the row buffers stand where they stood in route-8 at either margin.
Run tincal_rdu-route-11, without the trees below the gates, met capacity,
which puts this overflow on the gated trees and the hold repair they drew.
