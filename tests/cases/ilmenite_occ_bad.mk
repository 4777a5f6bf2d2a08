include flow/ilmenite_occ.mk

# Each override breaks one top target.
BANK_CHANNEL := 12.5
MAX_ROUTING_LAYER := M8
