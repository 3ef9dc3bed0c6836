# Release runs of commit 6e7f769134216f35a4923b197bface2889d50687

Written by scripts/release_record.py from the outputs of `make release`.

| Run | Result | Minutes |
|---|---|---|
| full-record | pass | 92 |
| tb-top-coverage | pass | 74 |
| tb-top-netlist | pass | 31 |
| tb-top-netlist-plant | pass | 9 |
| fourstate | pass | 2 |
| fourstate-plant | pass | 2 |
| tb-top-full | pass | 352 |

## Whole design, four seeds

```
Tools:

- Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
- "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
- ecppack, Project Trellis Version 1.4-12-ge821bcb

Netlist cells after synth_ecp5: LUT4 34,322, CCU2C 2,752, PFUMX 2,797, L6MUX21 30, TRELLIS_DPR16X4 420, TRELLIS_FF 44,890, DP16KD 182, TRELLIS_IO 108.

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

```
utilisation
  LUT4                        TRELLIS_COMB    43892 / 83640    52.5 %
  FF                          TRELLIS_FF      44497 / 83640    53.2 %
  EBR                         DP16KD            182 / 208      87.5 %
  I/O                         TRELLIS_IO        220 / 365      60.3 %
  I/O logic, sides            IOLOGIC           132 / 224      58.9 %
  I/O logic, top and bottom   SIOLOGIC           79 / 141      56.0 %
  PLL                         EHXPLLL             2 / 4        50.0 %
clocks
  bridge_pll_clk       136.31 MHz  target  100.00 MHz  PASS
  core_clk             121.51 MHz  target  100.00 MHz  PASS
  reg_clk               89.59 MHz  target   50.00 MHz  PASS
  rx0_clk              192.79 MHz  target  150.01 MHz  PASS
  rx1_clk              184.67 MHz  target  150.01 MHz  PASS
  sram_clk             139.47 MHz  target  133.33 MHz  PASS
