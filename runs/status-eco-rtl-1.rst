status-eco-rtl-1: the status acknowledge ECO on RTL
=====================================================

The fault
---------

``STATUS[1]``, ``EVENTS`` and ``ERRORS`` are counted in ``core_clk`` and
copied to ``fab_clk`` by a four-phase handshake in ``rdu_config_cdc``. The
frozen RTL held the status acknowledge at 0 in a fabric reset. The core
side does not see that reset, so it kept its request up and its snapshot
frozen for the whole reset, and at the first ``fab_clk`` edge after the
release the fabric side took that snapshot as a new copy. ``ERRORS`` then
read the count from before the reset, as old as the reset was long, and
``BUSY`` could read 1 long after a readout had ended inside the reset.

The fix
-------

``eco/status_ack.patch`` holds the acknowledge at 1 in a fabric reset.
The core side then drops a request that the reset cut short, the
acknowledge falls once the fabric side sees the request low after the
release, and the first copy comes from a snapshot taken after that. The
registers read their reset value 0 until then.

The SWEEP_LIMIT handshake, which runs the other way, was read for the same
fault and left as it is: a core reset can deliver a value that the
fabric side held through it, but that value is the register's own, which
a core reset does not change, and a write during the core reset is sent
after it, with ``STATUS[2]`` at 1 until it is acknowledged.

The test
--------

The new testbench run ``fab_reset_status`` (in the patch, run as an extra
bench of ``signoff/tincal_rdu_eco.toml``) transfers a reserved-op beat in
every ``core_clk`` cycle, resets the fabric side alone 35 times (1, 2, 3,
5, 57, 100 and 201 ``fab_clk`` cycles, each from five ``core_clk``
offsets), and reads ``ERRORS`` in every ``fab_clk`` cycle from the first
one after the release. Each read must be 0 before the first copy, or a
copy of the count at most 12 ``fab_clk`` cycles old, the count taken two
``core_clk`` cycles after each transfer. It then ends a held readout inside
a fabric reset and reads ``STATUS`` 30 times from the first cycle after the
release: ``BUSY`` must read 0.

On the frozen RTL (a copy with the frozen ``rdu_config_cdc.sv``, ``signoff
run --only coverage``)::

  ERROR [core cycle 1678, 1582000] fab reset of 5 fab cycles at core offset 0: ERRORS[15:0] read 1385 in fab cycle 7, the core side counted 1387 12 fab cycles before and 1412 at the read
  [core cycle 6982] fab reset of 201 fab cycles at core offset 16: first copy 1 fab cycles after the release, oldest copy 423.486 ns
  [core cycle 8111] STATUS after a fab reset in which the readout ended: BUSY in 8 of 30 reads
  BENCH FAIL: 139 errors

On the patched copy (``signoff run signoff/tincal_rdu_eco.toml --only
lock,design,bench,coverage,mutants``)::

  fab reset: first copy 9 fab cycles after the release
  fab reset: oldest ERRORS copy 22.909 ns, 11.45 fab cycles
  [core cycle 8111] STATUS after a fab reset in which the readout ended: BUSY in 0 of 30 reads
  BENCH PASS

The first copy came 4 to 5 ``fab_clk`` cycles after the release after
resets of 3 cycles or more, and up to 9 after resets of 1 and 2 cycles,
where a handshake still in flight has to end first. The interface
specification states at most 12.

The twelve existing runs pass on the frozen RTL as well, so none of them
caught the fault.

A trial of the test that counted the age from each transfer at the port
read copies up to 24.8 ns old (12.4 ``fab_clk`` cycles) on the patched
RTL, without any reset, because the core side counts a beat two
``core_clk`` cycles after its transfer. The interface
specification now states the 12-cycle lag against the count and gives
the two cycles.

Function checks of the patched copy
-----------------------------------

- ``signoff run signoff/tincal_rdu_eco.toml --only
  lock,design,bench,coverage,mutants``: lock, design, bench (16 of 16
  items), coverage (lines 99.8%, branches 99.6%) and mutants (100% of all,
  95.0% of control, survivor 97 as in the frozen RTL's draw) pass.
- CI on a fresh clone of commit 11eeb56 with an empty HOME: 6 passed, 0
  failed, among them ``status_eco_function`` (the same checks), in about
  20 minutes.
- ``make status-eco-four-state``: FOUR STATE PASS on the patched RTL.

Synthesis and the layout edit
-----------------------------

``make top-status-eco-synth`` synthesizes the patched copy in the flow
variant ``eco_status``. The register is named
``u_config_cdc.status_ack$_SDFFE_PP1P_`` there, for
``..._SDFFE_PN0P_`` in the frozen netlist, which has its D pin on
``AND2x2_ASAP7_75t_R _3033_`` (``fab_rst_n`` through buffers on A, the
inverted QN of ``u_status_req_sync`` on B).

The edit of ``flow/tincal_rdu/eco_status.tcl`` was run alone (without its
routing part) on the placed and globally routed databases of the rebuilt
frozen top (run make-signoff-4)::

  ECO status: u_config_cdc.status_ack$_SDFFE_PN0P_ D from _3033_ (AND2x2_ASAP7_75t_R)
  ECO status: reset on A (net8951), request on B (_1160_)
  ECO status: _3033_ is now NAND2x1_ASAP7_75t_R, B on _0508_

``NAND2x1`` has the width of ``AND2x2`` (0.324 um), so no cell moves.

Not run: the ECO's routed step on the frozen final database, its
sign-off run, and flat timing, clock insertion and the other project
checks on its results. The rebuild of the frozen top had not reached its
final database (run make-signoff-4).
