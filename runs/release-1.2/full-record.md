# Release 1.2, whole-design run: excerpt of its log

Lines of build/release/full-record.log of `make release` on commit 6e7f769, copied
unchanged: the per-seed table, seed 1's resources and hold, the unit table and the
crossing check of seed 1.

Fmax in MHz, hold slack, utilisation and crossing margins, one core per seed:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100.0 | 121.5 | 123.3 | 130.2 | 128.4 |
| sram_clk | 133.33 | 139.5 | 144.8 | 146.4 | 143.6 |
| reg_clk | 50.0 | 89.6 | 87.5 | 85.3 | 86.5 |
| bridge_pll_clk | 100.0 | 136.3 | 138.6 | 129.8 | 139.2 |
| rx0_clk | 150.01 | 192.8 | 190.1 | 186.2 | 184.1 |
| rx1_clk | 150.01 | 184.7 | 178.3 | 170.8 | 191.7 |
| hold slack core_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack sram_clk, ns | > 0 | 0.317 | 0.317 | 0.317 | 0.317 |
| hold slack reg_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack bridge_pll_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack rx0_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack rx1_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| LUT4 used | 83,640 | 43,892 | 43,892 | 43,892 | 43,892 |
| FF used | 83,640 | 44,497 | 44,497 | 44,497 | 44,497 |
| EBR used | 208 | 182 | 182 | 182 | 182 |
| crossing margin bridge -> core, ns | > 0 | 5.65 | 5.17 | 5.17 | 5.93 |
| crossing margin bridge -> reg, ns | > 0 | 5.39 | 5.65 | 5.57 | 5.21 |
| crossing margin bridge -> sram, ns | > 0 | 3.34 | 3.02 | 2.75 | 2.49 |
| crossing margin core -> bridge, ns | > 0 | 4.13 | 4.33 | 4.16 | 4.18 |
| crossing margin core -> reg, ns | > 0 | 5.38 | 5.60 | 5.56 | 5.06 |
| crossing margin core -> rx0, ns | > 0 | 1.02 | 0.50 | 1.89 | 0.75 |
| crossing margin core -> rx1, ns | > 0 | 0.46 | 1.98 | 1.80 | 2.82 |
| crossing margin core -> sram, ns | > 0 | 1.41 | 1.02 | 1.57 | 1.24 |
| crossing margin reg -> bridge, ns | > 0 | 4.94 | 5.67 | 6.30 | 5.18 |
| crossing margin reg -> core, ns | > 0 | 4.15 | 4.40 | 4.37 | 4.19 |
| crossing margin reg -> sram, ns | > 0 | 1.66 | 1.59 | 1.85 | 1.57 |
| crossing margin rx0 -> core, ns | > 0 | 3.63 | 3.62 | 3.88 | 3.64 |
| crossing margin rx0 -> reg, ns | > 0 | 13.38 | 13.24 | 13.40 | 13.10 |
| crossing margin rx1 -> core, ns | > 0 | 3.63 | 3.90 | 3.62 | 3.62 |
| crossing margin rx1 -> reg, ns | > 0 | 13.01 | 13.09 | 13.32 | 12.92 |
| crossing margin sram -> bridge, ns | > 0 | 2.19 | 1.69 | 2.71 | 1.22 |
| crossing margin sram -> core, ns | > 0 | 0.91 | 0.95 | 1.17 | 1.46 |
| crossing margin sram -> reg, ns | > 0 | 1.99 | 2.28 | 2.33 | 2.05 |
| smallest crossing margin, ns | > 0 | 0.46 | 0.50 | 1.17 | 0.75 |
| nextpnr check | | PASS | PASS | PASS | PASS |
| report check | | PASS | PASS | PASS | PASS |
| crossings check | | PASS | PASS | PASS | PASS |
| hold check | | PASS | PASS | PASS | PASS |
| placement check | | PASS | PASS | PASS | PASS |
| place and route, min | | 84.4 | 59.3 | 56.3 | 61.7 |
| cores used | | 0.92 | 0.90 | 0.89 | 0.90 |

Committed seed 1, after routing:

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 43,892 | 83,640 |
| TRELLIS_FF | 44,497 | 83,640 |
| TRELLIS_RAMW | 420 | 10,455 |
| DP16KD | 182 | 208 |
| TRELLIS_IO | 220 | 365 |
| IOLOGIC | 132 | 224 |
| SIOLOGIC | 79 | 141 |
| EHXPLLL | 2 | 4 |


