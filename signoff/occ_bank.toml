include = "signoff/occ_bank.limits.toml"
design = "designs/occ_bank.json"

[files]
synth = "build/occ_bank/1_synth.v"
odb = "build/occ_bank/final.odb"
gds = "build/occ_bank/final.gds"

[[macro]]
name = "fakeram_256x128"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/occ_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_bank.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL declares the scan ports and ties scan_out low"
