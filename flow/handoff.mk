# Hand-off views for chip integration

HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_JOBS      ?= 4
HANDOFF_TOLERANCE ?= 1.0
HANDOFF_SIGNOFF   ?= $(BUILD)/signoff
HANDOFF_LEVELS     = rdu_partition tincal_rdu
HANDOFF_CORNERS    = SS TT FF
HANDOFF_MODES      = func shift
HANDOFF_LIB_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_RCX_RULES  = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Folder of the SDC files that the models are written from and copied
HANDOFF_CONSTRAINTS ?= constraints

# Final results of each level: the partition's, and the top's after the
# status acknowledge ECO, with the sign-off runs that judged them
HANDOFF_RESULTS_rdu_partition = $(call results,rdu_partition)
HANDOFF_RESULTS_tincal_rdu    = $(STATUS_ECO_RESULTS)
HANDOFF_REPORT_rdu_partition  = $(HANDOFF_SIGNOFF)/rdu_partition/report.json
HANDOFF_REPORT_tincal_rdu     = $(HANDOFF_SIGNOFF)/tincal_rdu_eco/report.json
HANDOFF_CONFIG_rdu_partition  = signoff/rdu_partition.toml
HANDOFF_CONFIG_tincal_rdu     = signoff/tincal_rdu_eco.toml

# Abstract of each level
# The partition's abstract obstructs every layer that it uses over its whole
# outline, as the views that the top was built with. The top's draws M7, M8
# and M9 as laid out, so that the reserved M7 tracks stay open to the chip.
HANDOFF_DRAWN_rdu_partition    =
HANDOFF_RESERVED_rdu_partition =
HANDOFF_DRAWN_tincal_rdu       = M7 M8 M9
HANDOFF_RESERVED_tincal_rdu    = M7 4

# Macro models of each level at a corner: $(call handoff_macro_libs_LEVEL,CORNER)
handoff_macro_libs_rdu_partition = $(HANDOFF_LIB_DIR)/fakeregfile_128x64.lib
handoff_macro_libs_tincal_rdu    = $(HANDOFF_LIB_DIR)/fakeram_256x128.lib \
  $(HANDOFF_DIR)/rdu_partition/rdu_partition_$(1).lib

HANDOFF_ESTIMATE_rdu_partition = the bank macros (fakeregfile_128x64) have a typical model only, \
  so every arc through them is an estimate at each corner
HANDOFF_ESTIMATE_tincal_rdu    = the buffer macros (fakeram_256x128) have a typical model only, \
  and the partition models rest on the typical-only bank macros (fakeregfile_128x64), \
  so every arc through them is an estimate at each corner

# Run one session, its output in a log, and show the log's last lines
# $(call handoff_session,LOG,LINES,COMMAND)
handoff_session = mkdir -p $(dir $(1)) && { $(3) > $(1) 2>&1; status=$$?; tail -n $(2) $(1); \
  test $$status -eq 0 || echo "failed, see $(1)"; exit $$status; }

# Views and checks of one level: $(call HANDOFF_RULES,LEVEL)
define HANDOFF_RULES
$(1)_HANDOFF = $(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_ENV = HANDOFF_LEVEL=$(1) HANDOFF_FOLDER=$$($(1)_HANDOFF) HANDOFF_WORK=$$($(1)_HANDOFF)/logs \
  HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb FLOW_HOME=$(FLOW_HOME)
$(1)_HANDOFF_VIEWS = $(1).gds $(1).lef $(HANDOFF_CORNERS:%=$(1)_%.lib) $(1).v \
  $(HANDOFF_CORNERS:%=$(1)_%.spef) $(HANDOFF_MODES:%=$(1).%.sdc) $(1).pins.txt $(1).pins.rst
$(1)_HANDOFF_CHECKS = $$($(1)_HANDOFF)/check/read.txt \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$$($(1)_HANDOFF)/check/timing_$(mode)_%.txt))

# Abstract, pin map, netlist and parasitics from the routed database
$$($(1)_HANDOFF)/$(1).lef $$($(1)_HANDOFF)/$(1).v $$($(1)_HANDOFF)/$(1).pins.txt $$($(1)_HANDOFF)/$(1).pins.rst \
    $(HANDOFF_CORNERS:%=$$($(1)_HANDOFF)/$(1)_%.spef) &: $(HANDOFF_RESULTS_$(1))/6_final.odb \
    scripts/handoff_views.tcl scripts/handoff_libraries.tcl
	@echo "Writing the layout views of $(1)"
	@$$(call handoff_session,$$($(1)_HANDOFF)/logs/layout.log,14,$$($(1)_HANDOFF_ENV) HANDOFF_STEP=layout \
	  HANDOFF_DRAWN_LAYERS='$(HANDOFF_DRAWN_$(1))' HANDOFF_RESERVED='$(HANDOFF_RESERVED_$(1))' \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) openroad -no_init -no_splash -threads 1 -exit scripts/handoff_views.tcl)

