include = ["signoff/occ_bank.limits.toml", "signoff/occ_bank.common.toml"]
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
