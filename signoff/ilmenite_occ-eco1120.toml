# The bump feed points are generated from the top's power grid by
# scripts/bump_sources.tcl (see its header).
include = ["signoff/ilmenite_occ.limits.toml", "signoff/ilmenite_occ.bumps.toml", "signoff/ilmenite_occ.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/ilmenite_occ/1_synth.v"
odb = "build/ilmenite_occ_eco1120/final.odb"
gds = "build/ilmenite_occ_eco1120/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "occ_bank"
lef = "build/occ_bank_eco1120/views/occ_bank.lef"
gds = "build/occ_bank_eco1120/final.gds"
lib = { slow = "build/occ_bank_eco1120/views/occ_bank_slow.lib", fast = "build/occ_bank_eco1120/views/occ_bank_fast.lib", typical = "build/occ_bank_eco1120/views/occ_bank_typical.lib" }

# MODES
# The revision's core period in the functional mode. The SDC derives every
# port budget from it, and the shift mode keeps its own.
[[mode]]
name = "func"
sdc = ["constraints/ilmenite_occ.func.sdc"]
vars = { PERIOD = "892.9" }

[[mode]]
name = "shift"
sdc = ["constraints/ilmenite_occ.shift.sdc"]

# FROZEN NETLIST
[frozen]
start = "build/ilmenite_occ/final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the revision is closed by timing ECO on the base's routed top, with sizing, threshold swaps, buffers on data nets and moves only"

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
