# Whole-design run of commit 059f2eb: record excerpt

Written by `flow/full/summary.py record` at the end of `make full-record` on commit 059f2eb
and copied unchanged from build/full/floorplan/record.md, without the per-crossing-pair
hold lines of seed 1.

Tools:

- Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
- "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
- ecppack, Project Trellis Version 1.4-12-ge821bcb

Netlist cells after synth_ecp5: LUT4 34,433, CCU2C 2,748, PFUMX 2,906, L6MUX21 84, TRELLIS_DPR16X4 420, TRELLIS_FF 44,896, DP16KD 182, TRELLIS_IO 108.

Committed seed 1, after routing:

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 43,993 | 83,640 |
| TRELLIS_FF | 44,503 | 83,640 |
| TRELLIS_RAMW | 420 | 10,455 |
| DP16KD | 182 | 208 |
| TRELLIS_IO | 220 | 365 |
| IOLOGIC | 132 | 224 |
| SIOLOGIC | 79 | 141 |
| EHXPLLL | 2 | 4 |

```
utilisation
  LUT4                        TRELLIS_COMB    43993 / 83640    52.6 %
  FF                          TRELLIS_FF      44503 / 83640    53.2 %
  EBR                         DP16KD            182 / 208      87.5 %
  I/O                         TRELLIS_IO        220 / 365      60.3 %
  I/O logic, sides            IOLOGIC           132 / 224      58.9 %
  I/O logic, top and bottom   SIOLOGIC           79 / 141      56.0 %
  PLL                         EHXPLLL             2 / 4        50.0 %
clocks
  bridge_pll_clk       136.78 MHz  target  100.00 MHz  PASS
  core_clk             129.35 MHz  target  100.00 MHz  PASS
  reg_clk               84.15 MHz  target   50.00 MHz  PASS
  rx0_clk              169.84 MHz  target  150.01 MHz  PASS
  rx1_clk              175.41 MHz  target  150.01 MHz  PASS
  sram_clk             138.39 MHz  target  133.33 MHz  PASS
log: 0 warnings
```

Hold on seed 1:

```
hold slack per clock, ns (nextpnr's model, and the fast corner with whole clock trees)
  bridge_pll_clk     0.408  fast   0.359    3273 endpoints  worst gen_uploader.uploader.upload_unit.command_parser.pair_first_TRELLIS_FF_Q_7.M  PASS
  core_clk           0.408  fast   0.359   45927 endpoints  worst gen_uploader.uploader.page_stager.lanes[1].write_side.in_open_word_TRELLIS_FF_Q_20.M  PASS
  reg_clk            0.408  fast   0.359   14449 endpoints  worst gen_uploader.uploader.page_ring.reg_all_reset_TRELLIS_FF_Q.M  PASS
  rx0_clk            0.408  fast   0.359    5761 endpoints  worst gen_uploader.uploader.gen_rx[0].rx_port.receiver.gen_lane[8].lane_align.slipped_two_TRELLIS_FF_Q_3.M  PASS
  rx1_clk            0.408  fast   0.359    5761 endpoints  worst gen_uploader.uploader.gen_rx[1].rx_port.skid.write_data_q_TRELLIS_FF_Q_9.M  PASS
  sram_clk           0.327  fast   0.317   14009 endpoints  worst gen_uploader.uploader.page_stager.pages[78].page_ram.storage.ADB12  PASS
nextpnr log: no hold violation reported
arrival agreement: 88943 of 89180 endpoints compared with the detailed net timings, largest difference 0.000 ns
outside nextpnr's hold check
  block RAM read-side pins timed by nextpnr on CLKA, retimed on CLKB with the database hold (148 pins): worst 0.731 ns at gen_uploader.uploader.page_stager.headers[0].words[0].header_ram.storage.RSTB  PASS
  220 I/O pads: paths from and to pins are asynchronous to nextpnr and left to the interface budgets
```

Units of the synthesised netlist against the specification's estimates:

