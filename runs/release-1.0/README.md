# Release 1.0

`make release` ran from a clean clone of commit 9185f96 with a private build folder, from
19:43 to 20:55 on 2026-12-21, while the CI dry run of the commit before it shared the
machine for its first 10 minutes. The long top-level list ran ten at a time beside the
other runs, which ran one after another. `record.md` is the release record that
`scripts/release_record.py` wrote from the build folder, with every figure;
`placement.png` is the placement of the committed seed. Every run passed.

| Run | Result | Minutes |
|---|---|---|
| full-record | pass: all four seeds meet every clock, hold and every crossing bound; seed 1 packs | 21 |
| tb-top-coverage | pass: 94.7 % of 1,197 lines | 23 |
| tb-top-netlist | pass: sparse and pull on the synthesised netlist | 14 |
| tb-top-full | pass: 27 of 27 long runs | 62 |
| tb-top-netlist-plant | pass: the netlist with one coder LUT inverted fails sparse | 11 |
| fourstate, fourstate-plant | pass: no unknown control output; the unreset copy fails | 1 |

## Whole design

| Clock | Target (MHz) | Seeds 1 / 2 / 3 / 4 (MHz) |
|---|---|---|
| sram_clk | 133.33 | 139.5 / 147.7 / 149.5 / 137.8 |
| core_clk | 100 | 115.3 / 111.3 / 107.5 / 111.0 |
| rx0_clk | 150.01 | 205.1 / 193.1 / 203.0 / 213.6 |
| rx1_clk | 150.01 | 210.9 / 212.8 / 203.9 / 196.6 |
| bridge_pll_clk | 100 | 132.8 / 138.2 / 127.2 / 128.9 |
| reg_clk | 50 | 130.1 / 129.8 / 126.2 / 127.5 |

Worst hold slack 0.317 ns (sram_clk, fast corner, every seed); smallest crossing margin
1.11 ns (core to rx1, seed 4). 31,722 LUT4, 32,388 FF, 172 of 208 EBRs. Against the closed
run of 5c0d651 (runs/full-20261221-floorplan) sram_clk gained margin (worst seed 137.8
against 133.5 MHz) and core_clk lost some (worst 107.5 against 119.6 MHz). Both changed with
the floorplan script's corrected cluster vote, which moves 985 cells instead of 673, and
the flush mark's logic. The core_clk limit is a path from port 1's link monitor into the
receiver box (see the known issues in the README).

## Long runs

| Run | Frames a port | Figures from the testbench |
|---|---|---|
| rate_no_stall | 10,000 | 2.0000 M cycles/s a port, no credit drop, SRAM writes 1.907 Gb/s, bridge 1.872 Gb/s |
| rate_past_threshold | 10,000 | no credit drop in 5 ms, SRAM writes 2.265 Gb/s, bridge 2.014 Gb/s, ring rising 30,022 pages/s |
| sram_limit | 10,000 | SRAM writes 3.537 Gb/s, drain 2.069 Gb/s, bridge 2.082 Gb/s, no stall, ring 0 to 896 pages |
| sram_limit_high | 10,000 | SRAM writes 3.684 Gb/s, drain 2.073 Gb/s, no stall, ring 0 to 982 |
| sram_past_limit | 10,000 | SRAM writes 3.841 Gb/s, drain 2.078 Gb/s, no stall, ring 0 to 1,075 |
| ring_fill | 42,000 | ring peak 8,192 pages, 2 / 4 credit drops, 364 / 377 us of stall, every frame decoded |
| stall_ring | 10,000 | ring full under a bridge at a tenth of its rate, 81 credit drops a port, every frame decoded |
| hot_bank, r15_hot_bank | 10,000, 2,600 | 2.0000 M cycles/s, no stall |
| pull, dead_clock | 10,000 | caught in 1,196 ns and 696 ns, retrained in 30.1 us, one gap in port 0 only |
| toggle | 4,000 | 0.494 M cycles/s a port (stalled by the flush path), SRAM writes 4.044 Gb/s, every frame decoded |
| idle | 140,000 | no stall, every frame decoded; the run is long enough for every bank's pending idle run to reach its 65,535-cycle limit twice |

The other runs (sparse, edge, stall, chatter, crc, reset_core, reset_bridge,
bridge_unacked, r18_urgent, r19 to r21, r25_gap_cost, lanes_compare) pass with the figures
in `record.md`. Each run ends with the decoded traces against the stimulus, every page
against the coder model and FLUSH_DONE against the last committed cycle.

The release runs of 5d5f871 (runs/release-20261221-5d5f871) came first; their toggle run
found review row R26, which this release fixes.
