# REVISION ECO1120
# The base's netlist, tree, macros and pins stay as they are. The core
# clock closes at 892.9 ps, and every port budget keeps its percentage,
# since the SDC derives them from the period. Each round is one repair
# session and one route session of flow/eco.tcl, timed from the extraction
# of the round before.
PERIOD := 892.9
JUDGE_PERIOD := 892.9
ECO_REPAIR := 1
ECO_ROUNDS := 1

# The top's rounds take the revision's bank.
BANK_DIR := build/occ_bank_eco1120
