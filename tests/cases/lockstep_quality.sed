# A requester of equal quality takes the hit from its live owner.
s/compare_quality > entry_quality/compare_quality >= entry_quality/