log: 0 warnings
```

Hold on seed 1:

```
hold slack per clock, ns (nextpnr's model, and the fast corner with whole clock trees)
  bridge_pll_clk     0.408  fast   0.359    3261 endpoints  worst gen_uploader.uploader.upload_unit.command_parser.pair_first_TRELLIS_FF_Q.M  PASS
  core_clk           0.408  fast   0.359   45919 endpoints  worst gen_uploader.uploader.gen_rx[0].rx_port.skid.entry_data_TRELLIS_FF_Q_1.M  PASS
  reg_clk            0.408  fast   0.359   14445 endpoints  worst gen_uploader.uploader.page_ring.status_crossing.ring_reset_TRELLIS_FF_Q.M  PASS
  rx0_clk            0.408  fast   0.359    5768 endpoints  worst gen_uploader.uploader.gen_rx[0].rx_port.receiver.gen_lane[8].lane_align.history_TRELLIS_FF_Q_8.M  PASS
  rx1_clk            0.408  fast   0.359    5768 endpoints  worst gen_uploader.uploader.gen_rx[1].rx_port.skid.write_data_q_TRELLIS_FF_Q_38.M  PASS
  sram_clk           0.327  fast   0.317   14006 endpoints  worst gen_uploader.uploader.page_ring.controller1.write_fifo.gen_block[0].storage.storage.ADB6  PASS
nextpnr log: no hold violation reported
arrival agreement: 88932 of 89167 endpoints compared with the detailed net timings, largest difference 0.000 ns
outside nextpnr's hold check
  block RAM read-side pins timed by nextpnr on CLKA, retimed on CLKB with the database hold (148 pins): worst 0.627 ns at gen_uploader.uploader.page_stager.pages[30].page_ram.storage.RSTB  PASS
  bridge_pll_clk -> core_clk: 7 asynchronous endpoints, not hold-timed, fastest arrival 0.919 ns
  bridge_pll_clk -> reg_clk: 15 asynchronous endpoints, not hold-timed, fastest arrival 0.790 ns
  bridge_pll_clk -> sram_clk: 14 asynchronous endpoints, not hold-timed, fastest arrival 0.919 ns
  core_clk -> bridge_pll_clk: 7 asynchronous endpoints, not hold-timed, fastest arrival 0.961 ns
  core_clk -> reg_clk: 579 asynchronous endpoints, not hold-timed, fastest arrival 0.783 ns
  core_clk -> rx0_clk: 23 asynchronous endpoints, not hold-timed, fastest arrival 0.763 ns
  core_clk -> rx1_clk: 23 asynchronous endpoints, not hold-timed, fastest arrival 0.766 ns
  core_clk -> sram_clk: 26 asynchronous endpoints, not hold-timed, fastest arrival 0.790 ns
  reg_clk -> bridge_pll_clk: 38 asynchronous endpoints, not hold-timed, fastest arrival 0.783 ns
  reg_clk -> core_clk: 310 asynchronous endpoints, not hold-timed, fastest arrival 0.790 ns
  reg_clk -> sram_clk: 131 asynchronous endpoints, not hold-timed, fastest arrival 0.787 ns
  rx0_clk -> core_clk: 9 asynchronous endpoints, not hold-timed, fastest arrival 0.919 ns
  rx0_clk -> reg_clk: 370 asynchronous endpoints, not hold-timed, fastest arrival 0.787 ns
  rx1_clk -> core_clk: 9 asynchronous endpoints, not hold-timed, fastest arrival 0.785 ns
  rx1_clk -> reg_clk: 370 asynchronous endpoints, not hold-timed, fastest arrival 0.783 ns
  sram_clk -> bridge_pll_clk: 15 asynchronous endpoints, not hold-timed, fastest arrival 0.787 ns
  sram_clk -> core_clk: 174 asynchronous endpoints, not hold-timed, fastest arrival 0.777 ns
  sram_clk -> reg_clk: 261 asynchronous endpoints, not hold-timed, fastest arrival 0.783 ns
  220 I/O pads: paths from and to pins are asynchronous to nextpnr and left to the interface budgets
```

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

Crossing check on seed 1:

```
clock pairs (largest routed delay, smallest bound of the pair's crossings)
   bridge -> core      1.85 ns  bound  7.5 ns  PASS
   bridge -> reg       2.11 ns  bound  7.5 ns  PASS
   bridge -> sram      2.16 ns  bound  5.5 ns  PASS
     core -> bridge    3.37 ns  bound  7.5 ns  PASS
     core -> reg       2.12 ns  bound  7.5 ns  PASS
     core -> rx0       3.98 ns  bound  5.0 ns  PASS
     core -> rx1       4.54 ns  bound  5.0 ns  PASS
     core -> sram      4.09 ns  bound  5.5 ns  PASS
      reg -> bridge    2.56 ns  bound  7.5 ns  PASS
      reg -> core      3.35 ns  bound  7.5 ns  PASS
      reg -> sram      3.84 ns  bound  5.5 ns  PASS
      rx0 -> core      1.37 ns  bound  5.0 ns  PASS
      rx0 -> reg       1.62 ns  bound 15.0 ns  PASS
      rx1 -> core      1.37 ns  bound  5.0 ns  PASS
      rx1 -> reg       1.99 ns  bound 15.0 ns  PASS
     sram -> bridge    3.31 ns  bound  5.5 ns  PASS
     sram -> core      4.59 ns  bound  5.5 ns  PASS
     sram -> reg       3.51 ns  bound  5.5 ns  PASS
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

seeds: committed seed 1 and seeds 2, 3, 4 pass
```

## Long runs, results

```
run              result   wall s  simulated  first error
sram_test_full_solid pass    13916.2      142ms  
sram_test_full_checkerboard pass    14068.6      142ms  
sram_test_full_address pass    14156.9      142ms  
sram_test_full_planted_solid pass    14040.7      142ms  
sram_test_full_planted_checkerboard pass    14185.2      142ms  
sram_test_full_planted_address pass    14113.4      142ms  
bringup_full     pass    17959.5       49ms  
r42_source_rate  pass     1222.7       11ms  
sram_test_open_address pass      299.1        2ms  
sram_test_short_data pass      296.8        2ms  
idle             pass     5916.4       70ms  
stall_ring       pass     5953.0       56ms  
ring_fill        pass     4105.4       36ms  
noisy_unmasked   pass     1425.3       15ms  
noisy_masked     pass      449.3        5ms  
m2_mask_ring_full pass     3311.7       36ms  
r19_ring_epoch   pass     3379.3       36ms  
r20_ring_reset   pass     3335.3       36ms  
r21_ring_flush   pass     3450.8       36ms  
edge             pass     4132.9       10ms  
toggle           pass     1522.7       16ms  
sparse           pass     2445.7       26ms  
stall            pass      946.9       12ms  
pull             pass     2814.4        7ms  
dead_clock       pass     2863.5        7ms  
chatter          pass     2885.6        7ms  
crc              pass     2715.6        7ms  
reset_core       pass      596.9        7ms  
reset_bridge     pass      589.0        7ms  
bridge_unacked   pass      594.0        7ms  
rate_no_stall    pass      457.1        5ms  
sram_limit       pass      770.3        9ms  
sram_limit_high  pass      773.4        9ms  
hot_bank         pass      384.7        5ms  
rate_past_threshold pass      466.0        6ms  
sram_past_limit  pass      796.0       10ms  
r15_hot_bank     pass      112.7        2ms  
r18_urgent       pass      116.9        2ms  
r25_gap_cost     pass      113.3        2ms  
lanes_compare    pass      698.8        2ms  
restart_mask_sweep_all pass     1376.9       16ms  
rate_between     pass      918.0       10ms  
rate_below       pass      987.2       10ms  
source_profile_idle pass      374.7        5ms  
source_profile_sparse pass      684.2        7ms  
source_profile_bank_edge pass     1000.0       11ms  
source_profile_toggle pass     4488.4       41ms  
source_profile_literal pass     4716.3       41ms  
r46_source_late_commit_all pass     1608.0       15ms  
r48_sram_test_quiet_all pass     1471.6       16ms  
50 passed, 0 failed, 21109 s
```

## Long runs, figures

```
== bridge_unacked
test                           bridge_unacked 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner max seed 119 
simulated                      6807 us
port0_frames_started           10000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           10000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 4982.2 us
sram_writes                    2.631 Gb/s
sram_reads                     2.030 Gb/s
bridge_words                   2.041 Gb/s
pages_written                  321185 pages/s
pages_received                 246465 pages/s
ring_level_slope               77645 pages/s
ring_level                     0 to 373, peak 373 pages
config_writes                  0 
result                         PASSED 
== bringup_full
bridge_frequency               99984 (testbench 100000.0) kHz
test_burst_rate                2.200 Gb/s
source_alone_port0_rate        1.9998 M cycles/s
source_alone_port1_rate        2.0003 M cycles/s
source_ both_port0_rate        2.0003 M cycles/s
source_ both_port1_rate        2.0000 M cycles/s
cable0_frequency               150000 (testbench 150015.0) kHz
cable1_frequency               149984 (testbench 149985.0) kHz
port0_training                 29.50 us
port0_lane_spread              29 ps
port1_training                 29.50 us
port1_lane_spread              27 ps
test                           bringup_sequence 
setup                          activity 1/1 fraction 16384/16384 frames 2000 corner max seed 171 
simulated                      49067 us
port0_frames_started           2000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           2000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         13.2 to 48363.2 us
sram_writes                    1.613 Gb/s
sram_reads                     1.584 Gb/s
bridge_words                   0.765 Gb/s
pages_written                  196899 pages/s
pages_received                 36360 pages/s
ring_level_slope               214787 pages/s
ring_level                     0 to 7765, peak 7931 pages
config_writes                  73 
result                         PASSED 
== chatter
test                           chatter 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner max seed 109 
simulated                      6745 us
port0_frames_started           10000 
port0_frame_rate               1.9842 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port0_detect                   1200 ns
port0_retrain                  30.09 us
port1_frames_started           10000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 4982.2 us
sram_writes                    2.726 Gb/s
sram_reads                     2.060 Gb/s
bridge_words                   2.073 Gb/s
pages_written                  332745 pages/s
pages_received                 259394 pages/s
ring_level_slope               76491 pages/s
ring_level                     0 to 366, peak 372 pages
config_writes                  0 
result                         PASSED 
== crc
test                           crc 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner min seed 110 
simulated                      6751 us
port0_frames_started           10000 
port0_frame_rate               1.9881 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port0_detect                   656 ns
port0_retrain                  20.16 us
port1_frames_started           10000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 4982.2 us
sram_writes                    2.723 Gb/s
sram_reads                     2.060 Gb/s
bridge_words                   2.073 Gb/s
pages_written                  332348 pages/s
pages_received                 259394 pages/s
ring_level_slope               76081 pages/s
ring_level                     0 to 365, peak 373 pages
config_writes                  0 
result                         PASSED 
== dead_clock
test                           dead_clock 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner min seed 108 
simulated                      6756 us
port0_frames_started           10000 
port0_frame_rate               1.9842 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port0_detect                   696 ns
port0_retrain                  30.14 us
port1_frames_started           10000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.7 to 4982.7 us
sram_writes                    2.731 Gb/s
sram_reads                     2.060 Gb/s
bridge_words                   2.073 Gb/s
pages_written                  333390 pages/s
pages_received                 259394 pages/s
ring_level_slope               76520 pages/s
ring_level                     0 to 370, peak 373 pages
config_writes                  0 
result                         PASSED 
== edge
test                           edge 
setup                          activity 3/3 fraction 131072/131072 frames 20000 corner min seed 104 
simulated                      10333 us
port0_frames_started           20000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           20000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 9982.2 us
sram_writes                    1.354 Gb/s
sram_reads                     1.351 Gb/s
bridge_words                   1.367 Gb/s
pages_written                  165226 pages/s
pages_received                 165226 pages/s
ring_level_slope               314 pages/s
ring_level                     0 to 0, peak 64 pages
config_writes                  0 
result                         PASSED 
== hot_bank
test                           hot_bank 
setup                          activity 4/4 fraction 1048576/0 frames 10000 corner min seed 204 
simulated                      5409 us
port0_frames_started           10000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           10000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 4982.2 us
sram_writes                    1.187 Gb/s
sram_reads                     1.096 Gb/s
bridge_words                   1.097 Gb/s
pages_written                  144848 pages/s
pages_received                 132323 pages/s
ring_level_slope               3218 pages/s
ring_level                     0 to 65, peak 65 pages
config_writes                  0 
result                         PASSED 
== idle
test                           idle 
setup                          activity 0/0 fraction 0/0 frames 140000 corner max seed 101 
simulated                      70332 us
port0_frames_started           140000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           140000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 69982.2 us
sram_writes                    0.000 Gb/s
sram_reads                     0.000 Gb/s
bridge_words                   0.000 Gb/s
pages_written                  0 pages/s
pages_received                 0 pages/s
ring_level_slope               0 pages/s
ring_level                     0 to 0, peak 0 pages
config_writes                  0 
result                         PASSED 
== lanes_compare
test                           sparse 
setup                          activity 1/1 fraction 16384/16384 frames 2000 corner max seed 205 
simulated                      1688 us
port0_frames_started           2000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           2000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 982.2 us
sram_writes                    2.079 Gb/s
sram_reads                     1.435 Gb/s
bridge_words                   1.388 Gb/s
pages_written                  253762 pages/s
pages_received                 167368 pages/s
ring_level_slope               88887 pages/s
ring_level                     0 to 86, peak 86 pages
config_writes                  0 
result                         PASSED 
== m2_mask_ring_full
test                           mask_ring_full 
setup                          activity 2/2 fraction 1048576/1048576 frames 9000 corner max seed 47 
simulated                      35670 us
port0_frames_started           9000 
port0_frame_rate               0.4708 M cycles/s
port0_credit_drops             74 
port0_credit_low               14932.15 us
port0_stall_beats              2192124 
port0_stall_time               14614.16 us
port0_overrun_frames           592 
port0_link_drops               0 
port1_frames_started           9000 
port1_frame_rate               0.5012 M cycles/s
port1_credit_drops             73 
port1_credit_low               13770.32 us
port1_stall_beats              2018087 
port1_stall_time               13453.91 us
port1_overrun_frames           584 
port1_link_drops               0 
window                         32.2 to 17982.2 us
sram_writes                    4.024 Gb/s
sram_reads                     2.169 Gb/s
bridge_words                   2.192 Gb/s
pages_written                  491158 pages/s
pages_received                 266462 pages/s
ring_level_slope               392357 pages/s
ring_level                     0 to 4036, peak 8192 pages
config_writes                  131 
result                         PASSED 
== noisy_masked
test                           noisy_masked 
setup                          activity 5/5 fraction 5243/5243 frames 10000 corner min seed 210 
simulated                      5346 us
port0_frames_started           10000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           10000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         42.2 to 4992.2 us
sram_writes                    1.059 Gb/s
sram_reads                     1.058 Gb/s
bridge_words                   1.071 Gb/s
pages_written                  129293 pages/s
pages_received                 129293 pages/s
ring_level_slope               2342 pages/s
ring_level                     0 to 0, peak 60 pages
config_writes                  257 
result                         PASSED 
== noisy_unmasked
test                           noisy_unmasked 
setup                          activity 5/5 fraction 5243/5243 frames 10000 corner max seed 209 
simulated                      15245 us
port0_frames_started           10000 
port0_frame_rate               1.2650 M cycles/s
port0_credit_drops             50 
port0_credit_low               3104.20 us
port0_stall_beats              435741 
port0_stall_time               2904.94 us
port0_overrun_frames           372 
port0_link_drops               0 
port1_frames_started           10000 
port1_frame_rate               1.2683 M cycles/s
port1_credit_drops             48 
port1_credit_low               3086.40 us
port1_stall_beats              432542 
port1_stall_time               2883.61 us
port1_overrun_frames           376 
port1_link_drops               0 
window                         32.2 to 7882.2 us
sram_writes                    3.994 Gb/s
sram_reads                     2.138 Gb/s
bridge_words                   2.155 Gb/s
pages_written                  487516 pages/s
pages_received                 260382 pages/s
ring_level_slope               231328 pages/s
ring_level                     0 to 1786, peak 1786 pages
config_writes                  0 
result                         PASSED 
== pull
test                           pull 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner min seed 106 
simulated                      6749 us
port0_frames_started           10000 
port0_frame_rate               1.9842 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port0_detect                   1196 ns
port0_retrain                  30.14 us
port1_frames_started           10000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 4982.2 us
sram_writes                    2.731 Gb/s
sram_reads                     2.060 Gb/s
bridge_words                   2.073 Gb/s
pages_written                  333358 pages/s
pages_received                 259192 pages/s
ring_level_slope               76582 pages/s
ring_level                     0 to 370, peak 371 pages
config_writes                  0 
result                         PASSED 
== r15_hot_bank
test                           hot_bank 
setup                          activity 4/4 fraction 1048576/0 frames 2600 corner max seed 41 
simulated                      1694 us
port0_frames_started           2600 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           2600 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.7 to 1282.7 us
sram_writes                    0.963 Gb/s
sram_reads                     0.693 Gb/s
bridge_words                   0.654 Gb/s
pages_written                  117600 pages/s
pages_received                 78400 pages/s
ring_level_slope               37730 pages/s
ring_level                     0 to 52, peak 62 pages
config_writes                  0 
result                         PASSED 
== r18_urgent
test                           urgent 
setup                          activity 4/4 fraction 1048576/1048576 frames 2600 corner min seed 42 
simulated                      1705 us
port0_frames_started           2600 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           2600 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 1282.2 us
sram_writes                    1.088 Gb/s
sram_reads                     0.790 Gb/s
bridge_words                   0.753 Gb/s
pages_written                  132800 pages/s
pages_received                 90400 pages/s
ring_level_slope               38366 pages/s
ring_level                     0 to 56, peak 63 pages
config_writes                  0 
result                         PASSED 
== r19_ring_epoch
test                           ring_epoch 
setup                          activity 2/2 fraction 1048576/1048576 frames 9000 corner min seed 44 
simulated                      35932 us
port0_frames_started           9000 
port0_frame_rate               0.4681 M cycles/s
port0_credit_drops             74 
port0_credit_low               15015.61 us
port0_stall_beats              2204591 
port0_stall_time               14697.27 us
port0_overrun_frames           592 
port0_link_drops               1 
port1_frames_started           9000 
port1_frame_rate               0.4689 M cycles/s
port1_credit_drops             74 
port1_credit_low               14983.71 us
port1_stall_beats              2199327 
port1_stall_time               14662.18 us
port1_overrun_frames           592 
port1_link_drops               1 
window                         32.2 to 19182.2 us
sram_writes                    4.037 Gb/s
sram_reads                     2.141 Gb/s
bridge_words                   2.163 Gb/s
pages_written                  492781 pages/s
pages_received                 269399 pages/s
ring_level_slope               324133 pages/s
ring_level                     0 to 4280, peak 8192 pages
config_writes                  1 
result                         PASSED 
== r20_ring_reset
test                           ring_reset 
setup                          activity 2/2 fraction 1048576/1048576 frames 9000 corner max seed 45 
simulated                      36060 us
port0_frames_started           9000 
port0_frame_rate               0.4751 M cycles/s
port0_credit_drops             73 
port0_credit_low               14758.27 us
port0_stall_beats              2166693 
port0_stall_time               14444.62 us
port0_overrun_frames           584 
port0_link_drops               0 
port1_frames_started           9000 
port1_frame_rate               0.4752 M cycles/s
port1_credit_drops             73 
port1_credit_low               14752.37 us
port1_stall_beats              2165359 
port1_stall_time               14435.73 us
port1_overrun_frames           584 
port1_link_drops               0 
window                         32.2 to 18932.2 us
sram_writes                    4.053 Gb/s
sram_reads                     2.173 Gb/s
bridge_words                   2.192 Gb/s
pages_written                  494733 pages/s
pages_received                 266508 pages/s
ring_level_slope               333640 pages/s
ring_level                     0 to 4315, peak 8192 pages
config_writes                  0 
result                         PASSED 
== r21_ring_flush
test                           ring_flush 
setup                          activity 2/2 fraction 1048576/1048576 frames 9000 corner min seed 46 
simulated                      36064 us
port0_frames_started           9000 
port0_frame_rate               0.4672 M cycles/s
port0_credit_drops             74 
port0_credit_low               15083.18 us
port0_stall_beats              2214720 
port0_stall_time               14764.80 us
port0_overrun_frames           592 
port0_link_drops               0 
port1_frames_started           9000 
port1_frame_rate               0.4670 M cycles/s
port1_credit_drops             74 
port1_credit_low               15089.11 us
port1_stall_beats              2215179 
port1_stall_time               14767.86 us
port1_overrun_frames           592 
port1_link_drops               0 
window                         32.2 to 19282.2 us
sram_writes                    4.033 Gb/s
sram_reads                     2.170 Gb/s
bridge_words                   2.193 Gb/s
pages_written                  492365 pages/s
pages_received                 266597 pages/s
ring_level_slope               320728 pages/s
ring_level                     0 to 4349, peak 8192 pages
config_writes                  1 
result                         PASSED 
== r25_gap_cost
test                           gap_cost 
setup                          activity 0/4 fraction 0/1048576 frames 2600 corner max seed 43 
simulated                      1686 us
port0_frames_started           2600 
port0_frame_rate               1.9407 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port0_detect                   300 ns
port0_retrain                  29.89 us
port1_frames_started           2600 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.7 to 1282.7 us
sram_writes                    0.963 Gb/s
sram_reads                     0.558 Gb/s
bridge_words                   0.569 Gb/s
pages_written                  117600 pages/s
pages_received                 117600 pages/s
ring_level_slope               4438 pages/s
ring_level                     0 to 0, peak 9 pages
config_writes                  0 
result                         PASSED 
== r42_source_rate
sparse_port0_rate              2.0000 M cycles/s
sparse_port0_stall             0.0 % of us
sparse_port0_frames            4012 
sparse_port0_held              0 core cycles
toggle_port0_rate              0.9360 M cycles/s
toggle_port0_stall             54.8 % of us
toggle_port0_frames            1948 
toggle_port0_held              110790 core cycles
toggle_sram_limit              0.8674 M cycles/s
toggle_flush_limit             0.9493 M cycles/s
toggle_copy_time               1.995 us
toggle_rate_over_limit         1.079 
literal_idle_port0_rate        0.9060 M cycles/s
literal_idle_port0_stall       54.7 % of us
literal_idle_port0_frames      1997 
literal_idle_port0_held        110094 core cycles
literal_idle_port1_rate        2.0000 M cycles/s
literal_idle_port1_stall       0.0 % of us
test                           source_rate 
setup                          activity 1/1 fraction 16384/16384 frames 200 corner max seed 81 
simulated                      10902 us
port0_frames_started           200 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           200 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.2 to 82.2 us
sram_writes                    0.000 Gb/s
sram_reads                     0.000 Gb/s
bridge_words                   0.004 Gb/s
pages_written                  0 pages/s
pages_received                 0 pages/s
ring_level_slope               0 pages/s
ring_level                     0 to 0, peak 0 pages
config_writes                  25 
result                         PASSED 
== r46_source_late_commit_all
late_commits                   5 
points_with_late_commit        5 
test                           r46_source_late_commit 
setup                          activity 1/1 fraction 16384/16384 frames 200000 corner max seed 91 
simulated                      15217 us
port0_frames_started           1469 
port0_frame_rate               0.0987 M cycles/s
port0_credit_drops             21 
port0_credit_low               5500.37 us
port0_stall_beats              811529 
port0_stall_time               5410.19 us
port0_overrun_frames           168 
port0_link_drops               38 
port1_frames_started           29359 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 14882.2 us
sram_writes                    4.031 Gb/s
sram_reads                     1.515 Gb/s
bridge_words                   1.564 Gb/s
pages_written                  492075 pages/s
pages_received                 491987 pages/s
ring_level_slope               -398 pages/s
ring_level                     0 to 7, peak 41 pages
config_writes                  309 
result                         PASSED 
== r48_sram_test_quiet_all
r48_take_offsets               41 
r48_drain_offsets              40 
test                           r48_sram_test_quiet 
setup                          activity 0/0 fraction 0/0 frames 100000 corner max seed 213 
simulated                      15675 us
port0_frames_started           23401 
port0_frame_rate               1.5252 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               81 
port1_frames_started           164 
port1_frame_rate               0.0106 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               2 
window                         32.2 to 15382.2 us
sram_writes                    2.912 Gb/s
sram_reads                     0.124 Gb/s
bridge_words                   0.132 Gb/s
pages_written                  355440 pages/s
pages_received                 350228 pages/s
ring_level_slope               1155 pages/s
ring_level                     0 to 80, peak 80 pages
config_writes                  337 
result                         PASSED 
== rate_below
test                           sparse 
setup                          activity 1/1 fraction 11500/11500 frames 20000 corner min seed 212 
simulated                      10474 us
port0_frames_started           20000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           20000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 9982.2 us
sram_writes                    2.108 Gb/s
sram_reads                     2.083 Gb/s
bridge_words                   2.101 Gb/s
pages_written                  257286 pages/s
pages_received                 253668 pages/s
ring_level_slope               1600 pages/s
ring_level                     0 to 39, peak 70 pages
config_writes                  0 
result                         PASSED 
== rate_between
test                           sparse 
setup                          activity 1/1 fraction 11300/11300 frames 20000 corner max seed 211 
simulated                      10422 us
port0_frames_started           20000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           20000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 9982.2 us
sram_writes                    2.108 Gb/s
sram_reads                     2.067 Gb/s
bridge_words                   2.086 Gb/s
pages_written                  257286 pages/s
pages_received                 251759 pages/s
ring_level_slope               3 pages/s
ring_level                     0 to 58, peak 64 pages
config_writes                  0 
result                         PASSED 
== rate_no_stall
test                           sparse 
setup                          activity 1/1 fraction 10486/10486 frames 10000 corner max seed 201 
simulated                      5428 us
port0_frames_started           10000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           10000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 4982.2 us
sram_writes                    1.907 Gb/s
sram_reads                     1.876 Gb/s
bridge_words                   1.886 Gb/s
pages_written                  232727 pages/s
pages_received                 227677 pages/s
ring_level_slope               3164 pages/s
ring_level                     0 to 29, peak 63 pages
config_writes                  0 
result                         PASSED 
== rate_past_threshold
test                           sparse 
setup                          activity 1/1 fraction 13200/13200 frames 10000 corner max seed 207 
simulated                      5979 us
port0_frames_started           10000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           10000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 4982.2 us
sram_writes                    2.296 Gb/s
sram_reads                     2.004 Gb/s
bridge_words                   2.015 Gb/s
pages_written                  280241 pages/s
pages_received                 243232 pages/s
ring_level_slope               32478 pages/s
ring_level                     0 to 186, peak 186 pages
config_writes                  0 
result                         PASSED 
== reset_bridge
test                           reset_bridge 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner max seed 117 
simulated                      6808 us
port0_frames_started           10000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           10000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 4982.2 us
sram_writes                    2.628 Gb/s
sram_reads                     2.030 Gb/s
bridge_words                   2.041 Gb/s
pages_written                  320766 pages/s
pages_received                 246465 pages/s
ring_level_slope               77088 pages/s
ring_level                     0 to 371, peak 373 pages
config_writes                  0 
result                         PASSED 
== reset_core
test                           reset_core 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner max seed 115 
simulated                      6783 us
port0_frames_started           10000 
port0_frame_rate               1.9874 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           10000 
port1_frame_rate               1.9874 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.7 to 5032.7 us
sram_writes                    2.518 Gb/s
sram_reads                     1.953 Gb/s
bridge_words                   1.965 Gb/s
pages_written                  307400 pages/s
pages_received                 237200 pages/s
ring_level_slope               76793 pages/s
ring_level                     0 to 352, peak 373 pages
config_writes                  0 
result                         PASSED 
== restart_mask_sweep_all
test                           mask_restart_sweep 
setup                          activity 1/1 fraction 8192/8192 frames 16000 corner min seed 66 
simulated                      16071 us
port0_frames_started           16000 
port0_frame_rate               1.0169 M cycles/s
port0_credit_drops             29 
port0_credit_low               6895.88 us
port0_stall_beats              1015678 
port0_stall_time               6771.19 us
port0_overrun_frames           232 
port0_link_drops               32 
port1_frames_started           16000 
port1_frame_rate               1.7857 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               32 
window                         32.2 to 8982.2 us
sram_writes                    3.534 Gb/s
sram_reads                     0.146 Gb/s
bridge_words                   0.189 Gb/s
pages_written                  431435 pages/s
pages_received                 431397 pages/s
ring_level_slope               -8 pages/s
ring_level                     0 to 0, peak 8 pages
config_writes                  4128 
result                         PASSED 
== ring_fill
test                           ring_fill 
setup                          activity 1/1 fraction 25166/25166 frames 42000 corner max seed 203 
simulated                      36305 us
port0_frames_started           42000 
port0_frame_rate               1.9668 M cycles/s
port0_credit_drops             1 
port0_credit_low               358.26 us
port0_stall_beats              53097 
port0_stall_time               353.98 us
port0_overrun_frames           8 
port0_link_drops               0 
port1_frames_started           42000 
port1_frame_rate               1.9655 M cycles/s
port1_credit_drops             1 
port1_credit_low               372.68 us
port1_stall_beats              55249 
port1_stall_time               368.33 us
port1_overrun_frames           8 
port1_link_drops               0 
window                         32.2 to 21382.2 us
sram_writes                    3.635 Gb/s
sram_reads                     2.150 Gb/s
bridge_words                   2.173 Gb/s
pages_written                  443707 pages/s
pages_received                 262389 pages/s
ring_level_slope               287300 pages/s
ring_level                     0 to 3874, peak 8192 pages
ring_fill                      18179.0 us
credit_stop_after_full         286.60 us
frames_started_while_held      12 
credit_back_after_ack          172.70 us
first_frame_after_ack          172.70 us
config_writes                  0 
result                         PASSED 
== source_profile_bank_edge
profile                        bank_edge 
ports                          11 
divider                        50 
code_bits                      17 bits a bank and cycle
code_asked                     4.352 Gb/s
source_window                  5220.0 us
port0_source_frames            10182 
port0_source_rate              1.8240 M cycles/s
port0_source_held              46322 core cycles
port0_source_stall             484 us
port0_source_stall_share       9.3 % of us
port0_source_port_frames       9526 
port1_source_frames            10174 
port1_source_rate              1.8270 M cycles/s
port1_source_held              45920 core cycles
port1_source_stall             481 us
port1_source_stall_share       9.1 % of us
port1_source_port_frames       9620 
source_sram_writes             4.076 Gb/s
source_bridge                  2.199 Gb/s
source_ring_level_high         1217 pages
source_copy_time               1.995 us
sram_limit                     3.3676 M cycles/s
flush_limit                    3.6857 M cycles/s
bridge_limit                   1.9246 M cycles/s
rate_over_limit                1.084 
test                           source_profile 
setup                          activity 0/0 fraction 0/0 frames 200 corner max seed 313 
simulated                      10917 us
port0_frames_started           200 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           200 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.2 to 82.2 us
sram_writes                    0.000 Gb/s
sram_reads                     0.000 Gb/s
bridge_words                   0.008 Gb/s
pages_written                  0 pages/s
pages_received                 0 pages/s
ring_level_slope               0 pages/s
ring_level                     0 to 0, peak 0 pages
config_writes                  13 
result                         PASSED 
== source_profile_idle
profile                        idle 
ports                          11 
divider                        50 
code_bits                      0 bits a bank and cycle
code_asked                     0.000 Gb/s
source_window                  4742.0 us
port0_source_frames            10006 
port0_source_rate              2.0000 M cycles/s
port0_source_held              0 core cycles
port0_source_stall             0 us
port0_source_stall_share       0.0 % of us
port0_source_port_frames       9490 
port1_source_frames            10001 
port1_source_rate              1.9998 M cycles/s
port1_source_held              0 core cycles
port1_source_stall             0 us
port1_source_stall_share       0.0 % of us
port1_source_port_frames       9489 
source_sram_writes             0.000 Gb/s
source_bridge                  0.000 Gb/s
source_ring_level_high         1 pages
source_copy_time               1.995 us
test                           source_profile 
setup                          activity 0/0 fraction 0/0 frames 200 corner max seed 311 
simulated                      5458 us
port0_frames_started           200 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           200 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.2 to 82.2 us
sram_writes                    0.000 Gb/s
sram_reads                     0.000 Gb/s
bridge_words                   0.007 Gb/s
pages_written                  0 pages/s
pages_received                 0 pages/s
ring_level_slope               0 pages/s
ring_level                     0 to 0, peak 0 pages
config_writes                  13 
result                         PASSED 
== source_profile_literal
profile                        literal 
ports                          11 
divider                        50 
code_bits                      66 bits a bank and cycle
code_asked                     16.896 Gb/s
source_window                  21114.0 us
port0_source_frames            10080 
port0_source_rate              0.4675 M cycles/s
port0_source_held              1619574 core cycles
port0_source_stall             16290 us
port0_source_stall_share       77.1 % of us
port0_source_port_frames       9871 
port1_source_frames            10081 
port1_source_rate              0.4707 M cycles/s
port1_source_held              1622958 core cycles
port1_source_stall             16305 us
port1_source_stall_share       77.1 % of us
port1_source_port_frames       9960 
source_sram_writes             4.076 Gb/s
source_bridge                  2.200 Gb/s
source_ring_level_high         4861 pages
source_copy_time               1.995 us
sram_limit                     0.8674 M cycles/s
flush_limit                    0.9493 M cycles/s
bridge_limit                   0.4957 M cycles/s
rate_over_limit                1.082 
test                           source_profile 
setup                          activity 0/0 fraction 0/0 frames 200 corner max seed 315 
simulated                      40688 us
port0_frames_started           200 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           200 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.2 to 82.2 us
sram_writes                    0.000 Gb/s
sram_reads                     0.000 Gb/s
bridge_words                   0.008 Gb/s
pages_written                  0 pages/s
pages_received                 0 pages/s
ring_level_slope               0 pages/s
ring_level                     0 to 0, peak 0 pages
config_writes                  13 
result                         PASSED 
== source_profile_sparse
profile                        sparse 
ports                          11 
divider                        50 
code_bits                      11 bits a bank and cycle
code_asked                     2.816 Gb/s
source_window                  4742.0 us
port0_source_frames            10183 
port0_source_rate              2.0000 M cycles/s
port0_source_held              0 core cycles
port0_source_stall             0 us
port0_source_stall_share       0.0 % of us
port0_source_port_frames       9490 
port1_source_frames            10177 
port1_source_rate              1.9999 M cycles/s
port1_source_held              0 core cycles
port1_source_stall             0 us
port1_source_stall_share       0.0 % of us
port1_source_port_frames       9578 
source_sram_writes             2.875 Gb/s
source_bridge                  2.151 Gb/s
source_ring_level_high         445 pages
source_copy_time               1.995 us
sram_limit                     5.2045 M cycles/s
flush_limit                    5.6961 M cycles/s
bridge_limit                   2.9744 M cycles/s
rate_over_limit                0.769 
test                           source_profile 
setup                          activity 0/0 fraction 0/0 frames 200 corner min seed 312 
simulated                      7329 us
port0_frames_started           200 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           200 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.2 to 82.2 us
sram_writes                    0.000 Gb/s
sram_reads                     0.000 Gb/s
bridge_words                   0.007 Gb/s
pages_written                  0 pages/s
pages_received                 0 pages/s
ring_level_slope               0 pages/s
ring_level                     0 to 0, peak 0 pages
config_writes                  13 
result                         PASSED 
== source_profile_toggle
profile                        toggle 
ports                          11 
divider                        50 
code_bits                      66 bits a bank and cycle
code_asked                     16.896 Gb/s
source_window                  21114.0 us
port0_source_frames            10080 
port0_source_rate              0.4675 M cycles/s
port0_source_held              1619574 core cycles
port0_source_stall             16290 us
port0_source_stall_share       77.1 % of us
port0_source_port_frames       9871 
port1_source_frames            10081 
port1_source_rate              0.4707 M cycles/s
port1_source_held              1622958 core cycles
port1_source_stall             16305 us
port1_source_stall_share       77.1 % of us
port1_source_port_frames       9960 
source_sram_writes             4.076 Gb/s
source_bridge                  2.200 Gb/s
source_ring_level_high         4861 pages
source_copy_time               1.995 us
sram_limit                     0.8674 M cycles/s
flush_limit                    0.9493 M cycles/s
bridge_limit                   0.4957 M cycles/s
rate_over_limit                1.082 
test                           source_profile 
setup                          activity 0/0 fraction 0/0 frames 200 corner min seed 314 
simulated                      40688 us
port0_frames_started           200 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           200 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.2 to 82.2 us
sram_writes                    0.000 Gb/s
sram_reads                     0.000 Gb/s
bridge_words                   0.008 Gb/s
pages_written                  0 pages/s
pages_received                 0 pages/s
ring_level_slope               0 pages/s
ring_level                     0 to 0, peak 0 pages
config_writes                  13 
result                         PASSED 
== sparse
test                           sparse 
setup                          activity 1/1 fraction 16384/16384 frames 40000 corner min seed 102 
simulated                      25981 us
port0_frames_started           40000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           40000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 19982.2 us
sram_writes                    2.747 Gb/s
sram_reads                     2.139 Gb/s
bridge_words                   2.161 Gb/s
pages_written                  335294 pages/s
pages_received                 261003 pages/s
ring_level_slope               75009 pages/s
ring_level                     0 to 1486, peak 1499 pages
config_writes                  0 
result                         PASSED 
== sram_limit
test                           sparse 
setup                          activity 1/1 fraction 25166/25166 frames 10000 corner min seed 202 
simulated                      8892 us
port0_frames_started           10000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           10000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 4982.2 us
sram_writes                    3.569 Gb/s
sram_reads                     2.071 Gb/s
bridge_words                   2.083 Gb/s
pages_written                  435628 pages/s
pages_received                 251515 pages/s
ring_level_slope               191546 pages/s
ring_level                     0 to 915, peak 915 pages
config_writes                  0 
result                         PASSED 
== sram_limit_high
test                           sparse 
setup                          activity 1/1 fraction 26680/26680 frames 10000 corner min seed 206 
simulated                      9238 us
port0_frames_started           10000 
port0_frame_rate               2.0000 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               0 
port1_frames_started           10000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 4982.2 us
sram_writes                    3.716 Gb/s
sram_reads                     2.075 Gb/s
bridge_words                   2.087 Gb/s
pages_written                  453568 pages/s
pages_received                 251919 pages/s
ring_level_slope               210289 pages/s
ring_level                     0 to 1001, peak 1001 pages
config_writes                  0 
result                         PASSED 
== sram_past_limit
test                           sparse 
setup                          activity 1/1 fraction 28300/28300 frames 10000 corner min seed 208 
simulated                      9598 us
port0_frames_started           10000 
port0_frame_rate               1.9996 M cycles/s
port0_credit_drops             1 
port0_credit_low               5.22 us
port0_stall_beats              136 
port0_stall_time               0.91 us
port0_overrun_frames           8 
port0_link_drops               0 
port1_frames_started           10000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 4982.2 us
sram_writes                    3.871 Gb/s
sram_reads                     2.080 Gb/s
bridge_words                   2.092 Gb/s
pages_written                  472518 pages/s
pages_received                 252525 pages/s
ring_level_slope               229551 pages/s
ring_level                     0 to 1091, peak 1091 pages
config_writes                  0 
result                         PASSED 
== sram_test_full_address
test                           sram_test 
setup                          activity 1/1 fraction 16384/16384 frames 300 corner max seed 87 
simulated                      142239 us
port0_frames_started           300 
port0_frame_rate               0.0021 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           300 
port1_frame_rate               0.0021 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.7 to 141782.7 us
sram_writes                    2.370 Gb/s
sram_reads                     2.368 Gb/s
bridge_words                   0.030 Gb/s
pages_written                  289256 pages/s
pages_received                 289 pages/s
ring_level_slope               265129 pages/s
ring_level                     0 to 40967, peak 40967 pages
config_writes                  4 
result                         PASSED 
== sram_test_full_checkerboard
test                           sram_test 
setup                          activity 1/1 fraction 16384/16384 frames 300 corner max seed 87 
simulated                      142239 us
port0_frames_started           300 
port0_frame_rate               0.0021 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           300 
port1_frame_rate               0.0021 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.7 to 141782.7 us
sram_writes                    2.370 Gb/s
sram_reads                     2.368 Gb/s
bridge_words                   0.030 Gb/s
pages_written                  289256 pages/s
pages_received                 289 pages/s
ring_level_slope               265129 pages/s
ring_level                     0 to 40967, peak 40967 pages
config_writes                  4 
result                         PASSED 
== sram_test_full_planted_address
background2_errors             3 
test                           sram_test 
setup                          activity 1/1 fraction 16384/16384 frames 300 corner min seed 88 
simulated                      142230 us
port0_frames_started           300 
port0_frame_rate               0.0021 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           300 
port1_frame_rate               0.0021 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.2 to 141782.2 us
sram_writes                    2.370 Gb/s
sram_reads                     2.368 Gb/s
bridge_words                   0.030 Gb/s
pages_written                  289253 pages/s
pages_received                 289 pages/s
ring_level_slope               265129 pages/s
ring_level                     0 to 40966, peak 40966 pages
config_writes                  4 
result                         PASSED 
== sram_test_full_planted_checkerboard
background1_errors             3 
test                           sram_test 
setup                          activity 1/1 fraction 16384/16384 frames 300 corner min seed 88 
simulated                      142230 us
port0_frames_started           300 
port0_frame_rate               0.0021 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           300 
port1_frame_rate               0.0021 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.2 to 141782.2 us
sram_writes                    2.370 Gb/s
sram_reads                     2.368 Gb/s
bridge_words                   0.030 Gb/s
pages_written                  289253 pages/s
pages_received                 289 pages/s
ring_level_slope               265129 pages/s
ring_level                     0 to 40966, peak 40966 pages
config_writes                  4 
result                         PASSED 
== sram_test_full_planted_solid
background0_errors             2 
test                           sram_test 
setup                          activity 1/1 fraction 16384/16384 frames 300 corner min seed 88 
simulated                      142230 us
port0_frames_started           300 
port0_frame_rate               0.0021 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           300 
port1_frame_rate               0.0021 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.2 to 141782.2 us
sram_writes                    2.370 Gb/s
sram_reads                     2.368 Gb/s
bridge_words                   0.030 Gb/s
pages_written                  289253 pages/s
pages_received                 289 pages/s
ring_level_slope               265129 pages/s
ring_level                     0 to 40966, peak 40966 pages
config_writes                  4 
result                         PASSED 
== sram_test_full_solid
test                           sram_test 
setup                          activity 1/1 fraction 16384/16384 frames 300 corner max seed 87 
simulated                      142239 us
port0_frames_started           300 
port0_frame_rate               0.0021 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           300 
port1_frame_rate               0.0021 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.7 to 141782.7 us
sram_writes                    2.370 Gb/s
sram_reads                     2.368 Gb/s
bridge_words                   0.030 Gb/s
pages_written                  289256 pages/s
pages_received                 289 pages/s
ring_level_slope               265129 pages/s
ring_level                     0 to 40967, peak 40967 pages
config_writes                  4 
result                         PASSED 
== sram_test_open_address
background0_errors             8192 
background1_errors             8192 
background2_errors             16384 
test                           sram_test 
setup                          activity 1/1 fraction 16384/16384 frames 300 corner max seed 85 
simulated                      2348 us
port0_frames_started           300 
port0_frame_rate               0.1602 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           300 
port1_frame_rate               0.1602 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.2 to 1882.2 us
sram_writes                    2.284 Gb/s
sram_reads                     2.154 Gb/s
bridge_words                   0.060 Gb/s
pages_written                  278822 pages/s
pages_received                 18919 pages/s
ring_level_slope               278413 pages/s
ring_level                     0 to 486, peak 486 pages
config_writes                  6 
result                         PASSED 
== sram_test_short_data
background1_errors             20480 
test                           sram_test 
setup                          activity 1/1 fraction 16384/16384 frames 300 corner min seed 86 
simulated                      2339 us
port0_frames_started           300 
port0_frame_rate               0.1605 M cycles/s
port0_credit_drops             0 
port0_credit_low               0.00 us
port0_stall_beats              0 
port0_stall_time               0.00 us
port0_overrun_frames           0 
port0_link_drops               1 
port1_frames_started           300 
port1_frame_rate               0.1605 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               1 
window                         32.2 to 1882.2 us
sram_writes                    2.291 Gb/s
sram_reads                     2.156 Gb/s
bridge_words                   0.061 Gb/s
pages_written                  279690 pages/s
pages_received                 19459 pages/s
ring_level_slope               278807 pages/s
ring_level                     0 to 487, peak 487 pages
config_writes                  6 
result                         PASSED 
== stall
test                           stall 
setup                          activity 2/0 fraction 1048576/0 frames 4000 corner max seed 105 
simulated                      11676 us
port0_frames_started           4000 
port0_frame_rate               0.9537 M cycles/s
port0_credit_drops             32 
port0_credit_low               2331.81 us
port0_stall_beats              329080 
port0_stall_time               2193.87 us
port0_overrun_frames           256 
port0_link_drops               0 
port1_frames_started           4000 
port1_frame_rate               2.0000 M cycles/s
port1_credit_drops             0 
port1_credit_low               0.00 us
port1_stall_beats              0 
port1_stall_time               0.00 us
port1_overrun_frames           0 
port1_link_drops               0 
window                         32.2 to 1982.2 us
sram_writes                    3.948 Gb/s
sram_reads                     0.336 Gb/s
bridge_words                   0.310 Gb/s
pages_written                  481939 pages/s
pages_received                 37436 pages/s
ring_level_slope               456221 pages/s
ring_level                     0 to 867, peak 867 pages
config_writes                  0 
result                         PASSED 
== stall_ring
test                           stall_ring 
setup                          activity 2/2 fraction 1048576/1048576 frames 10000 corner min seed 120 
simulated                      56101 us
port0_frames_started           10000 
port0_frame_rate               0.4089 M cycles/s
port0_credit_drops             82 
port0_credit_low               19810.68 us
port0_stall_beats              2918731 
port0_stall_time               19458.21 us
port0_overrun_frames           656 
port0_link_drops               0 
port1_frames_started           10000 
port1_frame_rate               0.4042 M cycles/s
port1_credit_drops             82 
port1_credit_low               20094.53 us
port1_stall_beats              2960721 
port1_stall_time               19738.14 us
port1_overrun_frames           656 
port1_link_drops               0 
window                         32.2 to 24482.2 us
sram_writes                    3.494 Gb/s
sram_reads                     0.747 Gb/s
bridge_words                   0.755 Gb/s
pages_written                  426503 pages/s
pages_received                 91616 pages/s
ring_level_slope               377606 pages/s
ring_level                     0 to 8192, peak 8192 pages
config_writes                  0 
result                         PASSED 
== toggle
test                           toggle 
setup                          activity 2/2 fraction 1048576/1048576 frames 4000 corner max seed 103 
simulated                      16094 us
port0_frames_started           4000 
port0_frame_rate               0.4815 M cycles/s
port0_credit_drops             32 
port0_credit_low               6444.46 us
port0_stall_beats              946033 
port0_stall_time               6306.89 us
port0_overrun_frames           256 
port0_link_drops               0 
port1_frames_started           4000 
port1_frame_rate               0.4812 M cycles/s
port1_credit_drops             32 
port1_credit_low               6448.39 us
port1_stall_beats              946437 
port1_stall_time               6309.58 us
port1_overrun_frames           256 
port1_link_drops               0 
window                         32.2 to 8332.2 us
sram_writes                    4.046 Gb/s
sram_reads                     2.166 Gb/s
bridge_words                   2.183 Gb/s
pages_written                  493848 pages/s
pages_received                 265422 pages/s
ring_level_slope               229952 pages/s
ring_level                     0 to 1896, peak 1896 pages
config_writes                  0 
result                         PASSED
```

## Line coverage

```
Generated by tb/top/line_coverage.py from Verilator --coverage-line data; do not edit.

Runs: apply_after_last_word bridge_unacked bringup_sequence chatter crc dead_clock edge env_max env_min file flush_due idle jump lane_figures m1_mask_restart m2_mask_disabled m3_mask_lost_words m5_mask_reset_core m5_mask_reset_reg mask_all mask_apply mask_down mask_flush mask_unmask pull pull_chatter pull_each r12_gap_queued r15_urgent_burst r15_urgent_burst_off r17_gap_all r18_urgent_copy r25_mask_cost r41_source_committed r43_sram_test_after_flush r44_source_base r45_stale_command r46_source_late_commit r47_sram_test_write_fifo r48_sram_test_quiet r49_sram_test_status r51_cable_after_source r52_lane_figures_reset r53_clock_sticky r54_source_stall r57_test_burst_reset r5_pull_training r8_bridge_stop r9_pulled_reads reset_bridge reset_core reset_reg reset_rx0 reset_rx1 reset_sram restart_mask_sweep source_pull source_resets sparse sram_test_clean sram_test_planted sram_test_resets stall stuck test_burst_resets toggle .

Left out: rtl/image/*.

| File | Lines | Covered | % |
|---|---|---|---|
| rtl/bridge/bridge_fifo.sv | 13 | 13 | 100.0 |
| rtl/bridge/bridge_interface.sv | 11 | 9 | 81.8 |
| rtl/bridge/clock_probe_divider.sv | 3 | 3 | 100.0 |
| rtl/bridge/command_parser.sv | 23 | 23 | 100.0 |
| rtl/bridge/crc32_word.sv | 6 | 6 | 100.0 |
| rtl/bridge/test_burst_crossing.sv | 16 | 16 | 100.0 |
| rtl/bridge/upload_engine.sv | 52 | 47 | 90.4 |
| rtl/cable_io.sv | 6 | 6 | 100.0 |
| rtl/clocking/bit_sync.sv | 1 | 1 | 100.0 |
| rtl/clocking/clock_watch.sv | 6 | 6 | 100.0 |
| rtl/clocking/reset_sync.sv | 1 | 1 | 100.0 |
| rtl/core/change_compactor.sv | 35 | 35 | 100.0 |
| rtl/core/change_detector.sv | 31 | 31 | 100.0 |
| rtl/core/coder_lane.sv | 2 | 2 | 100.0 |
| rtl/core/coder_port.sv | 5 | 5 | 100.0 |
| rtl/core/compactor_merge.sv | 12 | 12 | 100.0 |
| rtl/core/credit_flow.sv | 17 | 17 | 100.0 |
| rtl/core/flush_reader.sv | 95 | 95 | 100.0 |
| rtl/core/link_clock_window.sv | 12 | 12 | 100.0 |
| rtl/core/link_event_merge.sv | 11 | 9 | 81.8 |
| rtl/core/link_monitor.sv | 53 | 46 | 86.8 |
| rtl/core/page_stager.sv | 5 | 5 | 100.0 |
| rtl/core/pattern_source.sv | 89 | 89 | 100.0 |
| rtl/core/port_admission.sv | 62 | 62 | 100.0 |
| rtl/core/run_length_coder.sv | 193 | 193 | 100.0 |
| rtl/core/stager_lane.sv | 51 | 49 | 96.1 |
| rtl/core/stager_write_queue.sv | 12 | 12 | 100.0 |
| rtl/core/wicket_tu_core.sv | 32 | 32 | 100.0 |
| rtl/io/sram_io.sv | 5 | 5 | 100.0 |
| rtl/lib/async_fifo.sv | 3 | 3 | 100.0 |
| rtl/lib/gray_counter.sv | 1 | 1 | 100.0 |
| rtl/lib/gray_to_binary.sv | 4 | 4 | 100.0 |
| rtl/lib/handshake_sync.sv | 6 | 6 | 100.0 |
| rtl/lib/pulse_sync.sv | 9 | 9 | 100.0 |
| rtl/lib/sync_2ff.sv | 1 | 1 | 100.0 |
| rtl/reg/clock_frequency.sv | 4 | 4 | 100.0 |
| rtl/reg/clock_status.sv | 1 | 1 | 100.0 |
| rtl/reg/lane_figure_copy.sv | 11 | 11 | 100.0 |
| rtl/reg/register_file.sv | 113 | 112 | 99.1 |
| rtl/rx/cable_receiver.sv | 130 | 125 | 96.2 |
| rtl/rx/rx_frame_check.sv | 52 | 36 | 69.2 |
| rtl/rx/rx_lane.sv | 19 | 19 | 100.0 |
| rtl/rx/skid_buffer.sv | 42 | 42 | 100.0 |
| rtl/sram/page_ring.sv | 62 | 62 | 100.0 |
| rtl/sram/ring_ack_crossing.sv | 7 | 7 | 100.0 |
| rtl/sram/ring_drain_fifo.sv | 15 | 15 | 100.0 |
| rtl/sram/ring_drain_reader.sv | 103 | 98 | 95.1 |
| rtl/sram/ring_fifo.sv | 6 | 6 | 100.0 |
| rtl/sram/ring_lut_fifo.sv | 15 | 15 | 100.0 |
| rtl/sram/ring_status_crossing.sv | 12 | 12 | 100.0 |
| rtl/sram/ring_writer.sv | 35 | 35 | 100.0 |
| rtl/sram/sram_test.sv | 85 | 82 | 96.5 |
| rtl/sram/sram_test_crossing.sv | 10 | 10 | 100.0 |
| rtl/sram/zbt_controller.sv | 33 | 33 | 100.0 |
| rtl/wicket_tu_top.sv | 6 | 6 | 100.0 |
| rtl/core/compactor_pkg.sv | no coverage points | | |
| rtl/core/coder_pkg.sv | no coverage points | | |
| rtl/clocking/bridge_pll.sv | no coverage points | | |
| rtl/clocking/system_pll.sv | no coverage points | | |
| rtl/io/bridge_io.sv | no coverage points | | |
| rtl/rx/rx_port.sv | no coverage points | | |
| rtl/core/link_control.sv | no coverage points | | |
| rtl/core/stager_ram.sv | no coverage points | | |
| rtl/bridge/upload_unit.sv | no coverage points | | |
| all | 1645 | 1597 | 97.1 |

Lines never reached: 48, 0 without a reason.

| Line | Source | Reason |
|---|---|---|
| rtl/bridge/bridge_interface.sv:172 | `default:` | default of the state case; only the unused fourth encoding reaches it, and no transition enters it |
| rtl/bridge/bridge_interface.sv:173 | `state <= WRITE;` | default of the state case; only the unused fourth encoding reaches it, and no transition enters it |
| rtl/bridge/upload_engine.sv:391 | `if (page && !stream_done)` | a page longer than its header says; the ring returns every page as written |
| rtl/bridge/upload_engine.sv:392 | `state <= DRAIN_REST;` | a page longer than its header says; the ring returns every page as written |
| rtl/bridge/upload_engine.sv:400 | `DRAIN_REST:` | DRAIN_REST, entered only from line 392 |
| rtl/bridge/upload_engine.sv:404 | `default:` | default of the state case; only unused encodings reach it, and no transition enters it |
| rtl/bridge/upload_engine.sv:405 | `state <= IDLE;` | default of the state case; only unused encodings reach it, and no transition enters it |
| rtl/core/link_event_merge.sv:31 | `if (held)` | an event held while the upload unit is busy; no run made a link event wait |
| rtl/core/link_event_merge.sv:32 | `choice = held_port;` | an event held while the upload unit is busy; no run made a link event wait |
| rtl/core/link_monitor.sv:251 | `if (!enabled) begin` | port enable cleared while the port is in SYNC; no run clears a port-enable bit during the clock wait |
| rtl/core/link_monitor.sv:252 | `state          <= DOWN;` | port enable cleared while the port is in SYNC; no run clears a port-enable bit during the clock wait |
| rtl/core/link_monitor.sv:253 | `timer          <= '0;` | port enable cleared while the port is in SYNC; no run clears a port-enable bit during the clock wait |
| rtl/core/link_monitor.sv:254 | `clock_ready    <= 1'b0;` | port enable cleared while the port is in SYNC; no run clears a port-enable bit during the clock wait |
| rtl/core/link_monitor.sv:255 | `clkdiv_reset   <= 1'b0;` | port enable cleared while the port is in SYNC; no run clears a port-enable bit during the clock wait |
| rtl/core/link_monitor.sv:256 | `eclk_stop      <= 1'b0;` | port enable cleared while the port is in SYNC; no run clears a port-enable bit during the clock wait |
| rtl/core/link_monitor.sv:313 | `default: state <= DOWN;` | default of a case over all four states of a two-bit enumeration |
| rtl/core/stager_lane.sv:217 | `function automatic int global_bank(input logic [4:0] k);` | bank number for the simulation-only error messages, called only when a stager assertion fails |
| rtl/core/stager_lane.sv:218 | `return 64 * (LANE / 2) + 2 * int'(k) + LANE % 2;` | bank number for the simulation-only error messages, called only when a stager assertion fails |
| rtl/reg/register_file.sv:558 | `default: ;` | default of the per-port source register decode; the testbench writes only defined registers |
| rtl/rx/cable_receiver.sv:368 | `if (delay_bad) begin` | a lane delay above 15 steps seen in VERIFY; every lane in the runs settled lower |
| rtl/rx/cable_receiver.sv:369 | `timer <= '0;` | a lane delay above 15 steps seen in VERIFY; every lane in the runs settled lower |
| rtl/rx/cable_receiver.sv:370 | `state <= LOAD;` | a lane delay above 15 steps seen in VERIFY; every lane in the runs settled lower |
| rtl/rx/cable_receiver.sv:373 | `end else if (!train_good) begin` | verification of the trained lanes failing; every training in the runs verifies at the first attempt |
| rtl/rx/cable_receiver.sv:374 | `state <= LOAD;` | verification of the trained lanes failing; every training in the runs verifies at the first attempt |
| rtl/rx/rx_frame_check.sv:30 | `function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [63:0] data);` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:31 | `logic [31:0] crc;` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:32 | `crc = state;` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:33 | `for (int b = 0; b < 64; b++)` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:34 | `crc = (crc >> 1) ^ ((crc[0] ^ data[b]) ? 32'hEDB8_8320 : 32'h0);` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:35 | `return crc;` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:38 | `function automatic crc_mask_t [31:0] crc_masks();` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:39 | `crc_mask_t [31:0] masks;` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:40 | `logic [95:0] unit;` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:41 | `logic [31:0] column;` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:42 | `for (int k = 0; k < 96; k++) begin` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:43 | `unit   = 96'd1 << k;` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:44 | `column = crc_serial(unit[31:0], unit[95:32]);` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:45 | `for (int j = 0; j < 32; j++)` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:46 | `masks[j][k] = column[j];` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/rx/rx_frame_check.sv:48 | `return masks;` | constant functions that build the CRC matrix at elaboration; never called at run time |
| rtl/sram/ring_drain_reader.sv:251 | `if (settled && behind) begin` | drain reader behind the acknowledged page, which needs an ACK beyond the page it restarts with after a bridge reset; only the r20_ring_reset case of the long list does that, and it is not in the coverage set |
| rtl/sram/ring_drain_reader.sv:252 | `number  <= acknowledged;` | drain reader behind the acknowledged page, which needs an ACK beyond the page it restarts with after a bridge reset; only the r20_ring_reset case of the long list does that, and it is not in the coverage set |
| rtl/sram/ring_drain_reader.sv:253 | `settled <= 1'b0;` | drain reader behind the acknowledged page, which needs an ACK beyond the page it restarts with after a bridge reset; only the r20_ring_reset case of the long list does that, and it is not in the coverage set |
| rtl/sram/ring_drain_reader.sv:285 | `default:` | default of the state case; only unused encodings reach it, and no transition enters it |
| rtl/sram/ring_drain_reader.sv:286 | `state <= IDLE;` | default of the state case; only unused encodings reach it, and no transition enters it |
| rtl/sram/sram_test.sv:35 | `2'd1:    return address[0] ? 36'hA_AAAA_AAAA : 36'h5_5555_5555;` | arms of the background pattern function; the case line is reached, but Verilator records no hit on the return arms, not even the default arm that the background-0 runs take. Backgrounds 1 and 2 run in the SRAM test engine's unit test and the long list's full-device runs, which are not in the coverage set |
| rtl/sram/sram_test.sv:36 | `2'd2:    return {address[15:0], address};` | arms of the background pattern function; the case line is reached, but Verilator records no hit on the return arms, not even the default arm that the background-0 runs take. Backgrounds 1 and 2 run in the SRAM test engine's unit test and the long list's full-device runs, which are not in the coverage set |
| rtl/sram/sram_test.sv:37 | `default: return '0;` | arms of the background pattern function; the case line is reached, but Verilator records no hit on the return arms, not even the default arm that the background-0 runs take. Backgrounds 1 and 2 run in the SRAM test engine's unit test and the long list's full-device runs, which are not in the coverage set |
```

## Netlist smoke runs

```
run              result   wall s  simulated  first error
sparse           pass      570.3        1ms  
pull             pass      309.3      583us  
mask_apply       pass      887.3        2ms  
toggle           pass      450.8      723us  
source_registers pass      663.3        2ms  
sram_test_clean  pass      494.6        1ms  
sram_test_stuck_cell pass      530.0        1ms  
sram_test_open_address pass      632.3        1ms  
8 passed, 0 failed, 1866 s
```

## Planted netlist

```
run              result   wall s  simulated  first error
sparse           FAIL      552.7          -  ERROR sparse: port 0 cycle 100 sent whole at 32257 ns is missing from the trace
0 passed, 1 failed, 553 s
```

## Four-state run, end of log

```
2017500 ps: sram reset released
2035000 ps: core reset released
2045000 ps: chip reset released
2045000 ps: reg reset released
2779049 ps: bridge reset released
3391678 ps: rx0 reset released
3391678 ps: rx1 reset released
link-status 1/0, credit 1/0, led 0111 at 41545000 ps
PASSED: 123445 samples after reset, no unknown control output
tb/fourstate/fourstate_tb.sv:208: $finish called at 41545000 (1ps)
```

## Planted four-state copy, end of log

```
2105000 ps ERROR: led[2] is x
2105000 ps ERROR: cable0_credit[0] is x
2105000 ps ERROR: cable0_link[0] is x
2115000 ps ERROR: cable0_credit[0] is x
2115000 ps ERROR: cable0_link[0] is x
2125000 ps ERROR: led[2] is x
2125000 ps ERROR: cable0_credit[0] is x
2779049 ps: bridge reset released
3391678 ps: rx1 reset released
link-status x/0, credit x/0, led 0x11 at 32000000 ps
FATAL: tb/fourstate/fourstate_tb.sv:206: FAILED: not every domain left reset (core 1 sram 1 reg 1 chip 1 bridge 1 rx0 0 rx1 1); cable 0 is not up; 7488 unknown values in 93525 samples after reset;
       Time: 32000000  Scope: fourstate_tb
```

