# Tincal-RDU top, flow constraints

# Functional mode, from the project's root where the flow runs
source constraints/tincal_rdu.func.sdc

# Test controls
# Hold repair must also cover the shift mode, so the shift enable and the
# scan ports are freed from the functional case analysis and exception.
# Sign-off holds them again in each of its modes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]

# Scan chains
# The ports keep only the tester's hold side, as in the shift mode: inputs
# change no earlier than the clock and outputs are sampled at it. Shift
# setup is met at the tester's period and checked by the shift mode, and
# at the functional period it would only draw setup repair onto the chains'
# ends.
set core_chains_in {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_chains_in "scan_in\[$chain\]"
}
set_input_delay {*}$core -min 0 [get_ports $core_chains_in]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[16]}]
# Shift setup at the scan outputs is for the shift mode to time, at the
# tester's period.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Core reset release
# In the shift mode the tester drives core_rst_n in step with core_clk, and
# the reset synchronizer's clear pins, which take the pin directly in both
# modes, then have a removal check against their clock (run
# tincal_rdu-signoff-5 missed it by 15.5 ps at FF). The functional mode cuts
# hold from the pin, since the release is resynchronized there; the flow
# keeps the shift mode's tester timing instead, so that hold repair covers
# that removal check.
unset_path_exceptions -hold -from [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
