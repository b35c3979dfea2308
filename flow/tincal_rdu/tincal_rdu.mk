# Tincal-RDU top flow targets

TOP_WORK        ?= $(CURDIR)/build/tincal_rdu
TOP_RESULTS      = $(TOP_WORK)/results/asap7/tincal_rdu/base
PARTITION_VIEWS ?= $(CURDIR)/build/rdu_partition/views

# The platform sets DONT_USE_CELLS itself, so the whole list is given here.
# DFFHQx4 has no scan twin, so flops map to DFFHQN cells that scan can swap.
# The platform bars every *xp* cell. This list names them all but the hold
# buffers HB1xp67 to HB4xp67, since hold repair with plain buffers alone
# overfilled the west column.
TOP_XP_CELLS = A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 \
   AOI221xp5 AOI222xp33 AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 \
   AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33 \
   HAxp5 INVxp33 INVxp67 MAJIxp5 NAND2xp33 NAND2xp5 NAND2xp67 NAND3xp33 \
   NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75 \
   NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 \
   OAI222xp33 OAI22xp33 OAI22xp5 OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 \
   OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33 XNOR2xp5 \
   XOR2xp5
TOP_DONT_USE = *x1p*_ASAP7* $(TOP_XP_CELLS:%=%_ASAP7*) SDF* ICG* DFFHQx4_ASAP7_75t_*

# Eight threads, pinned, since the router's result depends on the count
TOP_CORES ?= 8

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tincal_rdu/config.mk \
  WORK_HOME=$(TOP_WORK) \
  PARTITION_VIEWS=$(PARTITION_VIEWS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  NUM_CORES=$(TOP_CORES)

.PHONY: top-views top-synth top-floorplan top-place

# Record the partition views that this run reads
top-views:
	@test -f $(PARTITION_VIEWS)/rdu_partition.lef || \
	  { echo "No partition abstract in $(PARTITION_VIEWS)"; exit 1; }
	@mkdir -p $(TOP_WORK)
	@{ echo "partition views: $(PARTITION_VIEWS)"; \
	  if grep -q '^# Preliminary' $(PARTITION_VIEWS)/rdu_partition.lef; then \
	    echo "kind: preliminary abstract, figures that depend on it are estimates"; \
	  else \
	    echo "kind: abstract of the placed or routed partition"; \
	  fi; \
	  md5sum $(PARTITION_VIEWS)/rdu_partition.lef $(wildcard $(PARTITION_VIEWS)/rdu_partition_*.lib); \
	} | tee $(TOP_WORK)/partition_views.txt

top-synth: top-views
	$(TOP_ORFS) synth
	@echo "Synthesized netlist: $(TOP_RESULTS)/1_2_yosys.v"

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# Count the top's own cells by unit after synthesis
TOP_COUNTS ?= $(TOP_WORK)/counts.txt
.PHONY: top-counts
top-counts: top-synth
	COUNTS_ODB=$(TOP_RESULTS)/1_synth.odb COUNTS_FILE=$(abspath $(TOP_COUNTS)) \
	  openroad -no_init -no_splash -threads 1 -exit flow/tincal_rdu/counts.tcl

# Reports on the placed top
TOP_CHECK_ODB ?= 3_place.odb
TOP_IMAGE     ?= runs/tincal_rdu_placed.png
TOP_EARLY_OUT ?= build/flow_top/so_early
.PHONY: top-check-floorplan top-paths top-image top-early

top-check-floorplan:
	$(TOP_ORFS) run RUN_SCRIPT=scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(TOP_RESULTS)/$(TOP_CHECK_ODB)

top-paths:
	$(TOP_ORFS) run RUN_SCRIPT=flow/tincal_rdu/paths.tcl RUN_LOG_NAME_STEM=paths \
	  CHECK_ODB=$(TOP_CHECK_ODB) PATHS_FILE=$(TOP_WORK)/paths.txt

top-image:
	CHECK_ODB=$(TOP_RESULTS)/$(TOP_CHECK_ODB) IMAGE_FILE=$(abspath $(TOP_IMAGE)) \
	  openroad -no_init -no_splash -threads 1 -exit flow/tincal_rdu/image.tcl

top-early:
	signoff run signoff/tincal_rdu.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_EARLY_OUT) \
	  -D partition_views=$(PARTITION_VIEWS)

