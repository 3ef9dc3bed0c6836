# Release 1.1

`make release` ran from a clean clone of commit 4d3337a with a private build folder, from
00:48 to 02:01 UTC on 2026-12-22, on an otherwise idle machine. The long top-level list ran
ten at a time beside the other runs, which ran one after another. `record.md` is the
release record that `scripts/release_record.py` wrote from the build folder, with every
figure; `placement.png` is the placement of the committed seed. Every run passed.

Release 1.1 adds the per-signal mask (coded-format version 2, six-word page headers), the
narrowed receiver boxes of the floorplan, the FIFO read-side fix that took the flush
reader's reset off sram_clk's worst path, and the cases for the items that release 1.0
left open.

| Run | Result | Minutes |
|---|---|---|
| full-record | pass: all four seeds meet every clock, hold and all 33 crossing bounds; seed 1 packs | 14 |
| tb-top-coverage | pass: 95.3 % of 1,254 lines, every missed line with a reason; 43 runs pass | 22 |
| tb-top-full | pass: 30 of 30 long runs | 47 |
| tb-top-netlist | pass: sparse, pull, a mask apply in traffic and all-toggling on the netlist | 14 |
| tb-top-netlist-plant | pass: the netlist with one coder LUT inverted fails sparse | 12 |
| fourstate, fourstate-plant | pass: no unknown control output; the unreset copy fails | 1 |

## Whole design

The worst seed of each clock against release 1.0 (runs/release-1.0):

| Clock | Target (MHz) | Seeds 1 / 2 / 3 / 4 (MHz) | Worst margin | Release 1.0 worst margin |
|---|---|---|---|---|
| core_clk | 100 | 139.1 / 143.4 / 139.9 / 141.0 | 39.1 % | 7.5 % |
| sram_clk | 133.33 | 148.3 / 153.7 / 154.2 / 158.3 | 11.2 % | 3.4 % |
| reg_clk | 50 | 105.6 / 106.2 / 103.1 / 111.4 | 106 % | 152 % |
| bridge_pll_clk | 100 | 120.4 / 104.8 / 116.8 / 108.4 | 4.8 % | 27.2 % |
| rx0_clk | 150.01 | 191.2 / 190.5 / 189.8 / 190.4 | 26.5 % | 28.7 % |
| rx1_clk | 150.01 | 190.7 / 189.4 / 192.8 / 181.0 | 20.7 % | 31.1 % |

Worst hold slack 0.317 ns (sram_clk, fast corner, every seed); smallest crossing margin
0.36 ns (receive reset, core to rx1, seed 2). 35,663 LUT4 (42.6 %), 36,745 FF, 421
distributed RAM write ports, 180 of 208 EBRs, 88 in each die half. The netlist is the one
of runs/full-mask-20261221 (checksum f62bec35e5c15d81), and every figure repeats that run.
The unit table in `record.md` names the detectors' growth: 701 to 706 LUT4 each against
192 to 198 in release 1.0, 256 of them the 64 mask RAMs.

bridge_pll_clk lost margin: the register file's mask state sits beside the command FIFO,
and the path from the FIFO's count to the bridge data pins' tristate control is the
limit. The receive reset crossing lost margin since the link monitor's request flop moved
from the receiver box to its port's half with the rest of the monitor.

## Long runs

| Run | Frames a port | Figures from the testbench |
|---|---|---|
| noisy_unmasked | 10,000 | noisy probes unmasked: 1.265 and 1.268 M cycles/s, 50 and 48 credit drops, 3.1 ms of credit low a port, SRAM writes 3.994 Gb/s |
| noisy_masked | 10,000 | the noisy signals masked: 2.0000 M cycles/s a port, no credit drop, SRAM writes 1.059 Gb/s |
| m2_mask_ring_full | 9,000 | apply with the ring full: busy held, a staging write refused with the error bit, busy clear once acknowledges resume |
| rate_no_stall | 10,000 | 2.0000 M cycles/s a port at 8.1:1, no credit drop, SRAM writes 1.907 Gb/s, bridge 1.886 Gb/s |
| rate_past_threshold | 10,000 | no credit drop in 5 ms, bridge 2.015 Gb/s, ring rising 32,481 pages/s |
| sram_limit, sram_limit_high | 10,000 | SRAM writes 3.569 and 3.716 Gb/s, drain 2.07 Gb/s, no stall |
| sram_past_limit | 10,000 | SRAM writes 3.871 Gb/s; port 0 dropped credit once for 5.2 us (0.9 us of stall), where release 1.0 had none at 3.841 Gb/s |
| ring_fill | 42,000 | ring peak 8,192 pages, 2 and 3 credit drops, 351 and 381 us of stall, every frame decoded |
| stall_ring | 10,000 | ring full under a bridge at a tenth of its rate, 82 credit drops a port, every frame decoded |
| hot_bank, r15_hot_bank | 10,000, 2,600 | 2.0000 M cycles/s, no stall |
| pull, dead_clock | 10,000 | caught in 1,196 ns and 696 ns, retrained in 30.1 us, one gap in port 0 only |
| toggle | 4,000 | 0.48 M cycles/s a port (stalled by the flush path), SRAM writes 4.046 Gb/s, every frame decoded |
| idle | 140,000 | no stall, every frame decoded |

The other runs pass with the figures in `record.md`. sram_past_limit writes 0.8 % more than
in release 1.0, from the two extra header words of every page, and is the one run past a
threshold that now shows a brief stall; stalls are allowed in it.

## Cases for the items left open at release 1.0

These are directed cases, in CI and in the release's coverage run, where all 21 passed:

| Case | Figures |
|---|---|
| r17_gap_all | both cables pulled with every bank holding codes: each gap pass closes 64 banks in 320 ns, the 128 copies end 257.5 us after the later pass, no stall |
| r15_urgent_burst | masks applied to both ports at once beside the hot bank (132 pages queued): bank 127 waits at most 31.9 us, no stall |
| r15_urgent_burst_off | the same with the urgent candidate forced off (expected to stall): bank 127 waits 192.7 us against the 61 us its open page takes to fill, port 1 stalls for 132.1 us |
| r25_mask_cost | at the hot-bank load an apply to one port is copied within 131 to 133 us and one to both within 266 us, no stall; an apply to port 0 right after that waits for its queued pages and stalls port 0 for 300.7 us |

## Netlist and four-state

The synthesised netlist passes sparse, pull, mask_apply (three applies a port, the passes
placed from the pages' MASK flag) and toggle; with one coder LUT inverted it fails sparse.
The four-state Icarus run shows no unknown control output after reset, and its copy with
an unreset link monitor fails.

Not run in this release: hardware. The directed mask cases that need a probe below the
board top, and the domain resets, run on the RTL only.
