include = ["signoff/occ_bank.limits.toml", "signoff/occ_bank.common.toml"]
design = "designs/occ_bank.json"

[files]
synth = "build/occ_bank/1_synth.v"
odb = "build/occ_bank_eco1120/final.odb"
gds = "build/occ_bank_eco1120/final.gds"

[[macro]]
name = "fakeram_256x128"

# MODES
# The revision's core period in the functional mode. The SDC derives every
# port budget from it, and the shift mode keeps its own.
[[mode]]
name = "func"
sdc = ["constraints/occ_bank.func.sdc"]
vars = { PERIOD = "892.9" }

[[mode]]
name = "shift"
sdc = ["constraints/occ_bank.shift.sdc"]

# FROZEN NETLIST
[frozen]
start = "build/occ_bank/final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the revision is closed by timing ECO on the base's routed bank, with sizing, threshold swaps, buffers on data nets and moves only"

# REVISION GOALS
[[goal]]
figure = "period_core_clk_ns"
max = 0.8929

[[goal]]
figure = "disturbance"
value = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.03

# POWER
# The workload runs at the revision's core period. The bench takes the first
# period_ns that it is given.
[power]
workload = "test=workload,seed=1 +period_ns=0.8929"