| Unit | Count | LUTs | LUTs each | Estimate | FFs | EBRs | Estimate |
|---|---|---|---|---|---|---|---|
| Cable receiver and skid buffer | 2 | 3,894 | 1,919 to 1,975 | 4,000 | 7,165 | 8 | 8 |
| Change detector | 4 | 2,814 | 703 to 704 | 2,800 | 1,902 | 8 | 8 |
| Change compactor | 4 | 6,622 | 1,649 to 1,662 | 18,000 | 5,486 | 0 | 0 |
| Run-length coder and bit packer | 4 | 5,719 | 1,422 to 1,437 | 11,200 | 9,657 | 12 | 12 |
| Page stager and flush reader | 1 | 6,857 | 6,857 | 6,700 | 8,378 | 148 | 148 |
| ZBT page controller and ring | 2 | 3,053 | 515 to 557 | 3,600 | 2,545 | 6 | 6 |
| Upload engine, bridge, registers | 1 | 4,959 | 4,959 | 3,500 | 3,335 | 0 | 0 |
| Credit flow, link monitor, counters | 1 | 786 | 786 | 2,000 | 564 | 0 | 0 |
| Pattern source | 2 | 3,148 | 1,563 to 1,585 | 3,600 | 1,517 | 0 | 0 |
| SRAM test engine | 2 | 1,207 | 399 to 637 | 600 | 1,498 | 0 | 0 |
| Clock status, lane figures, training counts | 1 | 949 | 949 | 400 | 1,734 | 0 | 0 |
| Other: lane admission, synchronisers, resets |  | 1,601 |  |  | 1,115 | 0 |  |
| Total | | 41,609 | | 56,400 | 44,896 | 182 | 182 |

LUTs count LUT4s, two per CCU2C and four per TRELLIS_DPR16X4. The ring's reader, writer and drain FIFO count with the ZBT controllers but not in their LUTs each.

Fmax in MHz, hold slack, utilisation and crossing margins, one core per seed:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100.0 | 129.3 | 116.3 | 128.0 | 125.7 |
| sram_clk | 133.33 | 138.4 | 147.2 | 147.7 | 136.3 |
| reg_clk | 50.0 | 84.2 | 81.6 | 86.2 | 76.9 |
| bridge_pll_clk | 100.0 | 136.8 | 133.9 | 136.7 | 141.8 |
| rx0_clk | 150.01 | 169.8 | 170.2 | 168.6 | 162.6 |
| rx1_clk | 150.01 | 175.4 | 180.0 | 162.4 | 166.8 |
| hold slack core_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack sram_clk, ns | > 0 | 0.317 | 0.317 | 0.317 | 0.317 |
| hold slack reg_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack bridge_pll_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack rx0_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack rx1_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| LUT4 used | 83,640 | 43,993 | 43,993 | 43,993 | 43,993 |
| FF used | 83,640 | 44,503 | 44,503 | 44,503 | 44,503 |
| EBR used | 208 | 182 | 182 | 182 | 182 |
| crossing margin bridge -> core, ns | > 0 | 4.70 | 4.49 | 5.21 | 4.89 |
| crossing margin bridge -> reg, ns | > 0 | 5.49 | 5.78 | 4.72 | 6.13 |
| crossing margin bridge -> sram, ns | > 0 | 3.26 | 3.91 | 3.12 | 3.50 |
| crossing margin core -> bridge, ns | > 0 | 3.35 | 3.85 | 3.39 | 3.56 |
| crossing margin core -> reg, ns | > 0 | 5.11 | 4.94 | 5.40 | 4.73 |
| crossing margin core -> rx0, ns | > 0 | 2.05 | 1.91 | 1.48 | 2.59 |
| crossing margin core -> rx1, ns | > 0 | 2.16 | 3.06 | 2.86 | 3.10 |
| crossing margin core -> sram, ns | > 0 | 1.56 | 1.85 | 1.66 | 0.64 |
| crossing margin reg -> bridge, ns | > 0 | 3.87 | 4.36 | 5.04 | 5.65 |
| crossing margin reg -> core, ns | > 0 | 4.37 | 4.47 | 4.61 | 4.54 |
| crossing margin reg -> sram, ns | > 0 | 1.75 | 1.94 | 1.59 | 1.79 |
| crossing margin rx0 -> core, ns | > 0 | 3.66 | 3.82 | 3.57 | 3.79 |
| crossing margin rx0 -> reg, ns | > 0 | 13.38 | 13.47 | 13.17 | 13.16 |
| crossing margin rx1 -> core, ns | > 0 | 3.83 | 3.82 | 3.81 | 3.80 |
| crossing margin rx1 -> reg, ns | > 0 | 13.44 | 12.56 | 13.30 | 13.16 |
| crossing margin sram -> bridge, ns | > 0 | 2.31 | 2.33 | 2.58 | 2.55 |
| crossing margin sram -> core, ns | > 0 | 0.58 | 0.71 | 1.12 | 0.38 |
| crossing margin sram -> reg, ns | > 0 | 1.79 | 2.38 | 1.82 | 2.31 |
| smallest crossing margin, ns | > 0 | 0.58 | 0.71 | 1.12 | 0.38 |
| nextpnr check | | PASS | PASS | PASS | PASS |
| report check | | PASS | PASS | PASS | PASS |
| crossings check | | PASS | PASS | PASS | PASS |
| hold check | | PASS | PASS | PASS | PASS |
| placement check | | PASS | PASS | PASS | PASS |
| place and route, min | | 44.3 | 38.3 | 40.7 | 48.4 |
| cores used | | 1.00 | 1.00 | 1.00 | 1.00 |

