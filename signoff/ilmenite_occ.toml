# The bump feed points are generated from the top's power grid by
# scripts/bump_sources.tcl (see its header).
include = ["signoff/ilmenite_occ.limits.toml", "signoff/ilmenite_occ.bumps.toml", "signoff/ilmenite_occ.common.toml"]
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
