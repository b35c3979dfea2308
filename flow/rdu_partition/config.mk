# Tincal-RDU partition flow settings
export PLATFORM        = asap7
export DESIGN_NAME     = rdu_partition
export DESIGN_NICKNAME = rdu_partition

PARTITION_FLOW = flow/rdu_partition

# synthesis
export VERILOG_FILES = $(addprefix rtl/, \
  rdu_pkg.sv \
  rdu_clock_gate.sv \
  rdu_bank_ram.sv \
  rdu_lane.sv \
  rdu_resolver.sv \
  rdu_partition_ctrl.sv \
  rdu_partition.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = constraints/rdu_partition.func.sdc
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The first Vt gives the flops and clock buffers. SLVT is capped at a quarter
# of the cells, so it comes last.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# Lanes, resolver and control stay separate modules. Flat synthesis would merge
# equal registers of the four lanes and stretch their nets across the outline.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# ABC maps the adders for delay instead of the stock full-adder cell map.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# floorplan
export PARTITION_UTILIZATION = 52
export PARTITION_CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL     = $(PARTITION_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(PARTITION_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL   = $(PARTITION_FLOW)/macros.tcl
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2

# power grid
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl

# routing layers, set here because the placer and the repair estimate wires on them
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M6

# pins
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PRE_IO_PLACEMENT_TCL = $(PARTITION_FLOW)/io.tcl

# placement
export PLACE_DENSITY                 = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PARTITION_FLOW)/stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PARTITION_FLOW)/supply.tcl
export PRE_DETAIL_PLACE_TCL          = $(PARTITION_FLOW)/place.tcl

# Repair slews and loads with a margin below the library limits. At 10%, one
# 102-load net of the first routed partition read 6% over the slew limit after
# extraction (run rdu_partition-signoff-1), so the margin is 20%.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Timing from the clock tree on is at both corners, the bank macros' one view
# in each. The typical corner serves the views alone.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
export PRE_CTS_TCL  = $(PARTITION_FLOW)/clock.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# The port budgets count from the built tree, so the constraints are read
# again before the repair that the tree step's hook runs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PARTITION_FLOW)/timing.tcl
export PARTITION_SDC          = $(SDC_FILE)

# Hold inside the partition reads 4 to 6 ps worse in flat timing of the
# block than alone, so hold is repaired to 10 ps.
export HOLD_SLACK_MARGIN = 10

# Setup is repaired to 20 ps. The shift enable paths lost 20 ps from global
# to detailed routing, and the routed partition missed setup by 12.5 ps in
# the flow and by 11.0 ps at sign-off (runs rdu_partition-route-2,
# rdu_partition-signoff-2).
export SETUP_SLACK_MARGIN = 20

# The flow's own stage reports take minutes each. The hooks print slack at
# both corners and the clock arrivals instead.
export SKIP_REPORT_METRICS = 1

# routing
# The hook after the step routes the clock trunks again on their own layers,
# then prints the step's timing report.
export PRE_GLOBAL_ROUTE_TCL  = $(PARTITION_FLOW)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/trunk.tcl

# finishing
export POST_FINAL_REPORT_TCL = $(PARTITION_FLOW)/final.tcl
export GDS_ALLOW_EMPTY       = fake.*