Units of the synthesised netlist against the specification's estimates:

| Unit | Count | LUTs | LUTs each | Estimate | FFs | EBRs | Estimate |
|---|---|---|---|---|---|---|---|
| Cable receiver and skid buffer | 2 | 3,898 | 1,906 to 1,992 | 4,000 | 7,155 | 8 | 8 |
| Change detector | 4 | 2,814 | 700 to 707 | 2,800 | 1,902 | 8 | 8 |
| Change compactor | 4 | 6,614 | 1,645 to 1,659 | 18,000 | 5,486 | 0 | 0 |
| Run-length coder and bit packer | 4 | 5,715 | 1,419 to 1,435 | 11,200 | 9,651 | 12 | 12 |
| Page stager and flush reader | 1 | 6,974 | 6,974 | 6,700 | 8,417 | 148 | 148 |
| ZBT page controller and ring | 2 | 3,382 | 432 to 501 | 3,600 | 2,868 | 6 | 6 |
| Upload engine, bridge, registers | 1 | 4,647 | 4,647 | 3,500 | 3,204 | 0 | 0 |
| Credit flow, link monitor, counters | 1 | 764 | 764 | 2,000 | 552 | 0 | 0 |
| Pattern source | 2 | 3,128 | 1,552 to 1,576 | 3,600 | 1,520 | 0 | 0 |
| SRAM test engine | 2 | 1,581 | 381 to 656 | 600 | 1,742 | 0 | 0 |
| Clock status, lane figures, training counts | 1 | 290 | 290 | 400 | 1,239 | 0 | 0 |
| Other: lane admission, synchronisers, resets |  | 1,699 |  |  | 1,154 | 0 |  |
| Total | | 41,506 | | 56,400 | 44,890 | 182 | 182 |

LUTs count LUT4s, two per CCU2C and four per TRELLIS_DPR16X4. The ring's reader, writer and drain FIFO count with the ZBT controllers but not in their LUTs each.

Fmax in MHz, hold slack, utilisation and crossing margins, one core per seed:

