# Liveness read from the owner's own claim record, as an indexed select: an owner that the
# memory holds as unknown then makes the bank's decision unknown.
s/owner_live\[slot\] = claim_match\[slot\] && entry_owner == SLOT_BITS'(slot);/owner_live[slot] = entry_owner == SLOT_BITS'(slot) \&\& claim_held[compare_parity][entry_owner] \&\& claim_wire[compare_parity][entry_owner] == compare_wire;/
