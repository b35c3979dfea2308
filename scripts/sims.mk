# Scan shift and four-state simulations

SIMS_WORK ?= $(BUILD)/sims
SIMS_PLATFORM = $(FLOW_HOME)/platforms/asap7

SCAN_PARTITION_NETLIST ?= $(BUILD)/rdu_partition/results/asap7/rdu_partition/base/6_final.v
SCAN_PARTITION_RECORD  ?= $(BUILD)/rdu_partition/logs/asap7/rdu_partition/base/3_1_place_gp_skip_io.log
SCAN_TOP_NETLIST       ?= $(BUILD)/tincal_rdu/results/asap7/tincal_rdu/base/6_final.v
SCAN_TOP_RECORD        ?= $(BUILD)/tincal_rdu/reports/asap7/tincal_rdu/base/scan_chains.txt
SCAN_TOP_ODB           ?= $(BUILD)/tincal_rdu/results/asap7/tincal_rdu/base/3_place.odb

# SCAN_BREAK=1 (or cut), cross or enable damages one chain link in a copy of
# the netlist, and FOUR_STATE_BREAK=1 leaves one register without reset in a
# copy of the RTL. Both runs must fail.
SCAN_BREAK       ?=
FOUR_STATE_BREAK ?=
scan_folder = $(SIMS_WORK)/scan_$(1)$(if $(filter-out 0,$(SCAN_BREAK)),_break_$(SCAN_BREAK))

.PHONY: scan-shift-partition scan-shift-top scan-top-netlist four-state sims

scan-shift-partition:
	python3 scripts/scan_shift.py partition --netlist $(SCAN_PARTITION_NETLIST) \
	  --record '$(SCAN_PARTITION_RECORD)' --platform $(SIMS_PLATFORM) \
	  --out $(call scan_folder,partition) --break '$(SCAN_BREAK)'

scan-shift-top:
	python3 scripts/scan_shift.py top --netlist $(SCAN_TOP_NETLIST) \
	  --partition-netlist $(SCAN_PARTITION_NETLIST) --record '$(SCAN_TOP_RECORD)' \
	  --partition-record '$(SCAN_PARTITION_RECORD)' --platform $(SIMS_PLATFORM) \
	  --out $(call scan_folder,top) --break '$(SCAN_BREAK)'

# Netlist of a top database that has no final netlist yet, for
# make scan-shift-top SCAN_TOP_NETLIST=$(SIMS_WORK)/tincal_rdu_placed.v
scan-top-netlist:
	@test -f $(SCAN_TOP_ODB) || { echo "No top database $(SCAN_TOP_ODB)"; exit 1; }
	mkdir -p $(SIMS_WORK)
	SCAN_ODB=$(SCAN_TOP_ODB) SCAN_NETLIST=$(SIMS_WORK)/tincal_rdu_placed.v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/scan_shift.tcl
	@test -s $(SIMS_WORK)/tincal_rdu_placed.v

FOUR_STATE_RTL ?= rtl
four-state:
	python3 scripts/four_state.py --platform $(SIMS_PLATFORM) --break '$(FOUR_STATE_BREAK)' --rtl $(FOUR_STATE_RTL) \
	  --out $(SIMS_WORK)/four_state$(if $(filter-out 0,$(FOUR_STATE_BREAK)),_break)

sims: four-state scan-shift-partition scan-shift-top
