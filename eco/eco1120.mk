# REVISION ECO1120
# The base's netlist, tree, macros and pins stay as they are. The core
# clock closes at 892.9 ps, and every port budget keeps its percentage,
# since the SDC derives them from the period. Each round is one repair
# session and one route session of flow/eco.tcl, timed from the extraction
# of the round before.
PERIOD := 892.9
ECO_REPAIR := 1

# Setup is sized toward 878 ps, since the first round at 892.9 ps read +1.0
# ps on estimates for its rerouted nets and -6.5 ps once routed and
# extracted (bank, eco1120 round 1). A second round starts from that
# extraction.
JUDGE_PERIOD := 878
ECO_ROUNDS := 2

# The top's rounds take the revision's bank.
BANK_DIR := build/occ_bank_eco1120
