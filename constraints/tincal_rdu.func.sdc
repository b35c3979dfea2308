# Tincal-RDU top, functional mode

# Units are ps and fF, as in the ASAP7 Liberty.

# Datapath clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AHB-Lite clock
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Test controls
# Scan shift is off in functional mode, which also leaves every clock gate
# to its own enable.
set_case_analysis 0 [get_ports scan_en]
# The core reset synchronizer is in use, not bypassed by the pin.
set_case_analysis 0 [get_ports test_mode]
# Scan inputs are tied low on the board outside test.
set_case_analysis 0 [get_ports {scan_in[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The buffer macro has only a typical view, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# Ingress, west edge
set ingress_in [get_ports {ing_valid ing_op[*] ing_index[*] ing_data[*]}]
set ingress_out [get_ports {ing_ready ing_credit}]
set_input_delay {*}$core -max 613 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 613 $ingress_out
set_output_delay {*}$core -min 0 $ingress_out

# Result port, east edge
set result_in [get_ports res_ready]
set result_out [get_ports {res_valid res_data[*] res_index[*] res_last}]
set_input_delay {*}$core -max 425 $result_in
set_input_delay {*}$core -min 0 $result_in
set_output_delay {*}$core -max 425 $result_out
set_output_delay {*}$core -min 0 $result_out

# AHB-Lite, north edge
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab -max 1000 $ahb_in
set_input_delay {*}$fab -min 0 $ahb_in
set_output_delay {*}$fab -max 1000 $ahb_out
set_output_delay {*}$fab -min 0 $ahb_out

# The bus reset is released synchronously to fab_clk and is timed like the bus.
set_input_delay {*}$fab -max 1000 [get_ports fab_rst_n]
set_input_delay {*}$fab -min 0 [get_ports fab_rst_n]

# Scan outputs, north edge
# Chains 0 to 15 end in core_clk flops and chain 16 in fab_clk flops.
set core_chains_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_chains_out "scan_out\[$chain\]"
}
set_output_delay {*}$core 0 [get_ports $core_chains_out]
set_output_delay {*}$fab 0 [get_ports {scan_out[16]}]
# The tester samples the chains only while it shifts, and the shift mode
# times that. In this mode nothing samples the scan outputs, so every path
# to them is cut.
set_false_path -to [get_ports {scan_out[*]}]

# Core reset
# core_rst_n clears both stages of the reset synchronizer at once, and the
# clear passes through the second stage to the synchronous reset of every
# core_clk register and to the clock gate enables. The bound of one core_clk
# period on all of these paths makes every register take the reset by the
# second core_clk edge after the pin falls. The release goes through both
# stages, which absorb metastability.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
# The release is resynchronized, so no hold relation with any clock exists.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between core_clk and fab_clk
# SWEEP_LIMIT goes to core_clk and the status words come back by four-phase
# request and acknowledge handshakes through two-stage synchronizers. Each
# data word loads on the edge at which its request rises and holds until the
# acknowledge has fallen. The receiver takes it only at its third edge after
# the request reaches the first synchronizer stage, at least two periods of
# the receiving clock later. The bound of one core_clk period on every
# crossing, data words included, keeps the data settled before it is taken,
# so it must not be relaxed on them.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The clocks are asynchronous, so no crossing has a hold relation.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