# Clock tree, routing, the timing ECO and finishing. top-do-STEP restarts one step of the
# flow from the saved database of the step before, such as top-do-cts,
# top-do-5_1_grt, top-do-5_2_route, top-do-finish or top-do-gds.
.PHONY: top-cts top-route top-finish
top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) $(TOP_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory top-drc-repair
	$(TOP_ORFS) route

# Repair of the detailed route's last violations, between the detailed
# route and the filler cells (flow/tincal_rdu/drc_repair.sh)
.PHONY: top-drc-repair top-drc-repair-session
top-drc-repair:
	bash flow/tincal_rdu/drc_repair.sh $(TOP_RESULTS) $(TOP_WORK)/reports/asap7/tincal_rdu/base \
	  $(TOP_WORK)/logs/asap7/tincal_rdu/base

top-drc-repair-session:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tincal_rdu/drc_repair.tcl \
	  RUN_LOG_NAME_STEM=$(DRC_REPAIR_LOG)

top-finish: top-route
	if [ ! $(TOP_RESULTS)/6_1_fill.odb -nt $(TOP_RESULTS)/5_route.odb ]; then \
	  $(MAKE) --no-print-directory top-eco-stage; fi
	$(TOP_ORFS) finish

top-do-%:
	$(TOP_ORFS) do-$*

# Whole sign-off run of the top, after the partition's own run has passed or
# failed in build/signoff/rdu_partition
.PHONY: top-signoff
top-signoff:
	$(SIGNOFF) run signoff/tincal_rdu.toml -D partition_views=$(PARTITION_VIEWS)

# Trial route of the top. The flow's global route stops on any overflow, so
# this one allows congestion (flow/tincal_rdu/grt_trial.tcl) and the detailed
# route and finishing steps follow from its database; top-finish-trial
# finishes the routed trial database. A layout built this
# way breaks the rule that detailed routing starts only from a global route
# without overflow: its figures are a trial's, never a sign-off's.
.PHONY: top-route-trial top-finish-trial
top-route-trial:
	test -f $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tincal_rdu/grt_trial.tcl RUN_LOG_NAME_STEM=5_1_grt_trial
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-finish-trial:
	test -f $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish do-gds

# Global-route trial of a changed power grid on the tree's database
# (flow/tincal_rdu/grt_pdn_trial.tcl): a trial, whose database feeds no step.
.PHONY: top-grt-pdn-trial
top-grt-pdn-trial:
	test -f $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tincal_rdu/grt_pdn_trial.tcl RUN_LOG_NAME_STEM=5_1_grt_pdn_trial

# Timing ECO on the routed top (flow/tincal_rdu/eco_vt.tcl): threshold
# swaps, which change no cell's place and no wire: an extraction, then one
# session a mode, from 5_route.odb to 6_0_eco_shift.odb; then the routed
# step (flow/tincal_rdu/eco_route.tcl) writes 6_0_eco_route.odb, and the
# guard session, in the func mode on that database's extracted wires, takes
# back the shift swaps that cost functional setup and balances the clock
# (6_0_eco_guard.odb); the scan session, in the shift mode on the same
# wires, repairs shift-enable hold by faster clock cells and writes
# 6_1_fill.odb, from which the flow's final report and GDS follow. It starts from the routed database
# each time, so it can be repeated. Part of top-finish and so of make
# signoff.
TOP_ECO_SETUP_MARGIN ?= 5
TOP_ECO_HOLD_FLOOR   ?= 2
TOP_ECO_HOLD_MARGIN  ?= 3
TOP_ECO_ROUNDS       ?= 8
# The result registers' gated tree reaches them up to 48.2 ps after the mean
# of the port registers at SS, against the specification's 47.15 ps (run
# tincal_rdu-signoff-8, on route-11): its root buffer goes to SL, which
# brings all of them earlier.
TOP_ECO_CLOCK_SL     ?= clkbuf_0_u_result.clk_output
# What the swaps cannot fix, the last session (flow/tincal_rdu/eco_route.tcl)
# changes with a new route of the nets concerned: drivers of nets whose
# loads stay over TOP_ECO_SLEW_TARGET ps at SS (the libraries' limit is 320
# ps; run tincal_rdu-signoff-12 read 22 pins over it at SS, on nets of up to
# 146 um on M3 and M5 in the channels), delay cells on hold paths under
# the margin where no twin fits (scan_in[4] to partition 1 at FF in the
# shift mode, -2.2 ps in that run), and the nets of TOP_ECO_REROUTE_NETS.
# Functional setup floor of the hold swaps, and of the cells that the shift
# session leaves alone: flat timing counts the input budgets from a later
# reference register than the top's sign-off does (458.1 ps against 413.4
# ps at SS on route-14 with its ECO, run tincal_rdu-signoff-13 and make
# flat-timing on that database), so a path of the top that keeps 50 ps of
# setup keeps about 5 ps in flat timing.
TOP_ECO_FLAT_GUARD   ?= 50
TOP_ECO_SLEW_TARGET  ?= 310
TOP_ECO_SLEW_LIMIT   ?= 320
TOP_ECO_ROUTE_WINDOW ?= 0.5
# Run tincal_rdu-signoff-12 read one M2 corner spacing (rule M2.S.6 of the
# kit's deck, and the router's own checker run afresh) between this net and
# a clock net of the rounding unit's capture tree, at (214.88, 243.37) um,
# where the detailed router's last report of route-14 gave none. The
# signal net is routed again; the clock net keeps its wires.
TOP_ECO_REROUTE_NETS ?= u_result.g_partition[3].u_round/_0455_
# Two-pin nets routed again on M6 and M7 over the partition
# (eco_route.tcl): run tincal_rdu-signoff-13 read their loads at 0.358 ns
# (wire14598/A) and 0.352 ns (u_result.g_partition[2].u_round/row_t0[88]
# D) at SS, against 0.32 ns, and the func session found no larger driver
# that brings them under it (0.352 ns with BUFx24): the global route put
# them on 122 um of M3 and up to 54 um of M2 through the channel between
# the partitions, where no placement row allows a repeater.
TOP_ECO_M7_NETS      ?= net14581 net9486
# Clock balance of the guard session (eco_vt.tcl): partition clock pins
# within TOP_ECO_PARTITION_CLOCK_TOL ps of the earliest, and the clock cells
# of top registers earlier than the latest top register less
# TOP_ECO_CLOCK_SPREAD ps one flavour slower, at SS. The specification's
# skew limit is 100 ps over both levels; the partition's own registers
# spread 73 ps behind its pin (make clock-insertion on route-14 with the
# ECO of run tincal_rdu-eco-4), and the top's latest registers (the
# header array's) reach within 1.2 ps of partition 0's latest.
TOP_ECO_PARTITION_CLOCK_TOL ?= 3
TOP_ECO_CLOCK_SPREAD ?= 78
# Shift-enable hold margin of the scan session (eco_vt.tcl), which times
# scan_en from the top's mean register where make flat-timing uses the mean
# of both levels
TOP_ECO_SCAN_ENABLE_MARGIN ?= 5
TOP_ECO_VARS = RUN_SCRIPT=$(CURDIR)/flow/tincal_rdu/eco_vt.tcl \
  ECO_SPEF=$(TOP_WORK)/objects/asap7/tincal_rdu/base/6_0_eco.spef \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_FLOOR=$(TOP_ECO_HOLD_FLOOR) \
  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
  ECO_CLOCK_SL='$(TOP_ECO_CLOCK_SL)' ECO_SLEW_TARGET=$(TOP_ECO_SLEW_TARGET) \
  ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) ECO_FLAT_GUARD=$(TOP_ECO_FLAT_GUARD) \
  ECO_PARTITION_CLOCK_TOL=$(TOP_ECO_PARTITION_CLOCK_TOL) ECO_CLOCK_SPREAD=$(TOP_ECO_CLOCK_SPREAD) \
  ECO_SCAN_ENABLE_MARGIN=$(TOP_ECO_SCAN_ENABLE_MARGIN)
