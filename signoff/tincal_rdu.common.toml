# Tincal-RDU top, sign-off settings of the frozen design and its ECOs

# The top is four partitions and 45,000 cells of its own: every tool's
# time-out is tripled.
patience = 3

# Folder of the partition's abstract and timing views; -D partition_views=...
# points a run at another copy.
[vars]
partition_views = "build/rdu_partition/views"

[[mode]]
name = "func"
sdc = ["constraints/tincal_rdu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tincal_rdu.shift.sdc"]

# Port budgets that the specification leaves to the implementation: the bus
# reset in functional mode, and every port in shift mode, where the
# functional ports keep their functional budgets.
[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rdu_partition"
lef = "$partition_views/rdu_partition.lef"
gds = "$partition_views/rdu_partition.gds"
lib = { slow = "$partition_views/rdu_partition_slow.lib", typical = "$partition_views/rdu_partition_typ.lib", fast = "$partition_views/rdu_partition_fast.lib" }

# SWEEP_LIMIT handshake into core_clk, and the status acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.config_req", "u_config_cdc.status_ack"]
to = ["u_config_cdc.u_config_req_sync.meta", "u_config_cdc.u_status_ack_sync.meta"]
reason = "request and acknowledge of the four-phase handshakes, each through a two-stage rdu_sync in core_clk"

# Acknowledge, load flag, status request and core reset state into fab_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.config_ack", "u_config_cdc.config_loaded", "u_config_cdc.status_req", "u_core_reset_sync.stage[1]"]
to = ["u_config_cdc.u_config_ack_sync.meta", "u_config_cdc.u_config_loaded_sync.meta", "u_config_cdc.u_status_req_sync.meta", "u_config_cdc.u_core_ready_sync.meta"]
reason = "handshake acknowledge, the core side's load flag, the status request and the synchronized core reset, each through a two-stage rdu_sync in fab_clk"

# Data words held while their request is up
[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.config_data"]
to = ["u_config_cdc.sweep_limit_core"]
reason = "SWEEP_LIMIT loads on the fab_clk edge at which the request rises and holds until the acknowledge has fallen. The core side takes it only at its third core_clk edge after the request reaches the first synchronizer stage, at least two core_clk periods later, and set_max_delay of one core_clk period bounds the data path, so the word has settled when it is taken"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.status_hold"]
to = ["u_config_cdc.fab_busy", "u_config_cdc.fab_errors", "u_config_cdc.fab_events"]
reason = "the status snapshot loads on the core_clk edge at which the request rises and holds until the acknowledge has fallen. The fab side takes it only at its third fab_clk edge after the request reaches the first synchronizer stage, at least two fab_clk periods later, and set_max_delay of one core_clk period bounds the data path, so the snapshot has settled when it is taken"

# Core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-stage rdu_reset_sync in core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the core reset in step with core_clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout: each partition's chain runs on from scan_in[k] as in the RTL through the top's flops to scan_out[k], and chain 16 joins scan_in[16], which the RTL leaves unread, to scan_out[16], which it ties low"

# AHB-Lite slave
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and always answers OKAY, so HREADYOUT is always 1 and HRESP always 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "every transfer is a 32-bit access to the register at HADDR[11:2], and the slave ignores HSIZE, HBURST, HPROT and HADDR[1:0]"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken when HTRANS[1] is 1, which covers NONSEQ and SEQ and leaves out IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]",
  "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
  "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
  "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
  "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SWEEP_LIMIT is the only writable register and holds bits [4:0], its bits [31:5] read 0, and writes to every other offset are ignored"

# Result port
[[allow]]
what = "constant_output"
names = ["res_index[0]", "res_index[1]"]
reason = "beat j of a readout carries res_index = 4j, so its two low bits are always 0"
