# Whole design with the reset copies and the receive fixes

`make full-record` from a clean clone of commit 059f2eb, seeds 1 to 4 side by side, one
core each, 06:49 to 07:44 UTC. Yosys 0.69+post, nextpnr-ecp5 0.11.1. The RTL against
release 1.2 (commit 6e7f769): the symbol flag's spacing in the receiver, the skid
buffer's Gray-coded commit count, cen_n reset low, the reset copies of the design
review's R59 and R62, and the flush reader's register on the ring's slot flag. The
machine also ran top-level and unit testbenches during the run. `full-record.md` is the
summary that the run wrote; `placement.png` is seed 1.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.2, worst seed |
|---|---|---|---|---|---|---|
| core_clk | 100 | 129.3 | 116.3 | 128.0 | 125.7 | 121.5 |
| sram_clk | 133.33 | 138.4 | 147.2 | 147.7 | 136.3 | 139.5 |
| reg_clk | 50 | 84.2 | 81.6 | 86.2 | 76.9 | 85.3 |
| bridge_pll_clk | 100 | 136.8 | 133.9 | 136.7 | 141.8 | 129.8 |
| rx0_clk | 150.01 | 169.8 | 170.2 | 168.6 | 162.6 | 184.1 |
| rx1_clk | 150.01 | 175.4 | 180.0 | 162.4 | 166.8 | 170.8 |
| worst hold slack, ns | > 0 | 0.317 | 0.317 | 0.317 | 0.317 | 0.317 |
| smallest crossing margin, ns | > 0 | 0.58 | 0.71 | 1.12 | 0.38 | 0.46 |
| place and route, min | | 44.3 | 38.3 | 40.7 | 48.4 | 56 to 84 |

Every seed passes the nextpnr, report, crossing, hold and placement checks, and seed 1
packs. 41,609 LUT4 in the unit table (43,993 TRELLIS_COMB after packing), 44,896 FF,
182 of 208 EBRs. All 49 crossings of the clock and reset plan are within their bounds on
every seed. The smallest margin is the sram reset into the core reset copy on seed 4
(5.12 ns against 5.5 ns). sram_clk keeps 2.2 % of margin on
seed 4, the smallest of any clock.

## Run before the slot flag register

A first run on commit 9549f82 (the reset copies without the event FIFO's wait and
without the slot flag register) was stopped after two seeds had routed:

```
seed 1  sram_clk  135.03 MHz  target 133.33 MHz  PASS
seed 2  ERROR: Max frequency for clock '$glbnet$sram_clk': 130.17 MHz (FAIL at 133.33 MHz)
seed 3  legaliser silent for 20 minutes, stopped by the flow (status 143)
```

Both routed seeds had the same critical path: the page ring's ring_slot_free flop
(X87/Y13 on seed 2) through 4.24 ns of routing to the flush reader's take decision and
its candidate flops (X55/Y71), 7.68 ns in all. The flag also feeds the ring writer
beside the page ring, so the placer keeps it there. The flush reader now registers its
own copy, which a page start reaches a cycle later, after the reader has already waited
for its page's last word. On this run sram_clk's critical paths lie elsewhere (on seed 4, the drain reader into
the controllers' read queues), and seeds 2 and 3 reach 147 MHz. Seed 3's legaliser finished on this
netlist; its stall on the first one is the known legaliser stall of the README.