.PHONY: top-eco top-eco-stage top-eco-route
top-eco-stage:
	test -f $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) run $(TOP_ECO_VARS) ECO_MODE=extract ECO_EXTRACT_ODB=5_route.odb RUN_LOG_NAME_STEM=6_0_eco_extract
	$(TOP_ORFS) run $(TOP_ECO_VARS) ECO_MODE=func RUN_LOG_NAME_STEM=6_0_eco_func
	$(TOP_ORFS) run $(TOP_ECO_VARS) ECO_MODE=shift RUN_LOG_NAME_STEM=6_0_eco_shift
	$(MAKE) --no-print-directory top-eco-route top-eco-guard

top-eco-route:
	test -f $(TOP_RESULTS)/6_0_eco_shift.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tincal_rdu/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  ECO_ROUTE_WINDOW=$(TOP_ECO_ROUTE_WINDOW) ECO_REROUTE_NETS='$(TOP_ECO_REROUTE_NETS)' \
	  ECO_M7_NETS='$(TOP_ECO_M7_NETS)'

# The shift session's swaps that put a functional path under the guard are
# taken back, on the routed step's own extracted wires
TOP_ECO_GUARD_VARS = $(TOP_ECO_VARS) ECO_SPEF=$(TOP_WORK)/objects/asap7/tincal_rdu/base/6_0_eco_guard.spef
.PHONY: top-eco-guard
top-eco-guard:
	test -f $(TOP_RESULTS)/6_0_eco_route.odb
	$(TOP_ORFS) run $(TOP_ECO_GUARD_VARS) ECO_MODE=extract ECO_EXTRACT_ODB=6_0_eco_route.odb \
	  RUN_LOG_NAME_STEM=6_0_eco_guard_extract
	$(TOP_ORFS) run $(TOP_ECO_GUARD_VARS) ECO_MODE=guard RUN_LOG_NAME_STEM=6_0_eco_guard
	$(TOP_ORFS) run $(TOP_ECO_GUARD_VARS) ECO_MODE=scan RUN_LOG_NAME_STEM=6_0_eco_scan

top-eco: top-eco-stage
	$(TOP_ORFS) do-6_report do-gds

# Timing ECO with a new route (flow/tincal_rdu/eco_reroute.tcl): repair on
# the extracted wires of 5_route.odb, every signal net routed again, written
# as 6_1_fill.odb. A trial, not part of make signoff: on route-8 it made
# timing worse (run tincal_rdu-eco-1).
TOP_ECO_REROUTE_MARGIN ?= 10
.PHONY: top-eco-reroute
top-eco-reroute:
	test -f $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tincal_rdu/eco_reroute.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SETUP_MARGIN=$(TOP_ECO_REROUTE_MARGIN)
	$(TOP_ORFS) do-6_report do-gds

# Functional ECO of the status acknowledge
-include $(CURDIR)/flow/tincal_rdu/status_eco.mk
