# Tincal-RDU top flow settings
export PLATFORM        = asap7
export DESIGN_NAME     = tincal_rdu
export DESIGN_NICKNAME = tincal_rdu

TOP_FLOW = flow/tincal_rdu

# Partition views: LEF abstract and Liberty models of the hardened partition.
# PARTITION_VIEWS names their folder and is set by tincal_rdu.mk.
PARTITION_LEF      = $(PARTITION_VIEWS)/rdu_partition.lef
PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/rdu_partition_slow.lib
PARTITION_FAST_LIB = $(PARTITION_VIEWS)/rdu_partition_fast.lib
BUFFER_RAM_LEF     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
BUFFER_RAM_LIB     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
# Every RTL file but the partition's own is read. The partition and the
# buffer macro are black boxes given by their Liberty views.
PARTITION_RTL = rdu_partition rdu_partition_ctrl rdu_lane rdu_bank_ram rdu_resolver
export VERILOG_FILES ?= $(filter-out $(PARTITION_RTL:%=rtl/%.sv),$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
# The flow's constraints are the functional mode with the scan paths freed
# for hold repair, which must cover the shift mode too.
export SDC_FILE           = constraints/tincal_rdu.flow.sdc
export ADDITIONAL_LEFS    = $(BUFFER_RAM_LEF) $(PARTITION_LEF)
export ADDITIONAL_LIBS    = $(BUFFER_RAM_LIB) $(PARTITION_SLOW_LIB)

# The first Vt gives the flops and clock buffers. SLVT is capped at a quarter
# of the cells, so it comes last.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# Ingress, result, registers and rounding units stay separate modules, so
# that cells can be counted and placed by unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# The stock full-adder map is slower than ABC's own mapping at 943 ps.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# The header array (512 entries) is written as a memory and becomes flops.
export SYNTH_MEMORY_MAX_BITS = 16384

# timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BUFFER_RAM_LIB) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BUFFER_RAM_LIB) $(PARTITION_FAST_LIB)

# floorplan
# The outline was fixed at RTL freeze; outline.tcl checks that its derivation still fits.
export TOP_OUTLINE          = 274.536 329.400
export TOP_REGION_FILL      = 0.50
export TOP_CHANNEL          = 10
# The channel between the partition columns is wider than the one between
# the rows: the lower partitions' rows and commands rise through it to the
# strip, and its mouth overflowed by two tracks a gcell at 10 um (run
# tincal_rdu-route-5).
export TOP_CHANNEL_X        = 12
# 0: no placement rows in the channel between the upper partitions
# (floorplan.tcl), so that it carries only wires (run tincal_rdu-route-7)
export TOP_CHANNEL_ROWS    ?= 0
export TOP_ASPECT           = 1.2
export TOP_CORE_MARGIN      = 1.08
# Rounding regions are sized for half fill at synthesis. The queue band
# between facing buffer macros carries 2 x 266 macro pins: about half of
# their nets cross the band's middle, and with 22 usable vertical tracks a
# micron on M3 and M5 they need 12 um, plus half again for the queue's own
# wiring.
export TOP_ROUNDING_FILL    = 0.50
export TOP_QUEUE_BAND       = 18
export TOP_HEADER_LANE      = 3
export PRE_FLOORPLAN_TCL    = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# power grid, then the reserved M7 tracks
export PDN_TCL      = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/tracks.tcl

# routing layers, set here because the placer and the repair estimate wires on them
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# pins
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/io.tcl

# placement
export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/place.tcl
# Repair buffers on nets across a partition land over it, and those of the
# lower partitions' rows must reach the rounding fence above the upper one.
export DETAIL_PLACEMENT_ARGS = -max_displacement {130 130}
# The placement improver stops with "bad optional access" after such moves,
# so the legalized placement is kept as it is.
export ENABLE_DPO = 0
export TNS_END_PERCENT      = 100

# clock tree
export PRE_CTS_TCL  = $(TOP_FLOW)/clock.tcl
# Gated nets whose flops spread over more than this many um get a tree
# below their gate (clock.tcl). At 35 um (373 trees) the tree's hold repair
# drew about 5,300 buffers more and the global route overflowed over
# partition 1 (runs tincal_rdu-route-9 and -10), so no gated net gets one.
export TOP_GATE_TREE_SPAN ?= 1000
# Three options for the top's clock, on by default since run
# tincal_rdu-route-14 (make ... TOP_GATE_CLONE_SPAN=0
# TOP_INPUT_REGISTER_MARGIN= TOP_LEAF_SLEW_TARGET= gives the release's
# flow, tag v1.0). Run tincal_rdu-route-13 routed and signed off the top
# with all three on: clock slew and the electrical misses fell and clock
# skew over both levels from 153.4 to 116.1 ps, but three gate copies
# placed on another copy's point were left unclocked by the tree builder,
# which the placement of the copies now avoids, and the detailed route
# ended with 2 violations at partition 0's edge.
# - Gates whose flops spread over more than this many um are cloned, one
#   copy for each group of nearby flops, and gates far from their flops
#   move to them (clock.tcl; trial tincal_rdu-trial-2); 0: off.
export TOP_GATE_CLONE_SPAN ?= 25
# - The ingress and result ports' input registers, clock gates left out,
#   are delayed to the top's mean clock arrival less this many ps, so that
#   flat timing, whose mean also counts the partitions' registers, keeps
#   the input budgets (timing.tcl); empty: off.
export TOP_INPUT_REGISTER_MARGIN ?= 10
# - Registers of ungated leaf nets whose clock slew at the slow corner
#   exceeds this many ps move to a nearby leaf net near the mean arrival,
#   or get a buffer of their own (timing.tcl); empty: off.
export TOP_LEAF_SLEW_TARGET ?= 60
# Registers of the top earlier than the mean arrival less the first figure,
# or later than the mean plus the second, in ps at the slow corner, are
# brought towards the mean (timing.tcl), for the clock skew over both
# levels; empty: off. At "40 50" the latest registers came later, not
# earlier (run tincal_rdu-trial-4), so it stays off.
export TOP_CLOCK_TRIM ?=
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# The port budgets count from the built tree, so the constraints are read
# again before the repair that the tree step's hook runs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/timing.tcl
export TOP_SDC                = $(SDC_FILE)

# Hold inside the partitions reads a few ps worse in flat timing than in
# their views, so hold is repaired to 10 ps.
export HOLD_SLACK_MARGIN = 10

# The hooks print slack at both corners and the clock arrivals instead of
# the flow's stage reports.
export SKIP_REPORT_METRICS = 1

# Repair slews and loads with a margin below the library limits, as in the
# partition. The global route's repair takes a wider slew margin
# (route.tcl).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# routing
# The global route sees M7 over the partitions only with M8 as its top layer
# (route.tcl). A global route that ends with overflow stops the flow, and
# the detailed router runs to convergence: bounded to two passes on 4,332
# edges of overflow it left 3,833 violations (run tincal_rdu-route-2). With
# five congestion iterations, the fourth trial of run tincal_rdu-route-3
# left four row crossings in one gcell column over partition 1.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -verbose
export PRE_DETAIL_ROUTE_TCL         = $(TOP_FLOW)/detail.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/report.tcl

# finishing: all four partitions from one partition GDS
export ADDITIONAL_GDS        = $(PARTITION_VIEWS)/rdu_partition.gds
export GDS_ALLOW_EMPTY       = fake.*
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/setup.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl


