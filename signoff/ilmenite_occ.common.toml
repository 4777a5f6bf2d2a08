# PORT BUDGETS
# The functional budgets are the specification's. Scan ports take half the
# period of their chain's clock on each side, and shift mode keeps the
# functional percentages at its own period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["upd_*", "rdq_*", "rdo_*", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cam_in_*"
modes = ["shift"]
input_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cam_out_*"
modes = ["shift"]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL chains the banks and ties the rest low"

# CROSSINGS
# The three clocks are asynchronous. The register port hands a request and
# its acknowledge across by two-stage synchronizers and moves address, data
# and read data as held words.
[[crossing]]
scheme = "synchroniser"
from = ["core_ack", "reg_request"]
reason = "request (reg_clk) and acknowledge (core_clk) are levels of a four-phase handshake, each taken by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_held_we", "reg_held_addr", "reg_held_wdata"]
reason = "captured on the reg_clk side when the request rises and held until the next request; the core reads them only after its synchronizer has seen the request"

[[crossing]]
scheme = "qualified"
from = ["core_rdata"]
reason = "the core holds read data from its acknowledge until it sees the request low; the reg_clk side loads it once, at the edge where the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.sync_stage"]
modes = ["func"]
reason = "asserted asynchronously, released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.u_sync.sync_stage"]
modes = ["func"]
reason = "asserted asynchronously, released through the reg_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cam_rst_n"]
to = ["u_cam_reset.sync_stage"]
modes = ["func"]
reason = "asserted asynchronously, released through the cam_clk reset synchronizer"
