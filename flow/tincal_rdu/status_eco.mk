# Tincal-RDU top, status acknowledge ECO
#
# The RTL and testbench change stands in eco/status_ack.patch. The frozen
# design's files stay as they are, so make rebuilds its database, and the
# ECO starts from that database's 6_final.odb. Its results go to the flow
# variant eco_status beside the frozen ones in base.

STATUS_ECO_PATCH   = eco/status_ack.patch
STATUS_ECO_SOURCE  = $(BUILD)/eco_status/source
STATUS_ECO_VARIANT = eco_status
STATUS_ECO_RESULTS = $(TOP_WORK)/results/asap7/tincal_rdu/$(STATUS_ECO_VARIANT)
STATUS_ECO_REPORTS = $(TOP_WORK)/reports/asap7/tincal_rdu/$(STATUS_ECO_VARIANT)
# The partition's RTL stays out, as config.mk leaves it out of the frozen
# top's synthesis. The list is made from the patched copy of rtl/.
STATUS_ECO_PARTITION_RTL = rdu_partition rdu_partition_ctrl rdu_lane rdu_bank_ram rdu_resolver
STATUS_ECO_RTL     = $(filter-out $(STATUS_ECO_PARTITION_RTL:%=$(STATUS_ECO_SOURCE)/rtl/%.sv), \
  $(patsubst rtl/%,$(STATUS_ECO_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv))))
STATUS_ECO_CHECKS  = $(BUILD)/checks_eco_status
STATUS_ECO_ORFS    = $(TOP_ORFS) FLOW_VARIANT=$(STATUS_ECO_VARIANT)

.PHONY: top-status-eco top-status-eco-source top-status-eco-synth top-status-eco-layout \
  top-status-eco-signoff

top-status-eco: top-status-eco-synth top-status-eco-layout

# Copy the RTL and testbench, apply the patch, and point a design file at
# the copy
top-status-eco-source:
	rm -rf $(STATUS_ECO_SOURCE)
	mkdir -p $(STATUS_ECO_SOURCE)
	cp -r rtl tb $(STATUS_ECO_SOURCE)
	patch -d $(STATUS_ECO_SOURCE) -p1 --no-backup-if-mismatch --forward < $(STATUS_ECO_PATCH)
	python3 scripts/eco_design.py design.json $(STATUS_ECO_SOURCE) > $(STATUS_ECO_SOURCE)/design.json
	@echo "ECO source: $(STATUS_ECO_SOURCE)"

# Netlist of the patched RTL, the equivalence reference of the ECO's
# sign-off
top-status-eco-synth: top-status-eco-source top-views
	$(STATUS_ECO_ORFS) VERILOG_FILES='$(STATUS_ECO_RTL)' synth

# The patch on the frozen routed database (flow/tincal_rdu/eco_status.tcl),
# then the flow's final report and GDS
top-status-eco-layout:
	test -f $(TOP_RESULTS)/6_final.odb
	mkdir -p $(STATUS_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(STATUS_ECO_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(STATUS_ECO_RESULTS)/6_0_start.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(STATUS_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(STATUS_ECO_RESULTS)/6_final.sdc
	$(STATUS_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tincal_rdu/eco_status.tcl RUN_LOG_NAME_STEM=6_0_eco_status
	$(STATUS_ECO_ORFS) do-6_report do-gds

top-status-eco-signoff:
	$(SIGNOFF) run signoff/tincal_rdu_eco.toml -D partition_views=$(PARTITION_VIEWS)

# The project's own checks on the ECO's database, netlist and RTL, one
# make target each: status-eco-flat-timing, status-eco-clock-insertion,
# status-eco-vt-share, status-eco-utilization, status-eco-top-check-trunk,
# status-eco-top-check-padding, status-eco-top-check-tracks,
# status-eco-scan-shift-top and status-eco-four-state
STATUS_ECO_CHECK_VARS = FLOW_VARIANT=$(STATUS_ECO_VARIANT) CHECKS_DIR=$(STATUS_ECO_CHECKS) \
  FLAT_TOP_NETLIST=$(STATUS_ECO_RESULTS)/6_final.v FLAT_TOP_SPEF=$(STATUS_ECO_RESULTS)/6_final.spef \
  VT_TOP_ODB=$(STATUS_ECO_RESULTS)/6_final.odb UTIL_TOP_ODB=$(STATUS_ECO_RESULTS)/6_final.odb \
  SCAN_TOP_NETLIST=$(STATUS_ECO_RESULTS)/6_final.v SIMS_WORK=$(BUILD)/sims_eco_status \
  FOUR_STATE_RTL=$(STATUS_ECO_SOURCE)/rtl

status-eco-%:
	$(MAKE) --no-print-directory $* $(STATUS_ECO_CHECK_VARS)
