include = "signoff/ilmenite_occ.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ilmenite_occ/1_synth.v"
odb = "build/ilmenite_occ/final.odb"
gds = "build/ilmenite_occ/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "occ_bank"
lef = "build/occ_bank/views/occ_bank.lef"
gds = "build/occ_bank/final.gds"
lib = { slow = "build/occ_bank/views/occ_bank_slow.lib", fast = "build/occ_bank/views/occ_bank_fast.lib", typical = "build/occ_bank/views/occ_bank_typical.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ilmenite_occ.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilmenite_occ.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL chains the banks and ties the rest low"
