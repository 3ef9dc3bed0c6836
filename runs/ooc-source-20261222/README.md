# Pattern source and source selection, out-of-context timing

We timed the new pattern source on its own (`make ooc-source`) and in the unit of one skid
buffer, the source, port admission and coder lane 0 (`make ooc-rx-core`, which now holds the
source), at 133.33 MHz on core_clk and 200 MHz on rx_clk. All runs used Yosys 0.69+post,
nextpnr-ecp5 0.11.1, the heap placer and seeds 1, 2 and 3 side by side. "Before" is a clean
export of commit e15648d.

## First trial

Every seed met its targets, but the core_clk figures of the combined unit fell from between
153 and 167 MHz to between 140 and 148 MHz. On seeds 1 and 2 the worst path ran from admission's
state through the switch decision to the enables of the source's captured configuration and
cycle counter, about 120 flops, with 5.2 ns of its 6.8 ns in routing:

```
seed1 posedge core_clk -> posedge core_clk: 6.78 ns (1.60 logic, 5.18 routing, 7 logic steps)
  from admission.visit_valid_TRELLIS_FF_Q.Q to source.word_..._TRELLIS_FF_Q.CE
```

The cycle counter and the pacing counter also stepped on the take itself, so admission's
ready reached their 64 enables in the same cycle.

## Changes

- Admission registers the start pulse, so the source captures its configuration in the cycle
  after the switch. The gap pass of the switch waits that cycle for the base cycle.
- The source registers the takes of pair 0 and pair 31 and steps its cycle counter and
  reloads its pacing counter one cycle later. The reload is one cycle shorter, so the frame
  period is unchanged. Admission's ready now reaches only the output buffer's pointers, its
  count, the pair index and the held flag.

The worst core_clk paths of the combined unit are now a generator round (6.29 ns, seed 1)
and two paths that the change does not touch: the skid buffer's read issue (6.52 ns, seed 2)
and the coder's half-full flag (6.27 ns, seed 3).

## Results

| Unit, version | core_clk, seeds 1/2/3 (MHz) | rx_clk (MHz) | LUT | FF |
|---|---|---|---|---|
| skid and admission, before | 153.1 / 166.5 / 166.6 | 233.3 / 254.1 / 232.6 | 5,285 | 5,824 |
| skid, source and admission, first trial | 147.5 / 146.5 / 139.6 | 243.8 / 245.2 / 215.0 | 7,238 | 6,622 |
| skid, source and admission, registered start and takes | 159.0 / 153.4 / 159.4 | 233.2 / 231.6 / 236.2 | 7,229 | 6,625 |
| pattern source, first trial | 160.6 / 167.0 / 165.8 | | 1,867 | 794 |
| pattern source, registered start and takes | 169.8 / 171.9 / 168.3 | | 1,868 | 796 |
| link_control with the new counters | 204.8 / 209.5 / 213.4 | | 1,093 | 633 |
| pattern source, stages that close up, valid gated by run | 164.3 / 169.1 / 172.1 | | 2,079 | 898 |

The source alone is 1,868 LUT4 equivalents (243 CCU2C, 1,332 LUT4) a port, against an
estimate of about 1,000. Its two generators, one for each bank of a pair, take about 1,150
of them: three 64-bit adders each and the two XOR layers of every round. The bank-word logic
(octet pick, background, profile choice) takes 358, measured by synthesising a copy without
it, and the output buffer's read select about 128. Without the multiplier that the requirements exclude there is no cheaper generator for
one pair per cycle, so we carry the figure as it is. Both ports add about 3,750 LUTs to the
35,663 of the last whole-design run.

## Stages that close up

The source's unit test found two faults: a pair was presented in the cycle after run fell,
and the first pair of a frame came one to three cycles late after a frame held at
admission, since the whole generator stopped while both output entries were full and the
pacing's empty stages stayed in it. Each generator stage now takes new contents when the
stage after it does or when it holds no pair, and pair_valid is gated by run. The last row
is `make ooc-source` after this change: the worst paths are a generator round (5.91 ns,
seed 2) and the generator's output into the buffer (6.09 ns, seed 1), 164 MHz or more
against 133.33. The unit grew by 211 LUT4 equivalents and 102 flops, which we have not
traced further.

## Not checked

- The whole design was not synthesised, placed or routed with the source.
- Out of context the clock is routed in fabric and no hold figures are reported.
