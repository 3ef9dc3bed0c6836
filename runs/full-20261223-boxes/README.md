# Whole design with the larger receiver boxes

`flow/full/pnr.sh` by hand on seeds 1 to 4 side by side, one core each, on the netlist of
commit 61f9d51 (checksum 9f3ad3140abce04d, the netlist of runs/full-20261222-closure),
with the floorplan script of the commit that adds this record, then `flow/full/checks.sh`
on each seed and `flow/full/summary.py record` over the four. Yosys 0.69+post,
nextpnr-ecp5 0.11.1. The only change against the closure run is the receiver box, now 37
by 55 tiles (X0-36 and X90-126, Y35-89) instead of 25 by 43; the reason is in the
floorplan document, section "Rules that keep the floorplan legal".

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Closure run, worst of seeds 1, 3, 4 |
|---|---|---|---|---|---|---|
| core_clk | 100 | 121.5 | 123.3 | 130.2 | 128.4 | 127.2 |
| sram_clk | 133.33 | 139.5 | 144.8 | 146.4 | 143.6 | 143.4 |
| reg_clk | 50 | 89.6 | 87.5 | 85.3 | 86.5 | 83.5 |
| bridge_pll_clk | 100 | 136.3 | 138.6 | 129.8 | 139.2 | 139.3 |
| rx0_clk | 150.01 | 192.8 | 190.1 | 186.2 | 184.1 | 189.8 |
| rx1_clk | 150.01 | 184.7 | 178.3 | 170.8 | 191.7 | 182.3 |
| worst hold slack, ns | > 0 | 0.317 | 0.317 | 0.317 | 0.317 | 0.317 |
| smallest crossing margin, ns | > 0 | 0.46 | 0.50 | 1.17 | 0.75 | 0.61 |
| place and route, min | | 30.8 | 21.4 | 21.1 | 22.5 | 19.4 to 30.0 |

Every seed passes the nextpnr, report, crossing, hold and placement checks. Seed 2, whose
legaliser never returned on the closure run, was still legalising 2.5 minutes after it
began, when the other three had finished, and was done within 7 minutes. The smallest crossing margin is core to rx1 on seed 1 (0.46 ns).

On seed 1 the box area of receiver 0 has 1,683 used tiles of 2,035, 6 of them without a
flip-flop; on the closure run's seed 1 the old box had 877 used tiles of 897, 2 without.
Each port's 88 block RAMs lie in its own half (91 and 91 with the ring's 3 and 3,
`scripts/floorplan/placement_report.py`). `placement.png` is seed 1 with the regions
outlined.

Trials on the same netlist that did not go in, each on four seeds:

| Trial | Result |
|---|---|
| each half's logic narrowed to the columns beside its box | all four legalisers silent after 4 minutes, stopped |
| the box's logic sites cut out of the half (one region of many sites) | all four legalised; the refining annealer spun on seed 4 for 17 minutes, stopped |
| no receiver boxes, the receivers in their halves | all four legalised and routed; sram_clk 128.6 and 127.4 MHz on seeds 2 and 4, core_clk 103.5 to 114.4 MHz |

The machine also ran a coverage run and compile trials during these runs.
