# Sign-off settings that follow the implementation of prs, shared by the
# released database and its ECO

# Macro models: the kit ships none for two of them and an OR-writing one for the third
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/prs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prs_capture.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"

# Budgets of the ports that the specification leaves to the block. The reset
# and the scan data of clk get half the clk period outside, chain 27 and
# hresetn get the AHB-Lite budget, and in shift every test port gets half of
# the 10 ns period. The functional ports keep their budgets in shift.
[[timing.port]]
name = ["rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 0.53333]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.53333]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.53333]

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["fld_*"]
modes = ["shift"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.69]

[[timing.port]]
name = ["h*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["rst_n", "scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Crossings between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cmd_req", "u_cfg.cmd_ack", "u_cfg.core_ready", "u_mbist.bist_busy", "u_mbist.bist_done"]
reason = "four-phase command request and acknowledge, and the status bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.data_hi", "u_ahb.data_lo", "u_ahb.cmd_word"]
to = ["u_cfg.tbl_data", "u_cfg.op", "u_cfg.tbl_bank", "u_cfg.tbl_index"]
reason = "held command registers, stable from a cycle of hclk before the request rises until the acknowledge is seen; the clk side copies them on the edge that takes the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.cmd_error"]
reason = "set with the acknowledge and held while it is high; the hclk side reads it only once the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_fail"]
to = ["u_ahb.fail_bits"]
reason = "fail bits are stable while BIST done is high; the hclk side captures them when the synchronized done rises"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ are handled alike, and so are IDLE and BUSY, so the slave reads only htrans[1]"
