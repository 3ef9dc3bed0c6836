# Whole design with the bring-up logic, closure attempts two and three

Both runs placed and routed the whole design of one commit on four seeds side by side, one
core each, with the static placer, router1 and the floorplan (Yosys 0.69+post, nextpnr-ecp5
0.11.1, ecppack of Project Trellis 1.4-12-ge821bcb), while the machine also ran long
simulations. The first attempt is runs/full-20261222-bringup (commit 9e542a7).

## Attempt two: commit 7e79180 with the lane figure flops out of the receiver boxes

7e79180 reads the ZBT write FIFOs through the block RAM output register and keeps the flush
reader's pop off the level adder. The floorplan change that sends the lane figures' staging
and holding flops to the half was in the work tree and landed in the same commit. We ran
`flow/full/pnr.sh` by hand into a scratch folder (netlist 668f711b66c479b6).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | 124.5 | 119.5 | stopped | 126.6 |
| sram_clk | 133.33 | **127.7** | 137.7 | stopped | 133.4 |
| reg_clk | 50 | 85.8 | 85.6 | stopped | 80.6 |
| bridge_pll_clk | 100 | 126.1 | 129.3 | stopped | 129.2 |
| rx0_clk | 150 | 202.9 | 207.3 | stopped | 194.3 |
| rx1_clk | 150 | 199.8 | 191.6 | stopped | 182.2 |
| place and route, min | | 24.0 | 24.2 | 40 (stopped) | 22.2 |

Seed 1's worst sram_clk path (7.83 ns, 5.8 ns of routing) ran in the flush reader from the
read pipeline's valid bits through the in-flight count and the room compare into the issue
counter's enables. Commit 61f9d51 judges the room a cycle early against one entry less, so
no adder precedes the issue. Seed 3's legaliser printed nothing for 40 minutes and was
stopped by hand. The same netlist and seed, run again with `PNR_LEGALISE_LIMIT=120`, showed
the new legaliser watchdog stopping it (status 143, "legaliser stopped after 120 s without
output" in run.txt).

## Attempt three: commit 61f9d51 (`make full-record`)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.1, worst seed |
|---|---|---|---|---|---|---|
| core_clk | 100 | 127.2 | stopped | 131.4 | 129.8 | 139.1 |
| sram_clk | 133.33 | 143.4 | stopped | 143.9 | 147.2 | 148.3 |
| reg_clk | 50 | 87.1 | stopped | 86.5 | 83.5 | 103.1 |
| bridge_pll_clk | 100 | 139.3 | stopped | 146.9 | 141.5 | 104.8 |
| rx0_clk | 150 | 192.3 | stopped | 190.9 | 189.8 | 181.0 (both rx) |
| rx1_clk | 150 | 195.6 | stopped | 184.5 | 182.3 | |
| worst hold slack, ns | > 0 | 0.317 | - | 0.317 | 0.317 | 0.317 |
| smallest crossing margin, ns | > 0 | 0.61 | - | 1.44 | 0.94 | 0.36 |
| place and route, min | | 20.4 | 22.5 (stopped) | 19.4 | 30.0 | 11 |

Seeds 1, 3 and 4 meet every clock and hold, every crossing of the clock and reset plan is
within its routed bound (smallest margin 0.61 ns, sram to core on seed 1), and the
committed seed 1 packs (1.52 MB). Seed 2's legaliser printed nothing after
`Strict legalising 59787 cells...` for 25 minutes and was stopped by hand, by the rule that
the flow now applies itself. 41,506 LUT4 in synthesis (43,892 placed LUT4 with the route
and carry cells, 52 %), 44,497 FF, 182 of 208 EBR; each port's 88 block RAMs lie in its own
half and the halves hold 92 of 112 and 90 of 96 on seed 1.

```
  bridge_pll_clk       139.30 MHz  target  100.00 MHz  PASS
  core_clk             127.21 MHz  target  100.00 MHz  PASS
  reg_clk               87.09 MHz  target   50.00 MHz  PASS
  rx0_clk              192.27 MHz  target  150.01 MHz  PASS
  rx1_clk              195.58 MHz  target  150.01 MHz  PASS
  sram_clk             143.39 MHz  target  133.33 MHz  PASS
```

Against release 1.1 the bridge gains 35 MHz on its worst seed from its restructure, and
core_clk, sram_clk and reg_clk lose 12, 5 and 20 MHz, each still 27 %, 8 % and 67 % above
its clock.

## What went wrong in the run, and what was not checked

- We edited `flow/full/pnr.sh` (the legaliser watchdog) while the four runs of attempt
  three were in it. Bash reads a script as it runs, so each run failed after nextpnr had
  finished, without writing run.txt, and make stopped before the checks. nextpnr's outputs
  were complete. We wrote each run.txt by hand in the script's format from time.txt and
  the netlist checksum, and ran `flow/full/checks.sh`, the unit table, `summary.py record`
  and `ecppack` by hand, as `make full-record` does.
- The legaliser stall has now stopped one or two seeds in each of the three attempts, on a
  different seed each time. We have not found its cause (see the floorplan document).
- Seed 4 of attempt three spent about 25 minutes of its 30 in router1 with about 29,600
  arcs left, and seed 1 of the first attempt never finished routing. Router congestion
  grows with the bring-up logic, but we have no congestion map to show where.

`placement.png` is seed 1 of attempt three, drawn from nextpnr's routed JSON.
