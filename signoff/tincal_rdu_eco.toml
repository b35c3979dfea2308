include = ["signoff/tincal_rdu.limits.toml", "signoff/tincal_rdu.common.toml"]
design = "build/eco_status/source/design.json"

# Readout rate and core resets in a readout (DR-12), and the status copies
# after a fabric reset alone, which the ECO mends
[[extra_bench]]
top = "tincal_rdu_tb"
files = ["build/eco_status/source/tb/tincal_rdu_tb.sv"]
plusargs = ["+test=readout_rate", "+test=readout_reset", "+test=fab_reset_status"]

[files]
synth = "build/tincal_rdu/results/asap7/tincal_rdu/eco_status/1_2_yosys.v"
odb = "build/tincal_rdu/results/asap7/tincal_rdu/eco_status/6_final.odb"
gds = "build/tincal_rdu/results/asap7/tincal_rdu/eco_status/6_final.gds"

# The frozen top's final database
[frozen]
start = "build/tincal_rdu/results/asap7/tincal_rdu/base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO swaps the AND2 that feeds the status acknowledge register for a NAND2 of the same width in place, and routes its nets again"