```
hold slack per clock, ns (nextpnr's model, and the fast corner with whole clock trees)
  bridge_pll_clk     0.408  fast   0.359    3261 endpoints  worst gen_uploader.uploader.upload_unit.command_parser.pair_first_TRELLIS_FF_Q.M  PASS
  core_clk           0.408  fast   0.359   45919 endpoints  worst gen_uploader.uploader.gen_rx[0].rx_port.skid.entry_data_TRELLIS_FF_Q_1.M  PASS
  reg_clk            0.408  fast   0.359   14445 endpoints  worst gen_uploader.uploader.page_ring.status_crossing.ring_reset_TRELLIS_FF_Q.M  PASS
  rx0_clk            0.408  fast   0.359    5768 endpoints  worst gen_uploader.uploader.gen_rx[0].rx_port.receiver.gen_lane[8].lane_align.history_TRELLIS_FF_Q_8.M  PASS
  rx1_clk            0.408  fast   0.359    5768 endpoints  worst gen_uploader.uploader.gen_rx[1].rx_port.skid.write_data_q_TRELLIS_FF_Q_38.M  PASS
  sram_clk           0.327  fast   0.317   14006 endpoints  worst gen_uploader.uploader.page_ring.controller1.write_fifo.gen_block[0].storage.storage.ADB6  PASS
nextpnr log: no hold violation reported
crossings
  skid frames (rx0, core)                          1.56 ns  bound  5.0  10 endpoints, 4 RAMs, 97 LUT RAMs PASS
  skid frames (rx1, core)                          1.49 ns  bound  5.0  10 endpoints, 4 RAMs, 97 LUT RAMs PASS
  beat and status toggles (rx0, core)              0.98 ns  bound  5.0  3 endpoints        PASS
  beat and status toggles (rx1, core)              0.97 ns  bound  5.0  3 endpoints        PASS
  rx clock probe (rx0, core)                       1.06 ns  bound  5.0  1 endpoints        PASS
  rx clock probe (rx1, core)                       1.37 ns  bound  5.0  1 endpoints        PASS
  receive reset (core, rx0)                        3.98 ns  bound  5.0  18 endpoints       PASS
  receive reset (core, rx1)                        4.54 ns  bound  5.0  18 endpoints       PASS
  page data (core, sram)                              - ns  bound none  0 endpoints, 148 RAMs PASS
  page descriptors (core, sram)                    1.32 ns  bound  5.5  40 endpoints, 28 LUT RAMs PASS
  free halves (sram, core)                         1.18 ns  bound  5.5  6 endpoints, 7 LUT RAMs PASS
  core reset copy (core, sram)                     4.09 ns  bound  5.5  2 endpoints        PASS
  sram reset copy (sram, core)                     4.59 ns  bound  5.5  2 endpoints        PASS
  drain (sram, bridge)                             3.31 ns  bound  5.5  25 endpoints, 2 RAMs PASS
  bridge reset copy (bridge, sram)                 2.16 ns  bound  5.5  2 endpoints        PASS
  acknowledge (reg, sram)                          1.74 ns  bound  5.5  34 endpoints       PASS
  ring status (sram, reg)                          3.51 ns  bound  5.5  132 endpoints      PASS
  commands (bridge, reg)                           2.56 ns  bound  7.5  11 endpoints, 46 LUT RAMs PASS
  responses (reg, bridge)                          1.24 ns  bound  7.5  10 endpoints, 45 LUT RAMs PASS
  events (core, bridge)                            3.37 ns  bound  7.5  12 endpoints, 83 LUT RAMs PASS
  bridge reset copy (bridge, reg)                  2.11 ns  bound  7.5  2 endpoints        PASS
  reg reset copy (reg, bridge)                     1.40 ns  bound  7.5  1 endpoints        PASS
  core reset copy (core, bridge)                   3.37 ns  bound  7.5  1 endpoints        PASS
  bridge reset copy (bridge, core)                 1.83 ns  bound  7.5  1 endpoints        PASS
  core status (core, reg)                          2.12 ns  bound  7.5  572 endpoints      PASS
  flush complete (core, reg)                       0.78 ns  bound  7.5  1 endpoints        PASS
  core reset to reg (core, reg)                    1.93 ns  bound  7.5  1 endpoints        PASS
  control (reg, core)                              1.43 ns  bound  7.5  3 endpoints        PASS
  restart (reg, core)                              2.71 ns  bound  7.5  2 endpoints        PASS
  mask copies (reg, core)                             - ns  bound none  0 endpoints, 1024 LUT RAMs PASS
  mask selection (reg, core)                       1.33 ns  bound  7.5  4 endpoints        PASS
  mask acknowledge (core, reg)                     1.16 ns  bound  7.5  4 endpoints        PASS
  bridge clock watch (sram, bridge)                2.15 ns  bound  5.5  2 endpoints        PASS
  lane figures (rx0, reg)                          1.62 ns  bound 15.0  369 endpoints      PASS
  lane figures (rx1, reg)                          1.99 ns  bound 15.0  369 endpoints      PASS
  rx clock probe (rx0, reg)                        0.85 ns  bound 15.0  1 endpoints        PASS
  rx clock probe (rx1, reg)                        0.97 ns  bound 15.0  1 endpoints        PASS
  bridge clock probe (bridge, reg)                 0.94 ns  bound  7.5  1 endpoints        PASS
  bridge clock present (sram, reg)                 2.06 ns  bound  5.5  1 endpoints        PASS
  source select (reg, core)                        1.54 ns  bound  7.5  2 endpoints        PASS
  source acknowledge (core, reg)                   1.63 ns  bound  7.5  2 endpoints        PASS
  source configuration (reg, core)                 3.35 ns  bound  7.5  298 endpoints      PASS
  core quiet (core, sram)                          1.46 ns  bound  5.5  1 endpoints        PASS
  SRAM test request (reg, sram)                    3.84 ns  bound  5.5  94 endpoints       PASS
  SRAM test results (sram, reg)                    1.73 ns  bound  5.5  129 endpoints      PASS
  SRAM test running (sram, core)                   1.88 ns  bound  5.5  1 endpoints        PASS
  TEST burst (reg, bridge)                         1.32 ns  bound  7.5  27 endpoints       PASS
  TEST burst running (bridge, reg)                 1.01 ns  bound  7.5  1 endpoints        PASS
  all-domain reset copy (reg, sram)                1.62 ns  bound  5.5  2 endpoints        PASS
block RAM resets that nextpnr times against the other port's clock
  148 RAM resets on sram, worst 3.04 ns against the 7.50 ns period  PASS
crossing_check: 49 crossings, 18 clock pairs, pass
```
