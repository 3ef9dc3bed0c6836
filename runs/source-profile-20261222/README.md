# Changes per bank and cycle of the random literal profile

What was run: literal_mean.cpp (this folder), linked with the model library of the commit
that records it (`make model-lib`, then
`g++ -O2 -std=c++17 -Imodel/include literal_mean.cpp build/model/libwtu.a`). It counts the
bits that differ between the words of neighbouring cycles of profile 4 for 20,000 cycles
from 2^47 + 1 and all 64 banks, for four seeds.

    seed 1: mean changes 31.010, fewest 12, over 1280000 bank-cycles
    seed 2: mean changes 31.006, fewest 12, over 1280000 bank-cycles
    seed 3735928559: mean changes 30.531, fewest 11, over 1280000 bank-cycles
    seed 12345: mean changes 31.180, fewest 12, over 1280000 bank-cycles

The mean is about 31, not the 32 of independent words: the three rounds of the generator
leave the words of neighbouring cycles slightly alike. The fewest changes seen, 11, is
above the 8 at which a cycle stops coding as SPARSE, so every bank-cycle of these samples
codes as a literal, which is what the profile is for.
