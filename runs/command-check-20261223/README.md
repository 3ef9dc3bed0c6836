# Command check: measured pass rate of misaligned pairs

`build/model/bin/wtu-command-check` (default 2^24 pairs a kind, seed 1) and the same tool
with `--pairs 1048576 --plant`, built by `make` from commit 83f74fa (model/tools and
model/src unchanged since). The tool runs random command format 2 pairs through the
parser model of the C++ model with words dropped and format 1 words put in, and judges
each misaligned pair by the CRC-16 check alone and by the check and the op field, as the
specification's section on the command check gives. The expected rate is 2^-16
(1.526e-05) for the check and 2^-16 x 2/16 (1.907e-06) where the op field is random.
The RTL follows the same rule: unit-command-check and unit-bridge (random misaligned words
at the pins) compare it with their own copy of the rule; they do not measure a rate.

Clean run, 138,427,620 commands and 293,634,055 words, 10 s of the tool:

| first word of the pair | judged | pairs | passed | rate | 95 % interval | expected | 99.9 % acceptance | result |
|---|---|---|---|---|---|---|---|---|
| data word (its first word lost) | check | 25166820 | 412 | 1.637e-05 | 1.483e-05 to 1.803e-05 | 1.526e-05 | 1.275e-05 to 1.788e-05 | inside |
| data word (its first word lost) | check and op | 25166820 | 47 | 1.868e-06 | 1.372e-06 to 2.483e-06 | 1.907e-06 | 1.073e-06 to 2.861e-06 | inside |
| first word (its data word lost) | check | 25167472 | 414 | 1.645e-05 | 1.490e-05 to 1.811e-05 | 1.526e-05 | 1.275e-05 to 1.788e-05 | inside |
| first word (its data word lost) | check and op | 25167472 | 414 | 1.645e-05 | 1.490e-05 to 1.811e-05 | 1.526e-05 | 1.275e-05 to 1.788e-05 | inside |
| stale format 1 word | check | 16777216 | 258 | 1.538e-05 | 1.356e-05 to 1.737e-05 | 1.526e-05 | 1.222e-05 to 1.848e-05 | inside |
| stale format 1 word | check and op | 16777216 | 37 | 2.205e-06 | 1.553e-06 to 3.040e-06 | 1.907e-06 | 8.941e-07 to 3.099e-06 | inside |
| stale format 1 word, [15:12] 1 or 2 | check | 16782120 | 253 | 1.508e-05 | 1.328e-05 to 1.705e-05 | 1.526e-05 | 1.222e-05 to 1.847e-05 | inside |
| stale format 1 word, [15:12] 1 or 2 | check and op | 16782120 | 253 | 1.508e-05 | 1.328e-05 to 1.705e-05 | 1.526e-05 | 1.222e-05 to 1.847e-05 | inside |

Aligned pairs 104,869,838, every one executed. Every rate lies inside its 99.9 %
acceptance band, and the tool prints `command check: pass`.

The stale format 1 words are the words that a bridge reset between the two words of a
staging write leaves behind (review row R40). With random [15:12] they pass the check at
1.54e-05 (258 of 16,777,216) and the check and the op field at 2.2e-06 (37), within the
band for a random op field; those whose [15:12] is 0, such as R40's own word 0x5A10_0002,
are always refused by the op field (r45_stale_command at the top level). Those with
[15:12] of 1 or 2 pass both at 1.51e-05 (253 of 16,782,120), the 2^-16 of the format.

The planted run ignores check bit 15; three rows fall outside their bands and the tool
exits with status 1 and `command check: FAIL`:

| first word of the pair | judged | pairs | passed | rate | 95 % interval | expected | 99.9 % acceptance | result |
|---|---|---|---|---|---|---|---|---|
| data word (its first word lost) | check | 1570674 | 51 | 3.247e-05 | 2.418e-05 to 4.269e-05 | 1.526e-05 | 6.367e-06 to 2.674e-05 | outside |
| data word (its first word lost) | check and op | 1570674 | 7 | 4.457e-06 | 1.792e-06 to 9.182e-06 | 1.907e-06 | 0.000e+00 to 6.367e-06 | inside |
| first word (its data word lost) | check | 1572227 | 52 | 3.307e-05 | 2.470e-05 to 4.337e-05 | 1.526e-05 | 6.360e-06 to 2.671e-05 | outside |
| first word (its data word lost) | check and op | 1572227 | 52 | 3.307e-05 | 2.470e-05 to 4.337e-05 | 1.526e-05 | 6.360e-06 to 2.671e-05 | outside |
| stale format 1 word | check | 1048576 | 25 | 2.384e-05 | 1.543e-05 to 3.520e-05 | 1.526e-05 | 4.768e-06 to 2.956e-05 | inside |
| stale format 1 word | check and op | 1048576 | 1 | 9.537e-07 | 2.414e-08 to 5.314e-06 | 1.907e-06 | 0.000e+00 to 7.629e-06 | inside |
| stale format 1 word, [15:12] 1 or 2 | check | 1049485 | 31 | 2.954e-05 | 2.007e-05 to 4.193e-05 | 1.526e-05 | 4.764e-06 to 2.954e-05 | inside |
| stale format 1 word, [15:12] 1 or 2 | check and op | 1049485 | 31 | 2.954e-05 | 2.007e-05 to 4.193e-05 | 1.526e-05 | 4.764e-06 to 2.954e-05 | inside |

The model tools' self-test in `make test` runs the same tool with 4,194,304 pairs a kind
and with the plant, and fails if the clean run fails or the planted run passes.
