First synthesis
===============

Both levels were synthesized at full size with ``SLOTS`` = 24, the slow corner's Liberty and the kit's technology LEF, from the RTL of commit 43e270a (partition) and 34f856c (top). Registers are kept as written, so that each bank's copy of a field can sit at its own SRAM.

=============  =======  ==============  ======  =====  ========  ====  ========  ===============
Level          Cells    Specification   Logic   Flops  Buffers   Ties  Macros    Cell area (um2)
=============  =======  ==============  ======  =====  ========  ====  ========  ===============
hsa_station    10,657   13,000          6,556   3,834  261       2     4 SRAMs   273,646
hsa_top        5,416    12,000          2,769   2,209  432       2     4 blocks  148,682
=============  =======  ==============  ======  =====  ========  ====  ========  ===============

The partition is 18% under its estimate of 13,000 cells, at the top of the accepted slot range, so ``SLOTS`` stays at 24: every smaller value moves the count further from the estimate. The locked ceilings (26,000 and 24,000 synthesized cells, with the sign-off size check allowing 1.5 times that) leave room at both levels. The top is 55% under its estimate. Most of its cells are the four link input registers (532 flops) and the frame builder (1,656 flops), which delays frames unsorted and sorts them just before they leave.

The partition has 3,834 flops against an estimate of 3,550. The extra flops are the one-hot displaced-owner result of each bank (72) and the 52-stage window delay line (312 against 250). With scan flops the four chains hold 959, 959, 959 and 957 flops, 4% under the limit of 1,000.
