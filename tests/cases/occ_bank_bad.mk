include flow/occ_bank.mk

# Each override breaks one bank target.
MAX_ROUTING_LAYER := M6
SCAN_CHAINS := 3
MACRO_HALO := 3.0
PIN_LAYER := M4
