# Runs on either side of the no-stall threshold

The specification puts the no-stall threshold at 7.83:1 (design review, R37), and no run had
been made between 7.83:1 and 7.9:1. The top-level testbench's sparse scenario was run at
three loads for 20,000 frames a port at 2 M cycles/s (about 10 ms), with the ring level
sampled every 50 us and a straight line fitted to it. The code ratios are the model's for
the stimulus generator at each fraction (20,000 cycles a port). The runs were made in a separate work tree
with the RTL of commit e15648d and the testbench's slope bounds as they were committed with
this record (the bounds were not yet committed at e15648d).

| Run | Fraction | Code ratio | Credit drops | Bridge words | Ring level (start, end, peak) | Fitted slope |
|---|---|---|---|---|---|---|
| rate_between | 11,300 | 7.86:1 | 0 and 0 | 2.086 Gb/s | 0, 58, 64 pages | -1 pages/s |
| rate_below | 11,500 | 7.76:1 | 0 and 0 | 2.101 Gb/s | 0, 39, 70 pages | 1,603 pages/s |
| past threshold | 13,200 | 7.04:1 | 0 and 0 | 2.109 Gb/s | 0, 286, 320 pages | 28,951 pages/s |

```
rate_between  FIGURE ring_level_slope               -1 pages/s
rate_between  FIGURE result                         PASSED
past          ERROR sparse: ring level slope 28951 pages/s above 500
```

At 7.86:1 no credit dropped and the ring level stayed flat, so the run passes with its
bound of 500 pages/s (`+max_slope=500`, in the long list as rate_between). The same bound
fails at fraction 13,200, which shows the check working. At 7.76:1 the fit rises by about
1,600 pages/s, near the 2,100 pages/s that the 0.8 % excess over 2.094 Gb/s predicts, but the
level swings by tens of pages as banks close together, so over 10 ms this is not a clean
separation, and rate_below carries no bound. No run is long enough to fill the ring (about
41 ms at the SRAM limit), so none of the three could stall. The bridge model delivered at most 2.109 Gb/s of words
(at 7.04:1), so at 7.76:1 it was within 0.4 % of saturation.
