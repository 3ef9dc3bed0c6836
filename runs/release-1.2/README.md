# Release 1.2

`make release` ran from a clean clone of commit 6e7f769 with a private build folder, from
05:37 to 11:32 UTC on 2026-12-23 (355 minutes), on an otherwise idle machine of 15 cores.
The long top-level list ran ten at a time beside the other runs, which ran one after
another. This machine ran about 2.4 times slower than the one of release 1.1 (idle took
5,916 s against 2,376 s). While the coverage run went, the two netlist simulators were
built ahead in the release's own clone and build folder by the same make rule
(`make build/netlist/clean/tb_top build/netlist/plant/tb_top`), which the netlist runs then
found up to date. An earlier `make release` of commit 83f74fa, with the same RTL, flow and
test inputs, was cut off by a machine restart before its record was written. `record.md`
is the release record that `scripts/release_record.py` wrote from the build folder, with
every figure; `full-record.md` is an excerpt of the whole-design run's log;
`placement.png` is the placement of the committed seed with the floorplan's regions
outlined (`scripts/placement_png.py --regions`). Every run passed.

| Run | Result | Minutes |
|---|---|---|
| full-record | pass: all four seeds meet every clock, hold and all 49 crossing bounds; seed 1 packs | 92 |
| tb-top-coverage | pass: 97.1 % of 1,645 lines, every missed line with a reason; 66 runs pass | 74 |
| tb-top-full | pass: 50 of 50 long runs | 352 |
| tb-top-netlist | pass: 8 of 8 netlist runs | 31 |
| tb-top-netlist-plant | pass: the netlist with one coder LUT inverted fails sparse | 9 |
| fourstate, fourstate-plant | pass: no unknown control output; the unreset copy fails | 2 and 2 |

Release 1.2 adds the bring-up and self-test features of the "Board bring-up guide": clock
status and frequencies, lane figures, the pattern source, the SRAM test (March C-, three
backgrounds), TEST packets, command format 2 with its CRC-16 check, scratch and LEDs, and
the floorplan's 37 by 55 tile receiver boxes that let every seed legalise.

## Whole design

The worst seed of each clock against release 1.1 (runs/release-1.1):

| Clock | Target (MHz) | Seeds 1 / 2 / 3 / 4 (MHz) | Worst margin | Release 1.1 worst | Release 1.1 worst margin |
|---|---|---|---|---|---|
| core_clk | 100 | 121.5 / 123.3 / 130.2 / 128.4 | 21.5 % | 139.1 | 39.1 % |
| sram_clk | 133.33 | 139.5 / 144.8 / 146.4 / 143.6 | 4.6 % | 148.3 | 11.2 % |
| reg_clk | 50 | 89.6 / 87.5 / 85.3 / 86.5 | 70.6 % | 103.1 | 106 % |
| bridge_pll_clk | 100 | 136.3 / 138.6 / 129.8 / 139.2 | 29.8 % | 104.8 | 4.8 % |
| rx0_clk | 150.01 | 192.8 / 190.1 / 186.2 / 184.1 | 22.7 % | 189.8 | 26.5 % |
| rx1_clk | 150.01 | 184.7 / 178.3 / 170.8 / 191.7 | 13.9 % | 181.0 | 20.7 % |

Worst hold slack 0.317 ns (sram_clk, fast corner, every seed). The crossing check finds 49
crossings over 18 clock pairs, each within its routed bound; the smallest margin is 0.46 ns
(receive reset, core to rx1, seed 1). Synthesis gives 41,506 LUT4 (34,322 LUT4, 2,752
CCU2C, 420 TRELLIS_DPR16X4), 44,890 FF and 182 DP16KD; after packing seed 1 uses 43,892
TRELLIS_COMB (52.5 %), 44,497 FF (53.2 %) and 182 of 208 EBRs, 91 in each die half (each
port's 88 in its own half, the ring's six split 3 and 3). Place and route took 84.4, 59.3,
56.3 and 61.7 minutes on seeds 1 to 4, one core each, beside ten long simulations on this
machine, against 34.1, 22.0, 21.6 and 24.2 on the machine of runs/full-20261223-boxes and
11 at release 1.1. Every other figure repeats runs/full-20261223-boxes, which placed the
same netlist with the same floorplan.

core_clk, sram_clk, reg_clk and the receive clocks lost margin against release 1.1; each
still meets its target on every seed. bridge_pll_clk gained 25 MHz on its worst seed from
the restructured bridge (runs/ooc-bridge-20261222). The unit table in `full-record.md` gives
each bring-up unit: the pattern sources 1,552 to 1,576 LUT4 each against an estimate of
1,800, the SRAM test engines 381 and 656 against 300, the status units 290 against 400,
and the upload engine, bridge and registers 4,647 against 3,500.

Out of context, each new unit and the restructured bridge meet a third above their clock
(runs/ooc-source-20261222, runs/ooc-sram-test-20261222, runs/ooc-status-20261222,
runs/ooc-bridge-20261222); those runs are not part of `make release`.

## Long runs

| Run | Figures from the testbench |
|---|---|
| sram_test_full_solid, _checkerboard, _address | each background over all 1,048,576 words of both devices in 141,561 us, 5,242,880 writes and reads a device, SRAM_TEST_STATUS passed, no error; every page before and after decoded |
| sram_test_full_planted_solid, _checkerboard, _address | device 1 cell FEDCB bit 35 stuck at 0: SRAM_TEST_STATUS 0x104/0x114/0x124, first failure device 1 address fedcb, element 2 in solid (f_ffffffff read 7_ffffffff), element 1 in checkerboard (a_aaaaaaaa read 2_aaaaaaaa) and address-in-data (e_dcbfedcb read 6_dcbfedcb) |
| bringup_full | the guide's sequence: TEST burst of 100,000 packets at 2.200 Gb/s, none missing; bridge 99,984 kHz; SRAM test on 65,536 words; sources 1.9998 to 2.0003 M cycles/s alone and together; cables 150,000 and 149,984 kHz; training 29.5 us, no stall |
| source_profile_idle, _sparse | 2.0000 M cycles/s a port, no held cycle, no stall (sparse: 11 bits a bank and cycle, SRAM writes 2.875 Gb/s) |
| source_profile_bank_edge | 1.824 and 1.827 M cycles/s a port, 9.3 % of the time stalled, 1.08 times the bridge limit of the profile |
| source_profile_toggle, _literal | 0.4675 and 0.4707 M cycles/s a port, 77 % stalled, 1.08 times the bridge limit |
| r46_source_late_commit_all, r48_sram_test_quiet_all | 38 and 80 sweep points, each as the case requires |
| the 30 runs of release 1.1 | pass with their figures in `record.md` (noisy_unmasked 1.2650 and 1.2683 M cycles/s with 50 and 48 credit drops, as in release 1.1; noisy_masked 2.0000 M cycles/s) |

The wall times in `record.md` are those of this machine: the full-device SRAM runs took
3.9 hours each and bringup_full 5.0 hours, which set the release's length.
