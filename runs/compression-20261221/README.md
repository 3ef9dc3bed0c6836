# Compression figures of the coded format

We measured how well the coded format compresses each activity class, and where each class falls against the bridge and SRAM limits. The figures come from the bit-exact coder model through `make model-figures`, which runs `build/model/bin/wtu-figures --cycles 1000000 --seed 1` from the model sources that were then committed as 1383a44. Each row codes one port for 1,000,000 cycles with the stimulus generator of the model and ends with a flush pass. Both ports are taken to carry the same activity.

## Thresholds

Both ports carry 2 x 4,096 bits x 2 M cycles/s = 16.38 Gb/s. We leave 1 % of the 2.2 Gb/s bridge to register and event packets, so 2.178 Gb/s remain for page packets. A page closed by fill holds 7,963 to 8,046 code bits, and the lowest code share over that range (7,969 bits) is 96.9 % of a packet (4 header, 250 body and 3 packet words) and 98.0 % of the 254 words stored in the SRAM. This gives:

| Limit | Code rate | Compression |
|---|---|---|
| No stall (bridge) | 2.178 x 0.969 = 2.110 Gb/s | 7.76:1 |
| SRAM writes | 3.8 x 0.980 = 3.725 Gb/s | 4.40:1 |

A row is "no stall" when both ports' packet words fit in 2.178 Gb/s, "ring absorbs" when only the SRAM writes (trimmed pages) fit in 3.8 Gb/s, and "stalls" otherwise.

## Results

Rates are the chance that a signal toggles in a cycle. Code bits count the codes only, wire bits add page headers, padding to whole words and packet words.

| class | rate % | toggles/cycle | code bits/cycle | code ratio | wire bits/cycle | wire ratio | overhead % | pages/cycle | both ports |
|---|---|---|---|---|---|---|---|---|---|
| idle | 0 | 0.00 | 0.02 | 180791:1 | 0.04 | 105263:1 | 41.8 | 0.00006 | no stall |
| toggle | 100 | 4096.00 | 4224.00 | 1.0:1 | 4349.89 | 0.9:1 | 2.9 | 0.52896 | stalls |
| sparse | 0 | 0.00 | 0.02 | 180791:1 | 0.04 | 105263:1 | 41.8 | 0.00006 | no stall |
| sparse | 0.1 | 4.10 | 82.84 | 49.4:1 | 85.35 | 48.0:1 | 2.9 | 0.01034 | no stall |
| sparse | 0.3 | 12.29 | 190.32 | 21.5:1 | 196.10 | 20.9:1 | 2.9 | 0.02371 | no stall |
| sparse | 1 | 40.96 | 493.38 | 8.3:1 | 508.35 | 8.1:1 | 2.9 | 0.06141 | no stall |
| sparse | 2 | 81.93 | 800.27 | 5.1:1 | 824.50 | 5.0:1 | 2.9 | 0.09960 | ring absorbs |
| sparse | 3 | 122.89 | 1058.72 | 3.9:1 | 1090.67 | 3.8:1 | 2.9 | 0.13179 | stalls |
| sparse | 10 | 409.61 | 2786.96 | 1.5:1 | 2870.48 | 1.4:1 | 2.9 | 0.34743 | stalls |
| sparse | 30 | 1228.82 | 4223.13 | 1.0:1 | 4349.46 | 0.9:1 | 2.9 | 0.52851 | stalls |
| sparse | 100 | 4096.00 | 4224.00 | 1.0:1 | 4349.89 | 0.9:1 | 2.9 | 0.52896 | stalls |
| edge | 0 | 0.00 | 0.02 | 180791:1 | 0.04 | 105263:1 | 41.8 | 0.00006 | no stall |
| edge | 0.1 | 0.26 | 6.22 | 659:1 | 6.41 | 639:1 | 3.1 | 0.00082 | no stall |
| edge | 0.3 | 0.77 | 16.42 | 249:1 | 16.92 | 242:1 | 3.0 | 0.00207 | no stall |
| edge | 1 | 2.56 | 47.12 | 86.9:1 | 48.54 | 84.4:1 | 2.9 | 0.00590 | no stall |
| edge | 2 | 5.12 | 81.61 | 50.2:1 | 84.08 | 48.7:1 | 2.9 | 0.01019 | no stall |
| edge | 3 | 7.68 | 110.81 | 37.0:1 | 114.16 | 35.9:1 | 2.9 | 0.01382 | no stall |
| edge | 10 | 25.56 | 283.61 | 14.4:1 | 292.19 | 14.0:1 | 2.9 | 0.03534 | no stall |
| edge | 30 | 76.44 | 606.32 | 6.8:1 | 624.70 | 6.6:1 | 2.9 | 0.07556 | ring absorbs |
| edge | 100 | 252.00 | 1186.00 | 3.5:1 | 1222.33 | 3.4:1 | 3.0 | 0.14766 | stalls |

## Notes

- Sparse activity stays below the no-stall threshold up to about 1 % of signals per cycle (41 changes per port, 8.3:1) and passes the SRAM limit between 2 % and 3 %. A change costs about 12 bits there, the sparse position plus its share of runs and code headers.
- At 30 % every bank has more than 8 changes, so sparse activity codes like the toggle class: 64 literals of 66 bits, 4,224 bits per cycle, slightly more than the raw 4,096.
- Edge activity concentrates changes on two bits per bank and on two banks, so it stays above the no-stall threshold up to 10 % and needs the ring at 30 %.
- Page and packet overhead is 2.9 % to 3.1 % of the wire bits whenever pages fill. The idle rows have no full pages, and their overhead is the closing flush pages.
- The thresholds repeat the specification's derivation (7.8:1 and 4.4:1). The requirements' figure of about 7:1 leaves out page and packet words and the register allowance.
- These are model figures. No RTL or hardware run has measured these rates yet, and other seeds were not run for this table.
