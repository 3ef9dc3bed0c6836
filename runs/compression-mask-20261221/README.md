# Compression figures of coded-format version 2

Coded-format version 2 adds the per-signal mask. The page header grows to 6 words (words 4 and 5 hold the bank's signal mask), so the body shrinks to 8,000 bits and a full page holds 7,899 to 7,982 code bits. We ran the model's compression table again to check the two thresholds of the specification (Budgets, Compression thresholds) against the format and to size the noisy activity that the mask is meant for.

The figures come from `make model-figures`, which runs `build/model/bin/wtu-figures --cycles 1000000 --seed 1` on the model sources of the version 2 change (committed with this record). Each row codes one port for 1,000,000 cycles and ends with a flush pass. Both ports are taken to carry the same activity. The run took 84 s.

## Thresholds

The tool works the thresholds out from the page format itself. It scans the fill range of a full page and takes the lowest code share, on the bridge for a packet of 6 header words, ceil(used/32) body words and 3 packet words, and in the SRAM for the whole 256-word page.

```
Full pages hold 7899 to 7982 code bits (format version 2, 6 header words, 8000 body bits).
No-stall threshold 7.83:1 (bridge 2.2 Gb/s, 1 % for registers, 96.1 % code share at 7905 bits, 257 packet words).
SRAM limit 4.47:1 (3.8 Gb/s of writes, 96.4 % code share at 7899 bits, 256 words per page).
```

These agree with the specification's 7.83:1 and 4.47:1 and with its arithmetic (2.178 x 0.961 = 2.094 Gb/s, 3.8 x 0.964 = 3.664 Gb/s). A separate recomputation gave the same figures, and also the page rates (463,867 pages/s written, 264,835 pages/s drained) and the 41 ms that the 8,192 ring slots last.

| Threshold | Version 1 (earlier record) | Version 2 |
|---|---|---|
| No stall, bridge | 7.76:1 (96.9 % at 7,969 bits) | 7.83:1 (96.1 % at 7,905 bits) |
| SRAM limit | 4.40:1 (98.0 %, trimmed pages) | 4.47:1 (96.4 %, whole pages) |

The earlier SRAM figure counted pages trimmed to their used words. The specification now counts every page as 256 words, because pages are written whole, and the tool follows it. Counted that way version 1 would give 97.2 %.

## Results

Every row of the earlier classes falls on the same side of both thresholds as in version 1. Wire bits per cycle rise by about 0.8 %, from the two extra header words and the smaller body.

| class | rate % | code ratio v1 | code ratio v2 | wire ratio v2 | both ports v2 |
|---|---|---|---|---|---|
| sparse | 1 | 8.3:1 | 8.3:1 | 8.0:1 | no stall |
| sparse | 2 | 5.1:1 | 5.1:1 | 4.9:1 | ring absorbs |
| sparse | 3 | 3.9:1 | 3.9:1 | 3.7:1 | stalls |
| edge | 30 | 6.8:1 | 6.8:1 | 6.5:1 | ring absorbs |
| toggle | 100 | 1.0:1 | 1.0:1 | 0.9:1 | stalls |

The noisy class is sparse activity plus three signals per bank that toggle every cycle, 192 of the 4,096 signals of a port. We chose 0.5 % for the sparse part. Unmasked, every bank codes a SPARSE of at least three positions every cycle, which stalls whatever the rate. With the noisy signals masked from the start the port codes at 14.8:1, well clear of the no-stall threshold.

| class | rate % | toggles/cycle | code bits/cycle | code ratio | wire ratio | pages/cycle | both ports |
|---|---|---|---|---|---|---|---|
| noisy | 0.5 | 211.53 | 1589.16 | 2.6:1 | 2.5:1 | 0.19943 | stalls |
| noisy masked | 0.5 | 211.53 | 277.13 | 14.8:1 | 14.2:1 | 0.03478 | no stall |

The toggle count includes the masked signals. A shorter run (200,000 cycles) over 0.1 % to 0.7 % gave masked ratios from 51:1 down to 11.3:1 and unmasked ratios from 2.74:1 down to 2.50:1.

## Not checked

These are model figures for one seed. No RTL or hardware run has measured these rates, and the mask pass's own cost (up to 64 pages closed per apply) is not part of any row, since every row masks from the start.
