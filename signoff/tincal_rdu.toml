include = ["signoff/tincal_rdu.limits.toml", "signoff/tincal_rdu.common.toml"]
design = "design.json"

# Readout rate and core resets in a readout, the tests of the rounding
# unit's capture stage (DR-12). The design's bench holds its twelve runs.
[[extra_bench]]
top = "tincal_rdu_tb"
files = ["tb/tincal_rdu_tb.sv"]
plusargs = ["+test=readout_rate", "+test=readout_reset"]

[files]
synth = "build/tincal_rdu/results/asap7/tincal_rdu/base/1_2_yosys.v"
odb = "build/tincal_rdu/results/asap7/tincal_rdu/base/6_final.odb"
gds = "build/tincal_rdu/results/asap7/tincal_rdu/base/6_final.gds"