Crossing check on seed 1:

```
clock pairs (largest routed delay, smallest bound of the pair's crossings)
   bridge -> core      2.80 ns  bound  7.5 ns  PASS
   bridge -> reg       2.01 ns  bound  7.5 ns  PASS
   bridge -> sram      2.24 ns  bound  5.5 ns  PASS
     core -> bridge    4.15 ns  bound  7.5 ns  PASS
     core -> reg       2.39 ns  bound  7.5 ns  PASS
     core -> rx0       2.95 ns  bound  5.0 ns  PASS
     core -> rx1       2.84 ns  bound  5.0 ns  PASS
     core -> sram      3.94 ns  bound  5.5 ns  PASS
      reg -> bridge    3.63 ns  bound  7.5 ns  PASS
      reg -> core      3.13 ns  bound  7.5 ns  PASS
      reg -> sram      3.75 ns  bound  5.5 ns  PASS
      rx0 -> core      1.34 ns  bound  5.0 ns  PASS
      rx0 -> reg       1.62 ns  bound 15.0 ns  PASS
      rx1 -> core      1.17 ns  bound  5.0 ns  PASS
      rx1 -> reg       1.56 ns  bound 15.0 ns  PASS
     sram -> bridge    3.19 ns  bound  5.5 ns  PASS
     sram -> core      4.92 ns  bound  5.5 ns  PASS
     sram -> reg       3.71 ns  bound  5.5 ns  PASS
crossings
  skid frames (rx0, core)                          1.38 ns  bound  5.0  10 endpoints, 4 RAMs, 97 LUT RAMs PASS
  skid frames (rx1, core)                          1.17 ns  bound  5.0  10 endpoints, 4 RAMs, 97 LUT RAMs PASS
  beat and status toggles (rx0, core)              1.24 ns  bound  5.0  3 endpoints        PASS
  beat and status toggles (rx1, core)              1.11 ns  bound  5.0  3 endpoints        PASS
  rx clock probe (rx0, core)                       0.92 ns  bound  5.0  1 endpoints        PASS
  rx clock probe (rx1, core)                       1.04 ns  bound  5.0  1 endpoints        PASS
  receive reset (core, rx0)                        2.95 ns  bound  5.0  18 endpoints       PASS
  receive reset (core, rx1)                        2.84 ns  bound  5.0  18 endpoints       PASS
  page data (core, sram)                              - ns  bound none  0 endpoints, 148 RAMs PASS
  page descriptors (core, sram)                    1.67 ns  bound  5.5  40 endpoints, 28 LUT RAMs PASS
  free halves (sram, core)                         1.32 ns  bound  5.5  6 endpoints, 7 LUT RAMs PASS
  core reset copy (core, sram)                     3.94 ns  bound  5.5  1 endpoints        PASS
  sram reset copy (sram, core)                     4.92 ns  bound  5.5  3 endpoints        PASS
  drain (sram, bridge)                             3.19 ns  bound  5.5  24 endpoints, 2 RAMs PASS
  bridge reset copy (bridge, sram)                 2.24 ns  bound  5.5  2 endpoints        PASS
  acknowledge (reg, sram)                          1.32 ns  bound  5.5  34 endpoints       PASS
  ring status (sram, reg)                          3.71 ns  bound  5.5  132 endpoints      PASS
  commands (bridge, reg)                           1.14 ns  bound  7.5  10 endpoints, 46 LUT RAMs PASS
  responses (reg, bridge)                          1.13 ns  bound  7.5  10 endpoints, 45 LUT RAMs PASS
  events (core, bridge)                            1.15 ns  bound  7.5  10 endpoints, 83 LUT RAMs PASS
  bridge reset copy (bridge, reg)                  2.01 ns  bound  7.5  1 endpoints        PASS
  reg reset copy (reg, bridge)                     3.63 ns  bound  7.5  1 endpoints        PASS
  core reset copy (core, bridge)                   4.15 ns  bound  7.5  1 endpoints        PASS
  bridge reset copy (bridge, core)                 2.80 ns  bound  7.5  2 endpoints        PASS
  core status (core, reg)                          2.11 ns  bound  7.5  572 endpoints      PASS
  flush complete (core, reg)                       1.10 ns  bound  7.5  1 endpoints        PASS
  core reset to reg (core, reg)                    2.39 ns  bound  7.5  1 endpoints        PASS
  control (reg, core)                              1.53 ns  bound  7.5  3 endpoints        PASS
  restart (reg, core)                              2.33 ns  bound  7.5  1 endpoints        PASS
  mask copies (reg, core)                             - ns  bound none  0 endpoints, 1024 LUT RAMs PASS
  mask selection (reg, core)                       1.58 ns  bound  7.5  4 endpoints        PASS
  mask acknowledge (core, reg)                     1.20 ns  bound  7.5  4 endpoints        PASS
  bridge clock watch (sram, bridge)                2.79 ns  bound  5.5  2 endpoints        PASS
  lane figures (rx0, reg)                          1.62 ns  bound 15.0  369 endpoints      PASS
  lane figures (rx1, reg)                          1.56 ns  bound 15.0  369 endpoints      PASS
  rx clock probe (rx0, reg)                        1.18 ns  bound 15.0  1 endpoints        PASS
  rx clock probe (rx1, reg)                        0.97 ns  bound 15.0  1 endpoints        PASS
  bridge clock probe (bridge, reg)                 0.92 ns  bound  7.5  1 endpoints        PASS
  bridge clock present (sram, reg)                 2.06 ns  bound  5.5  1 endpoints        PASS
  source select (reg, core)                        1.40 ns  bound  7.5  2 endpoints        PASS
  source acknowledge (core, reg)                   1.61 ns  bound  7.5  2 endpoints        PASS
  source configuration (reg, core)                 3.13 ns  bound  7.5  298 endpoints      PASS
  core quiet (core, sram)                          1.23 ns  bound  5.5  1 endpoints        PASS
  SRAM test request (reg, sram)                    3.75 ns  bound  5.5  94 endpoints       PASS
  SRAM test results (sram, reg)                    1.83 ns  bound  5.5  129 endpoints      PASS
  SRAM test running (sram, core)                   1.38 ns  bound  5.5  1 endpoints        PASS
  TEST burst (reg, bridge)                         1.40 ns  bound  7.5  27 endpoints       PASS
  TEST burst running (bridge, reg)                 1.12 ns  bound  7.5  1 endpoints        PASS
  all-domain reset copy (reg, sram)                2.60 ns  bound  5.5  2 endpoints        PASS
block RAM resets that nextpnr times against the other port's clock
  148 RAM resets on sram, worst 3.42 ns against the 7.50 ns period  PASS
crossing_check: 49 crossings, 18 clock pairs, pass
```

seeds: committed seed 1 and seeds 2, 3, 4 pass
