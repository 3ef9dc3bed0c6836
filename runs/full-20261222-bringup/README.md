# Whole design with the bring-up logic, first place and route

We ran `make full-record` (four seeds side by side, one core each, static placer, the
floorplan of the floorplan document) on the RTL of commit 9e542a7, with the unit table
script's prefixes for the pattern source, SRAM test engines and status added in the work
tree. Tools: Yosys 0.69+post (read_slang), nextpnr-ecp5 0.11.1, ecppack from Project Trellis
1.4-12-ge821bcb. The machine also ran long simulations, so the times are longer than on an
idle machine. Synthesis gave 41,440 LUT4 (carries and distributed RAM counted), 45,114 FF
and 180 EBR.

## Results

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | stopped | 128.3 | 131.4 | 131.0 |
| sram_clk | 133.33 | stopped | **130.4** | 139.7 | 140.1 |
| reg_clk | 50 | stopped | 86.7 | 87.8 | 85.9 |
| bridge_pll_clk | 100 | stopped | 137.7 | 140.8 | 137.4 |
| rx0_clk | 150 | stopped | 205.2 | 202.6 | 214.0 |
| rx1_clk | 150 | stopped | 181.2 | 184.6 | 204.5 |
| worst hold slack, ns | > 0 | - | 0.317 | 0.317 | 0.317 |
| smallest crossing margin, ns | > 0 | - | 1.18 | 1.39 | 0.92 |
| place and route, min | | 90.0 (limit) | 54.5 | 70.7 | 85.9 |

Seeds 3 and 4 meet every clock, hold and crossing bound. Seed 2 misses sram_clk by 2.2 %.
Seed 1, the committed seed, placed in about 15 minutes and was stopped by the 90-minute
limit in routing, so nothing was packed.

## Causes

Seed 2's sram_clk path (7.67 ns) runs in the flush reader from the ring writer's ready,
through the output queue's pop, into the 5-bit level adder and back to a flop. 4.8 ns of it
is routing between the ring writer and the flush reader:

```
routing   2.103  3.715  ...page_stager.reader.page_last_LUT4_A... -> ...reader.output_pop_PFUMX_Z_BLUT_LUT4_Z.M
routing   1.859  5.767  ...reader.output_pop_PFUMX_Z_BLUT_LUT4_Z -> ..._CCU2C_S1_A0_LUT4_Z.D
logic     0.355  7.167  ..._CCU2C_S1$CCU2_COMB0 -> ...FCO
```

On seeds 3 and 4 the worst sram_clk path is the flush reset into the page RAMs' read_zero
(7.1 ns, 6.5 ns of it routing) and core_clk's is the pattern source's first round or a core
reset fan-out, both with margin.

Seed 1's router (router1) kept about 124,000 arcs unrouted from its 150,000th iteration on,
ripping up about half of what it routed, at 1,300 s per thousand iterations. In the earlier
unrecorded run on commit 6f9c4d3 the same seed was taken to stall in the legaliser; this
run shows it placing normally and stalling in routing.

## What followed

- The flush reader's pop now only enables flops and selects values formed from flops (the
  level plus and minus one, the next read address and a registered non-empty flag), so no
  adder follows the ring writer's ready.
- The ZBT controllers' write FIFO reads through the block RAM's output register, which the
  SRAM test engine's out-of-context run needed (runs/ooc-sram-test-20261222).
- The whole-design flow takes the router from PNR_ROUTER, so that router2 can be tried on
  the seed that router1 does not finish.

`placement.png` is seed 3's placement, drawn from nextpnr's routed JSON.