# Timing model of one corner, one corner a session: with several loaded,
# every model gets the slow corner's clock-to-output.
$$($(1)_HANDOFF)/$(1)_%.lib: $$($(1)_HANDOFF)/$(1)_%.spef $(HANDOFF_RESULTS_$(1))/6_final.odb \
    $(HANDOFF_CONSTRAINTS)/$(1).func.sdc $(call handoff_macro_libs_$(1),%) scripts/handoff_views.tcl scripts/handoff_libraries.tcl
	@echo "Writing the $$* timing model of $(1)"
	@$$(call handoff_session,$$($(1)_HANDOFF)/logs/model_$$*.log,3,$$($(1)_HANDOFF_ENV) HANDOFF_STEP=liberty \
	  HANDOFF_CORNER=$$* HANDOFF_MACRO_LIBS='$(call handoff_macro_libs_$(1),$$*)' HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/$(1).func.sdc \
	  HANDOFF_ESTIMATE='$$(strip $$(HANDOFF_ESTIMATE_$(1)))' openroad -no_init -no_splash -threads 1 -exit scripts/handoff_views.tcl)

# Layout and constraints as they are
$$($(1)_HANDOFF)/$(1).gds: $(HANDOFF_RESULTS_$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1).%.sdc: $(HANDOFF_CONSTRAINTS)/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/README.txt: $$($(1)_HANDOFF_VIEWS:%=$$($(1)_HANDOFF)/%) scripts/handoff_report.py
	python3 scripts/handoff_report.py readme --level $(1) --folder $$($(1)_HANDOFF) \
	  --odb $(HANDOFF_RESULTS_$(1))/6_final.odb --estimate '$(strip $(HANDOFF_ESTIMATE_$(1)))' \
	  --rules $(HANDOFF_RCX_RULES) --constraints $(HANDOFF_CONSTRAINTS)

# Read-back of the abstract and the models
# The checks name no view as a prerequisite, so that a missing view fails
# the check instead of being built.
$$($(1)_HANDOFF)/check/read.txt:
	@echo "Reading back the abstract and models of $(1)"
	@$$(call handoff_session,$$(@:.txt=.log),12,$$($(1)_HANDOFF_ENV) HANDOFF_RESULT=$$@ \
	  HANDOFF_RESERVED='$(HANDOFF_RESERVED_$(1))' openroad -no_init -no_splash -threads 1 -exit scripts/handoff_read.tcl)

# Timing of the netlist, parasitics and committed constraints: timing_MODE_CORNER.txt
$$($(1)_HANDOFF)/check/timing_%.txt:
	@echo "Timing $(1), $$(subst _, ,$$*)"
	@$$(call handoff_session,$$(@:.txt=.log),2,$$($(1)_HANDOFF_ENV) HANDOFF_RESULT=$$@ \
	  HANDOFF_MODE=$$(firstword $$(subst _, ,$$*)) HANDOFF_CORNER=$$(lastword $$(subst _, ,$$*)) \
	  HANDOFF_MACRO_LIBS='$$(call handoff_macro_libs_$(1),$$(lastword $$(subst _, ,$$*)))' \
	  sta -no_splash -threads 1 -exit scripts/handoff_timing.tcl)

.PHONY: handoff-$(1)
handoff-$(1):
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $$($(1)_HANDOFF)/README.txt
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_RULES,$(level))))

.PHONY: handoff handoff-check

# Both levels' views, at most HANDOFF_JOBS sessions at a time
handoff:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(HANDOFF_LEVELS:%=$(HANDOFF_DIR)/%/README.txt)
	@ls -l $(HANDOFF_LEVELS:%=$(HANDOFF_DIR)/%)

# Read every view back and compare its timing with the sign-off run
handoff-check:
	@rm -rf $(HANDOFF_LEVELS:%=$(HANDOFF_DIR)/%/check)
	-@$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_CHECKS))
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),python3 scripts/handoff_report.py check --level $(level) \
	  --folder $(HANDOFF_DIR)/$(level) --odb $(HANDOFF_RESULTS_$(level))/6_final.odb \
	  --gds $(HANDOFF_RESULTS_$(level))/6_final.gds --signoff $(HANDOFF_REPORT_$(level)) \
	  --config $(HANDOFF_CONFIG_$(level)) \
	  --tolerance $(HANDOFF_TOLERANCE) --views $(PARTITION_VIEWS) || status=1; ) \
	exit $$status
