# Whole design, first place and route on four seeds

We ran `make full-record` on the first integrated top (commit cc9de4c, RTL unchanged at
f30da62), from a clean export of that commit into a private build folder, with Yosys 0.69+post
(read_slang), nextpnr-ecp5 0.11.1 and ecppack from Project Trellis 1.4-12-ge821bcb. Every
seed ran on one core, three at a time, on the same netlist (checksum 3376007a786b92b2).
Synthesis takes 5 minutes and a seed 14 to 30 minutes, longer when the machine is busy.

## Results

| Resource, committed seed | Used | Available |
|---|---|---|
| LUT4 (TRELLIS_COMB) | 30,845 | 83,640 |
| FF (TRELLIS_FF) | 30,238 | 83,640 |
| Distributed RAM write ports (TRELLIS_RAMW) | 162 | 10,455 |
| EBR (DP16KD) | 172 | 208 |
| I/O (TRELLIS_IO) | 220 | 365 |
| PLL (EHXPLLL) | 2 | 4 |

The design takes 37 % of the LUTs against the specification's estimate of 57 %, and 172
EBRs against its 162. The page stager's 12 header RAMs account for the difference, less
the command and response FIFOs, which are in distributed RAM.

Fmax in MHz after routing:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | 97.8 | 89.9 | 107.1 | 106.7 |
| sram_clk | 133.33 | 108.7 | 110.2 | 105.2 | 110.3 |
| reg_clk | 50 | 120.1 | 119.5 | 118.2 | 123.8 |
| bridge_pll_clk | 100 | 113.8 | 105.1 | 116.3 | 121.0 |
| rx0_clk | 150 | 172.3 | 183.2 | 165.0 | 145.2 |
| rx1_clk | 150 | 173.5 | 180.0 | 186.8 | 188.8 |
| smallest crossing margin, ns | | 1.43 | 0.89 | 1.85 | 0.08 |
| place and route, min | | 14.0 | 17.6 | 26.8 | 29.6 |

No seed meets every clock. sram_clk misses on all four (105 to 110 MHz against 133.33),
core_clk on seeds 1 and 2, and rx0_clk on seed 4:

```
ERROR: Max frequency for clock       '$glbnet$sram_clk': 108.74 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock       '$glbnet$core_clk': 97.75 MHz (FAIL at 100.00 MHz)
```

## Clock crossings

The crossing check finds 27 of the 30 crossings of the clock and reset plan (the rx rows
count once per port) and all of them within their bounds on every seed. The receive
settings and the bridge clock probe are listed as absent, the first because no register
setting reaches the receivers in the RTL, the second because the plan says it is not yet
in the RTL. The check's own timing of every clock pair agrees with nextpnr's `Max delay`
lines within 0.02 ns on all four seeds. Seed 1:

```
  skid frames (rx0, core)                          1.14 ns  bound  5.0  10 endpoints, 4 RAMs PASS
  receive reset (core, rx0)                        3.57 ns  bound  5.0  18 endpoints       PASS
  page data (core, sram)                              - ns  bound none  0 endpoints, 140 RAMs PASS
  drain (sram, bridge)                             4.03 ns  bound  5.5  25 endpoints, 2 RAMs PASS
  core status (core, reg)                          1.63 ns  bound  7.5  366 endpoints      PASS
```

The check still fails, because two crossings from core_clk to reg_clk are not in the
plan: the core reset copy that completes a waiting flush request, and the flush complete
pulse.

```
     core -> reg       1.29 ns  core_reset_TRELLIS_FF_Q -> gen_uploader.uploader.core_reset_reg_sync.meta_TRELLIS_FF_Q.M
     core -> reg       0.92 ns  gen_uploader.uploader.flush_complete_sync.toggle_TRELLIS_FF_Q -> gen_uploader.uploader.flush_complete_sync.toggle_sync.meta_TRELLIS_FF_Q.M
```

The receive reset is the tightest crossing. The link monitor's CLKDIVF reset flop drives
the reset of all 16 lane I/O cells of its bank, and on seed 4 the longest of these routes
takes 4.92 ns against the bound of 5.0 ns.

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| receive reset, rx0, ns | 3.57 | 4.11 | 2.60 | 4.92 |
| receive reset, rx1, ns | 3.21 | 3.70 | 2.16 | 3.63 |

nextpnr-ecp5 0.11.1 checks a block RAM's RSTB against CLKA, while the yosys mapping of a
pseudo dual-port RAM makes RSTB the reset of the read port on CLKB. The zeroing flops of
the page and header RAMs in the flush reader's OR tree (136 RAM resets) therefore look like
paths from sram_clk to core_clk to nextpnr, which never times them against the sram_clk
period. The check moves them back to sram_clk and finds them at 3.09 to 3.65 ns against
7.5 ns.

## Problems and fixes

- The first two attempts ran from the working tree, which others edited during the runs.
  In the shared build folder another run of `full-pnr` placed seed 1 at the same time as
  ours. In a private folder, the next make resynthesised the changed sources and placed
  every seed again on a netlist that no longer packed (conflicting LSR signals in an SRAM
  data I/O cell, from work in progress). Each seed now keeps a copy of the netlist it
  placed, the seed table fails when the checksums differ, and place and route and the
  checks are separate make steps, so a change to a check does not place again. This run
  used a clean export of the commit.
- On the first seeds the check disagreed with nextpnr by 0.023 ns on one pair. nextpnr
  writes some interconnect delays with a first SDF value above the last one, and the check
  had taken the largest of the three. It now takes the last, slow-corner value, and the
  pair matches exactly (2.745 ns).

## Floorplan trial

With `scripts/floorplan/regions.py` the regions were set as planned (receivers X0-20 and
X106-126 at Y43-81 with 4 EBR sites each used, coder halves split at column 63 with 80 of
108 and 80 of 100 EBR sites used, the ZBT controllers in the upper corners and the upload
unit, ring and flush reader at X42-92, Y0-24 with 67 % of its LUTs). The static placer then
spent 67 minutes in strict legalisation without finishing, and we stopped it. The floorplan
stays off, and has not been shown to help.

## Placement

![placement](placement.png)

Seed 1, drawn by `scripts/placement_png.py` from the routed JSON: blue LUTs, green
flip-flops drawn over them, orange EBRs, yellow I/O.

## Not checked

- Hold. nextpnr-ecp5 0.11.1 reports setup only.
- Whether the floorplan helps, since the trial did not finish placement.
- The bitstream was not packed, since `full-pack` runs only after the committed seed passes.
