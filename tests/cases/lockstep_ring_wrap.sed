# The window ring wraps one entry early, so the late stages see every candidate one cycle too soon.
s/ring_pointer == RING_BITS'(RING_ENTRIES - 1)/ring_pointer == RING_BITS'(RING_ENTRIES - 2)/
