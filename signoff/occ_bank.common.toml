# PORT BUDGETS
# Bank inputs and outputs are registered inside the bank within 15% of the
# period, so 85% lies outside. The queue write comes from slice registers
# beside the bank's pins and leaves 30% inside, as does the reset, and the
# read request 20%. The read request leaves a register of the top's read
# stage and crosses the spine before it reaches a bank, so the bank counts
# its hold from 5% of the period. The queue write passes the slice
# register's clock-to-output and a pin driver, so the bank counts its hold
# from 2% (the constraints give the reasons and figures). Scan ports hop
# straight between neighbouring banks and take half the period each side.
[[timing.port]]
name = ["qin_*"]
modes = ["func", "shift"]
input_pct = [2, 70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "shift"]
input_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rdq_*"]
modes = ["func", "shift"]
input_pct = [5, 80]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 85]
output_pct = [0, 85]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL declares the scan ports and ties scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the plan gives every bank partition a test_mode port; the bank's reset arrives synchronized and is synchronous inside, so the bank has no synchronizer for test_mode to bypass"
