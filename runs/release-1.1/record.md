# Release runs of commit 4d3337af66394e2b91a0f2dd087d0308a8895e49

Written by scripts/release_record.py from the outputs of `make release`.

| Run | Result | Minutes |
|---|---|---|
| full-record | pass | 14 |
| tb-top-coverage | pass | 22 |
| tb-top-full | pass | 47 |
| tb-top-netlist | pass | 14 |
| tb-top-netlist-plant | pass | 12 |
| fourstate | pass | 1 |
| fourstate-plant | pass | 1 |

## Whole design, four seeds

```
Tools:

- Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
- "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
- ecppack, Project Trellis Version 1.4-12-ge821bcb

Netlist cells after synth_ecp5: LUT4 28,141, CCU2C 1,853, PFUMX 2,448, L6MUX21 219, TRELLIS_DPR16X4 421, TRELLIS_FF 37,130, DP16KD 180, TRELLIS_IO 108.

Committed seed 1, after routing:

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 35,663 | 83,640 |
| TRELLIS_FF | 36,745 | 83,640 |
| TRELLIS_RAMW | 421 | 10,455 |
| DP16KD | 180 | 208 |
| TRELLIS_IO | 220 | 365 |
| IOLOGIC | 132 | 224 |
| SIOLOGIC | 79 | 141 |
| EHXPLLL | 2 | 4 |

```
utilisation
  LUT4                        TRELLIS_COMB    35663 / 83640    42.6 %
  FF                          TRELLIS_FF      36745 / 83640    43.9 %
  EBR                         DP16KD            180 / 208      86.5 %
  I/O                         TRELLIS_IO        220 / 365      60.3 %
  I/O logic, sides            IOLOGIC           132 / 224      58.9 %
  I/O logic, top and bottom   SIOLOGIC           79 / 141      56.0 %
  PLL                         EHXPLLL             2 / 4        50.0 %
clocks
  bridge_pll_clk       120.39 MHz  target  100.00 MHz  PASS
  core_clk             139.06 MHz  target  100.00 MHz  PASS
  reg_clk              105.61 MHz  target   50.00 MHz  PASS
  rx0_clk              191.17 MHz  target  150.01 MHz  PASS
  rx1_clk              190.69 MHz  target  150.01 MHz  PASS
  sram_clk             148.35 MHz  target  133.33 MHz  PASS
log: 0 warnings
```

Hold on seed 1:

```
hold slack per clock, ns (nextpnr's model, and the fast corner with whole clock trees)
  bridge_pll_clk     0.408  fast   0.359    2147 endpoints  worst gen_uploader.uploader.upload_unit.command_fifo.write_reset_LUT4_Z_C_TRELLIS_FF_Q.M  PASS
  core_clk           0.408  fast   0.359   40778 endpoints  worst gen_uploader.uploader.page_stager.lanes[0].write_side.queue[3].write_queue.slot_data_TRELLIS_FF_Q_94.M  PASS
  reg_clk            0.408  fast   0.359    9610 endpoints  worst gen_uploader.uploader.upload_unit.response_fifo.read_gray_sync_TRELLIS_FF_Q_3.M  PASS
  rx0_clk            0.408  fast   0.359    3664 endpoints  worst gen_uploader.uploader.gen_rx[0].rx_port.receiver.gen_lane[0].lane_align.history_TRELLIS_FF_Q_2.M  PASS
  rx1_clk            0.408  fast   0.359    3664 endpoints  worst gen_uploader.uploader.gen_rx[1].rx_port.skid.write_data_q_TRELLIS_FF_Q_45.M  PASS
  sram_clk           0.327  fast   0.317   11803 endpoints  worst gen_uploader.uploader.page_stager.pages[75].page_ram.storage.ADB6  PASS
nextpnr log: no hold violation reported
arrival agreement: 71660 of 71666 endpoints compared with the detailed net timings, largest difference 0.000 ns
outside nextpnr's hold check
  block RAM read-side pins timed by nextpnr on CLKA, retimed on CLKB with the database hold (148 pins): worst 0.627 ns at gen_uploader.uploader.page_stager.pages[53].page_ram.storage.RSTB  PASS
  bridge_pll_clk -> core_clk: 7 asynchronous endpoints, not hold-timed, fastest arrival 0.719 ns
  bridge_pll_clk -> reg_clk: 12 asynchronous endpoints, not hold-timed, fastest arrival 0.914 ns
  bridge_pll_clk -> sram_clk: 14 asynchronous endpoints, not hold-timed, fastest arrival 1.136 ns
  core_clk -> bridge_pll_clk: 7 asynchronous endpoints, not hold-timed, fastest arrival 0.790 ns
  core_clk -> reg_clk: 371 asynchronous endpoints, not hold-timed, fastest arrival 0.783 ns
  core_clk -> rx0_clk: 23 asynchronous endpoints, not hold-timed, fastest arrival 0.793 ns
  core_clk -> rx1_clk: 23 asynchronous endpoints, not hold-timed, fastest arrival 0.935 ns
  core_clk -> sram_clk: 25 asynchronous endpoints, not hold-timed, fastest arrival 0.790 ns
  reg_clk -> bridge_pll_clk: 12 asynchronous endpoints, not hold-timed, fastest arrival 0.785 ns
  reg_clk -> core_clk: 10 asynchronous endpoints, not hold-timed, fastest arrival 0.918 ns
  reg_clk -> sram_clk: 34 asynchronous endpoints, not hold-timed, fastest arrival 0.787 ns
  rx0_clk -> core_clk: 9 asynchronous endpoints, not hold-timed, fastest arrival 0.785 ns
  rx1_clk -> core_clk: 9 asynchronous endpoints, not hold-timed, fastest arrival 0.783 ns
  sram_clk -> bridge_pll_clk: 15 asynchronous endpoints, not hold-timed, fastest arrival 0.783 ns
  sram_clk -> core_clk: 173 asynchronous endpoints, not hold-timed, fastest arrival 0.777 ns
  sram_clk -> reg_clk: 132 asynchronous endpoints, not hold-timed, fastest arrival 0.783 ns
  220 I/O pads: paths from and to pins are asynchronous to nextpnr and left to the interface budgets
```

Units of the synthesised netlist against the specification's estimates:

| Unit | Count | LUTs | LUTs each | Estimate | FFs | EBRs | Estimate |
|---|---|---|---|---|---|---|---|
| Cable receiver and skid buffer | 2 | 4,076 | 1,887 to 2,189 | 4,000 | 5,437 | 8 | 8 |
| Change detector | 4 | 2,814 | 701 to 706 | 2,800 | 1,902 | 8 | 8 |
| Change compactor | 4 | 6,613 | 1,647 to 1,656 | 18,000 | 5,486 | 0 | 0 |
| Run-length coder and bit packer | 4 | 5,711 | 1,381 to 1,476 | 11,200 | 9,655 | 12 | 12 |
| Page stager and flush reader | 1 | 6,900 | 6,900 | 6,700 | 8,391 | 148 | 148 |
| ZBT page controller and ring | 2 | 2,760 | 398 to 465 | 3,600 | 2,596 | 4 | 4 |
| Upload engine, bridge, registers | 1 | 2,452 | 2,452 | 3,500 | 1,471 | 0 | 0 |
| Credit flow, link monitor, counters | 1 | 520 | 520 | 2,000 | 353 | 0 | 0 |
| Other: lane admission, synchronisers, resets |  | 1,685 |  |  | 1,839 | 0 |  |
| Total | | 33,531 | | 51,800 | 37,130 | 180 | 180 |

LUTs count LUT4s, two per CCU2C and four per TRELLIS_DPR16X4. The ring's reader, writer and drain FIFO count with the ZBT controllers but not in their LUTs each.

Fmax in MHz, hold slack, utilisation and crossing margins, one core per seed:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100.0 | 139.1 | 143.4 | 139.9 | 141.0 |
| sram_clk | 133.33 | 148.3 | 153.7 | 154.2 | 158.3 |
| reg_clk | 50.0 | 105.6 | 106.2 | 103.1 | 111.4 |
| bridge_pll_clk | 100.0 | 120.4 | 104.8 | 116.8 | 108.4 |
| rx0_clk | 150.01 | 191.2 | 190.5 | 189.8 | 190.4 |
| rx1_clk | 150.01 | 190.7 | 189.4 | 192.8 | 181.0 |
| hold slack core_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack sram_clk, ns | > 0 | 0.317 | 0.317 | 0.317 | 0.317 |
| hold slack reg_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack bridge_pll_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack rx0_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack rx1_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| LUT4 used | 83,640 | 35,663 | 35,663 | 35,663 | 35,663 |
| FF used | 83,640 | 36,745 | 36,745 | 36,745 | 36,745 |
| EBR used | 208 | 180 | 180 | 180 | 180 |
| crossing margin bridge -> core, ns | > 0 | 6.53 | 6.53 | 6.09 | 6.37 |
| crossing margin bridge -> reg, ns | > 0 | 4.93 | 4.94 | 5.38 | 5.15 |
| crossing margin bridge -> sram, ns | > 0 | 3.56 | 3.19 | 2.98 | 2.78 |
| crossing margin core -> bridge, ns | > 0 | 6.16 | 5.61 | 6.10 | 6.53 |
| crossing margin core -> reg, ns | > 0 | 5.78 | 5.85 | 5.90 | 5.63 |
| crossing margin core -> rx0, ns | > 0 | 1.99 | 2.39 | 3.10 | 2.15 |
| crossing margin core -> rx1, ns | > 0 | 2.87 | 0.36 | 1.92 | 2.21 |
| crossing margin core -> sram, ns | > 0 | 3.23 | 2.90 | 3.57 | 3.87 |
| crossing margin reg -> bridge, ns | > 0 | 4.50 | 5.24 | 4.84 | 5.00 |
| crossing margin reg -> core, ns | > 0 | 5.15 | 5.64 | 6.04 | 5.66 |
| crossing margin reg -> sram, ns | > 0 | 4.54 | 4.15 | 4.36 | 4.14 |
| crossing margin rx0 -> core, ns | > 0 | 3.53 | 3.94 | 4.06 | 3.94 |
| crossing margin rx1 -> core, ns | > 0 | 3.86 | 3.79 | 3.85 | 3.86 |
| crossing margin sram -> bridge, ns | > 0 | 2.12 | 2.90 | 3.18 | 2.47 |
| crossing margin sram -> core, ns | > 0 | 3.16 | 2.95 | 2.91 | 3.55 |
| crossing margin sram -> reg, ns | > 0 | 2.68 | 3.44 | 3.63 | 3.23 |
| smallest crossing margin, ns | > 0 | 1.99 | 0.36 | 1.92 | 2.15 |
| nextpnr check | | PASS | PASS | PASS | PASS |
| report check | | PASS | PASS | PASS | PASS |
| crossings check | | PASS | PASS | PASS | PASS |
| hold check | | PASS | PASS | PASS | PASS |
| placement check | | PASS | PASS | PASS | PASS |
| place and route, min | | 9.9 | 10.9 | 10.2 | 10.2 |
| cores used | | 0.99 | 0.99 | 0.99 | 0.99 |

Crossing check on seed 1:

```
clock pairs (largest routed delay, smallest bound of the pair's crossings)
   bridge -> core      0.97 ns  bound  7.5 ns  PASS
   bridge -> reg       2.57 ns  bound  7.5 ns  PASS
   bridge -> sram      1.94 ns  bound  5.5 ns  PASS
     core -> bridge    1.34 ns  bound  7.5 ns  PASS
     core -> reg       1.72 ns  bound  7.5 ns  PASS
     core -> rx0       3.01 ns  bound  5.0 ns  PASS
     core -> rx1       2.13 ns  bound  5.0 ns  PASS
     core -> sram      2.27 ns  bound  5.5 ns  PASS
      reg -> bridge    3.00 ns  bound  7.5 ns  PASS
      reg -> core      2.35 ns  bound  7.5 ns  PASS
      reg -> sram      0.96 ns  bound  5.5 ns  PASS
      rx0 -> core      1.47 ns  bound  5.0 ns  PASS
      rx1 -> core      1.14 ns  bound  5.0 ns  PASS
     sram -> bridge    3.38 ns  bound  5.5 ns  PASS
     sram -> core      2.34 ns  bound  5.5 ns  PASS
     sram -> reg       2.82 ns  bound  5.5 ns  PASS
crossings
  skid frames (rx0, core)                          1.22 ns  bound  5.0  10 endpoints, 4 RAMs, 97 LUT RAMs PASS
  skid frames (rx1, core)                          1.32 ns  bound  5.0  10 endpoints, 4 RAMs, 97 LUT RAMs PASS
  beat and status toggles (rx0, core)              1.47 ns  bound  5.0  3 endpoints        PASS
  beat and status toggles (rx1, core)              1.14 ns  bound  5.0  3 endpoints        PASS
  rx clock probe (rx0, core)                       0.79 ns  bound  5.0  1 endpoints        PASS
  rx clock probe (rx1, core)                       0.94 ns  bound  5.0  1 endpoints        PASS
  receive reset (core, rx0)                        3.01 ns  bound  5.0  18 endpoints       PASS
  receive reset (core, rx1)                        2.13 ns  bound  5.0  18 endpoints       PASS
  page data (core, sram)                              - ns  bound none  0 endpoints, 148 RAMs PASS
  page descriptors (core, sram)                    1.37 ns  bound  5.5  40 endpoints, 28 LUT RAMs PASS
  free halves (sram, core)                         1.11 ns  bound  5.5  6 endpoints, 7 LUT RAMs PASS
  core reset copy (core, sram)                     2.27 ns  bound  5.5  2 endpoints        PASS
  sram reset copy (sram, core)                     2.34 ns  bound  5.5  2 endpoints        PASS
  drain (sram, bridge)                             3.38 ns  bound  5.5  25 endpoints, 2 RAMs PASS
  bridge reset copy (bridge, sram)                 1.94 ns  bound  5.5  2 endpoints        PASS
  acknowledge (reg, sram)                          1.17 ns  bound  5.5  34 endpoints       PASS
  ring status (sram, reg)                          2.82 ns  bound  5.5  132 endpoints      PASS
  commands (bridge, reg)                           3.00 ns  bound  7.5  11 endpoints, 49 LUT RAMs PASS
  responses (reg, bridge)                          1.17 ns  bound  7.5  10 endpoints, 48 LUT RAMs PASS
  events (core, bridge)                            1.34 ns  bound  7.5  12 endpoints, 83 LUT RAMs PASS
  bridge reset copy (bridge, reg)                  2.57 ns  bound  7.5  2 endpoints        PASS
  reg reset copy (reg, bridge)                     3.00 ns  bound  7.5  1 endpoints        PASS
  core reset copy (core, bridge)                   1.34 ns  bound  7.5  1 endpoints        PASS
  bridge reset copy (bridge, core)                 0.97 ns  bound  7.5  1 endpoints        PASS
  core status (core, reg)                          1.72 ns  bound  7.5  366 endpoints      PASS
  flush complete (core, reg)                       0.77 ns  bound  7.5  1 endpoints        PASS
  core reset to reg (core, reg)                    1.60 ns  bound  7.5  1 endpoints        PASS
  control (reg, core)                              1.17 ns  bound  7.5  3 endpoints        PASS
  restart (reg, core)                              2.35 ns  bound  7.5  2 endpoints        PASS
  mask copies (reg, core)                             - ns  bound none  0 endpoints, 1024 LUT RAMs PASS
  mask selection (reg, core)                       1.38 ns  bound  7.5  4 endpoints        PASS
  mask acknowledge (core, reg)                     1.43 ns  bound  7.5  4 endpoints        PASS
  bridge clock watch (sram, bridge)                2.59 ns  bound  5.5  2 endpoints        PASS
block RAM resets that nextpnr times against the other port's clock
  148 RAM resets on sram, worst 2.04 ns against the 7.50 ns period  PASS
crossing_check: 33 crossings, 16 clock pairs, pass
```

seeds: committed seed 1 and seeds 2, 3, 4 pass
```

## Long runs, results

```
run              result   wall s  simulated  first error
idle             pass     2375.8       70ms  
stall_ring       pass     2396.7       56ms  
ring_fill        pass     1665.7       36ms  
noisy_unmasked   pass      669.5       15ms  
noisy_masked     pass      216.3        5ms  
m2_mask_ring_full pass     1527.5       36ms  
r19_ring_epoch   pass     1565.8       36ms  
r20_ring_reset   pass     1549.9       36ms  
r21_ring_flush   pass     1592.2       36ms  
edge             pass     1787.8       10ms  
toggle           pass      683.2       16ms  
sparse           pass     1221.6       26ms  
stall            pass      518.3       12ms  
pull             pass     1294.7        7ms  
dead_clock       pass     1294.1        7ms  
chatter          pass     1246.1        7ms  
crc              pass     1264.0        7ms  
reset_core       pass      304.1        7ms  
reset_bridge     pass      303.4        7ms  
bridge_unacked   pass      301.6        7ms  
rate_no_stall    pass      254.4        5ms  
sram_limit       pass      395.8        9ms  
sram_limit_high  pass      447.1        9ms  
hot_bank         pass      232.6        5ms  
rate_past_threshold pass      277.2        6ms  
sram_past_limit  pass      442.9       10ms  
r15_hot_bank     pass       65.5        2ms  
r18_urgent       pass       66.9        2ms  
r25_gap_cost     pass       74.0        2ms  
lanes_compare    pass      339.7        2ms  
30 passed, 0 failed, 2830 s
```

## Long runs, figures

```
== bridge_unacked
test                           bridge_unacked 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner max seed 119 
simulated                      6810 us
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
pages_written                  321179 pages/s
pages_received                 246465 pages/s
ring_level_slope               77674 pages/s
ring_level                     0 to 373, peak 373 pages
config_writes                  0 
result                         PASSED 
== chatter
test                           chatter 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner max seed 109 
simulated                      6743 us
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
pages_written                  332742 pages/s
pages_received                 259394 pages/s
ring_level_slope               76497 pages/s
ring_level                     0 to 366, peak 372 pages
config_writes                  0 
result                         PASSED 
== crc
test                           crc 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner min seed 110 
simulated                      6750 us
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
pages_written                  332351 pages/s
pages_received                 259394 pages/s
ring_level_slope               76069 pages/s
ring_level                     0 to 365, peak 373 pages
config_writes                  0 
result                         PASSED 
== dead_clock
test                           dead_clock 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner min seed 108 
simulated                      6751 us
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
pages_written                  333406 pages/s
pages_received                 259394 pages/s
ring_level_slope               76512 pages/s
ring_level                     0 to 370, peak 373 pages
config_writes                  0 
result                         PASSED 
== edge
test                           edge 
setup                          activity 3/3 fraction 131072/131072 frames 20000 corner min seed 104 
simulated                      10339 us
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
ring_level_slope               309 pages/s
ring_level                     0 to 0, peak 64 pages
config_writes                  0 
result                         PASSED 
== hot_bank
test                           hot_bank 
setup                          activity 4/4 fraction 1048576/0 frames 10000 corner min seed 204 
simulated                      5410 us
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
sram_writes                    2.078 Gb/s
sram_reads                     1.435 Gb/s
bridge_words                   1.388 Gb/s
pages_written                  253701 pages/s
pages_received                 167368 pages/s
ring_level_slope               88947 pages/s
ring_level                     0 to 86, peak 86 pages
config_writes                  0 
result                         PASSED 
== m2_mask_ring_full
test                           mask_ring_full 
setup                          activity 2/2 fraction 1048576/1048576 frames 9000 corner max seed 47 
simulated                      35669 us
port0_frames_started           9000 
port0_frame_rate               0.4708 M cycles/s
port0_credit_drops             74 
port0_credit_low               14932.51 us
port0_stall_beats              2192177 
port0_stall_time               14614.51 us
port0_overrun_frames           592 
port0_link_drops               0 
port1_frames_started           9000 
port1_frame_rate               0.4999 M cycles/s
port1_credit_drops             73 
port1_credit_low               13816.59 us
port1_stall_beats              2025025 
port1_stall_time               13500.17 us
port1_overrun_frames           584 
port1_link_drops               0 
window                         32.2 to 18032.2 us
sram_writes                    4.025 Gb/s
sram_reads                     2.169 Gb/s
bridge_words                   2.192 Gb/s
pages_written                  491280 pages/s
pages_received                 266444 pages/s
ring_level_slope               389105 pages/s
ring_level                     0 to 4047, peak 8192 pages
config_writes                  131 
result                         PASSED 
== noisy_masked
test                           noisy_masked 
setup                          activity 5/5 fraction 5243/5243 frames 10000 corner min seed 210 
simulated                      5344 us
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
ring_level_slope               2332 pages/s
ring_level                     0 to 0, peak 60 pages
config_writes                  257 
result                         PASSED 
== noisy_unmasked
test                           noisy_unmasked 
setup                          activity 5/5 fraction 5243/5243 frames 10000 corner max seed 209 
simulated                      15253 us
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
pages_written                  487522 pages/s
pages_received                 260382 pages/s
ring_level_slope               231320 pages/s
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
pages_written                  333345 pages/s
pages_received                 259192 pages/s
ring_level_slope               76578 pages/s
ring_level                     0 to 370, peak 371 pages
config_writes                  0 
result                         PASSED 
== r15_hot_bank
test                           hot_bank 
setup                          activity 4/4 fraction 1048576/0 frames 2600 corner max seed 41 
simulated                      1687 us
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
sram_reads                     0.697 Gb/s
bridge_words                   0.655 Gb/s
pages_written                  117600 pages/s
pages_received                 78400 pages/s
ring_level_slope               37730 pages/s
ring_level                     0 to 52, peak 62 pages
config_writes                  0 
result                         PASSED 
== r18_urgent
test                           urgent 
setup                          activity 4/4 fraction 1048576/1048576 frames 2600 corner min seed 42 
simulated                      1712 us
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
sram_reads                     0.795 Gb/s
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
simulated                      35931 us
port0_frames_started           9000 
port0_frame_rate               0.4681 M cycles/s
port0_credit_drops             74 
port0_credit_low               15016.60 us
port0_stall_beats              2204746 
port0_stall_time               14698.31 us
port0_overrun_frames           592 
port0_link_drops               1 
port1_frames_started           9000 
port1_frame_rate               0.4681 M cycles/s
port1_credit_drops             74 
port1_credit_low               15012.87 us
port1_stall_beats              2203702 
port1_stall_time               14691.35 us
port1_overrun_frames           592 
port1_link_drops               1 
window                         32.2 to 19232.2 us
sram_writes                    4.037 Gb/s
sram_reads                     2.141 Gb/s
bridge_words                   2.164 Gb/s
pages_written                  492767 pages/s
pages_received                 269375 pages/s
ring_level_slope               321761 pages/s
ring_level                     0 to 4289, peak 8192 pages
config_writes                  1 
result                         PASSED 
== r20_ring_reset
test                           ring_reset 
setup                          activity 2/2 fraction 1048576/1048576 frames 9000 corner max seed 45 
simulated                      36056 us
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
pages_written                  494728 pages/s
pages_received                 266508 pages/s
ring_level_slope               333638 pages/s
ring_level                     0 to 4315, peak 8192 pages
config_writes                  0 
result                         PASSED 
== r21_ring_flush
test                           ring_flush 
setup                          activity 2/2 fraction 1048576/1048576 frames 9000 corner min seed 46 
simulated                      36072 us
port0_frames_started           9000 
port0_frame_rate               0.4672 M cycles/s
port0_credit_drops             74 
port0_credit_low               15081.56 us
port0_stall_beats              2214480 
port0_stall_time               14763.20 us
port0_overrun_frames           592 
port0_link_drops               0 
port1_frames_started           9000 
port1_frame_rate               0.4673 M cycles/s
port1_credit_drops             74 
port1_credit_low               15079.47 us
port1_stall_beats              2213733 
port1_stall_time               14758.22 us
port1_overrun_frames           592 
port1_link_drops               0 
window                         32.2 to 19282.2 us
sram_writes                    4.034 Gb/s
sram_reads                     2.170 Gb/s
bridge_words                   2.193 Gb/s
pages_written                  492463 pages/s
pages_received                 266597 pages/s
ring_level_slope               320794 pages/s
ring_level                     0 to 4350, peak 8192 pages
config_writes                  1 
result                         PASSED 
== r25_gap_cost
test                           gap_cost 
setup                          activity 0/4 fraction 0/1048576 frames 2600 corner max seed 43 
simulated                      1683 us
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
ring_level_slope               3149 pages/s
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
ring_level_slope               32481 pages/s
ring_level                     0 to 186, peak 186 pages
config_writes                  0 
result                         PASSED 
== reset_bridge
test                           reset_bridge 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner max seed 117 
simulated                      6809 us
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
pages_written                  320788 pages/s
pages_received                 246465 pages/s
ring_level_slope               77071 pages/s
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
ring_level_slope               76814 pages/s
ring_level                     0 to 352, peak 373 pages
config_writes                  0 
result                         PASSED 
== ring_fill
test                           ring_fill 
setup                          activity 1/1 fraction 25166/25166 frames 42000 corner max seed 203 
simulated                      36312 us
port0_frames_started           42000 
port0_frame_rate               1.9671 M cycles/s
port0_credit_drops             2 
port0_credit_low               359.41 us
port0_stall_beats              52622 
port0_stall_time               350.81 us
port0_overrun_frames           16 
port0_link_drops               0 
port1_frames_started           42000 
port1_frame_rate               1.9643 M cycles/s
port1_credit_drops             3 
port1_credit_low               394.12 us
port1_stall_beats              57170 
port1_stall_time               381.13 us
port1_overrun_frames           24 
port1_link_drops               0 
window                         32.2 to 21382.2 us
sram_writes                    3.634 Gb/s
sram_reads                     2.150 Gb/s
bridge_words                   2.173 Gb/s
pages_written                  443595 pages/s
pages_received                 262389 pages/s
ring_level_slope               287266 pages/s
ring_level                     0 to 3871, peak 8192 pages
ring_fill                      18180.0 us
credit_stop_after_full         285.60 us
frames_started_while_held      12 
credit_back_after_ack          180.70 us
first_frame_after_ack          180.70 us
config_writes                  0 
result                         PASSED 
== sparse
test                           sparse 
setup                          activity 1/1 fraction 16384/16384 frames 40000 corner min seed 102 
simulated                      25972 us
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
ring_level_slope               75010 pages/s
ring_level                     0 to 1486, peak 1499 pages
config_writes                  0 
result                         PASSED 
== sram_limit
test                           sparse 
setup                          activity 1/1 fraction 25166/25166 frames 10000 corner min seed 202 
simulated                      8887 us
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
pages_written                  435612 pages/s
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
ring_level_slope               210295 pages/s
ring_level                     0 to 1001, peak 1001 pages
config_writes                  0 
result                         PASSED 
== sram_past_limit
test                           sparse 
setup                          activity 1/1 fraction 28300/28300 frames 10000 corner min seed 208 
simulated                      9597 us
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
sram_reads                     2.079 Gb/s
bridge_words                   2.092 Gb/s
pages_written                  472513 pages/s
pages_received                 252525 pages/s
ring_level_slope               229547 pages/s
ring_level                     0 to 1091, peak 1091 pages
config_writes                  0 
result                         PASSED 
== stall
test                           stall 
setup                          activity 2/0 fraction 1048576/0 frames 4000 corner max seed 105 
simulated                      11681 us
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
sram_reads                     0.337 Gb/s
bridge_words                   0.310 Gb/s
pages_written                  481939 pages/s
pages_received                 37436 pages/s
ring_level_slope               456216 pages/s
ring_level                     0 to 867, peak 867 pages
config_writes                  0 
result                         PASSED 
== stall_ring
test                           stall_ring 
setup                          activity 2/2 fraction 1048576/1048576 frames 10000 corner min seed 120 
simulated                      56033 us
port0_frames_started           10000 
port0_frame_rate               0.4055 M cycles/s
port0_credit_drops             82 
port0_credit_low               20010.49 us
port0_stall_beats              2948711 
port0_stall_time               19658.07 us
port0_overrun_frames           656 
port0_link_drops               0 
port1_frames_started           10000 
port1_frame_rate               0.4055 M cycles/s
port1_credit_drops             82 
port1_credit_low               20012.64 us
port1_stall_beats              2948443 
port1_stall_time               19656.29 us
port1_overrun_frames           656 
port1_link_drops               0 
window                         32.2 to 24682.2 us
sram_writes                    3.489 Gb/s
sram_reads                     0.765 Gb/s
bridge_words                   0.772 Gb/s
pages_written                  425923 pages/s
pages_received                 93712 pages/s
ring_level_slope               374385 pages/s
ring_level                     0 to 8192, peak 8192 pages
config_writes                  0 
result                         PASSED 
== toggle
test                           toggle 
setup                          activity 2/2 fraction 1048576/1048576 frames 4000 corner max seed 103 
simulated                      16096 us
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
sram_reads                     2.165 Gb/s
bridge_words                   2.183 Gb/s
pages_written                  493855 pages/s
pages_received                 265422 pages/s
ring_level_slope               229950 pages/s
ring_level                     0 to 1897, peak 1897 pages
config_writes                  0 
result                         PASSED
```

## Line coverage

```
Generated by tb/top/line_coverage.py from Verilator --coverage-line data; do not edit.

Runs: bridge_unacked chatter crc dead_clock edge env_max env_min file flush_due idle jump m1_mask_restart m2_mask_disabled m3_mask_lost_words m5_mask_reset_core m5_mask_reset_reg mask_all mask_apply mask_down mask_flush mask_unmask pull pull_chatter pull_each r12_gap_queued r15_urgent_burst r15_urgent_burst_off r17_gap_all r18_urgent_copy r25_mask_cost r5_pull_training r8_bridge_stop r9_pulled_reads reset_bridge reset_core reset_reg reset_rx0 reset_rx1 reset_sram sparse stall stuck toggle .

Left out: rtl/image/*.

| File | Lines | Covered | % |
|---|---|---|---|
| rtl/bridge/bridge_fifo.sv | 11 | 11 | 100.0 |
| rtl/bridge/bridge_interface.sv | 13 | 11 | 84.6 |
| rtl/bridge/command_parser.sv | 8 | 7 | 87.5 |
| rtl/bridge/crc32_word.sv | 6 | 6 | 100.0 |
| rtl/bridge/upload_engine.sv | 67 | 60 | 89.6 |
| rtl/cable_io.sv | 6 | 6 | 100.0 |
| rtl/clocking/bit_sync.sv | 1 | 1 | 100.0 |
| rtl/clocking/clock_watch.sv | 6 | 6 | 100.0 |
| rtl/clocking/reset_sync.sv | 1 | 1 | 100.0 |
| rtl/core/change_compactor.sv | 35 | 35 | 100.0 |
| rtl/core/change_detector.sv | 31 | 31 | 100.0 |
| rtl/core/coder_lane.sv | 2 | 2 | 100.0 |
| rtl/core/coder_port.sv | 5 | 5 | 100.0 |
| rtl/core/compactor_merge.sv | 12 | 12 | 100.0 |
| rtl/core/credit_flow.sv | 11 | 11 | 100.0 |
| rtl/core/flush_reader.sv | 90 | 90 | 100.0 |
| rtl/core/link_clock_window.sv | 12 | 12 | 100.0 |
| rtl/core/link_event_merge.sv | 11 | 9 | 81.8 |
| rtl/core/link_monitor.sv | 51 | 35 | 68.6 |
| rtl/core/page_stager.sv | 5 | 5 | 100.0 |
| rtl/core/port_admission.sv | 45 | 45 | 100.0 |
| rtl/core/run_length_coder.sv | 193 | 192 | 99.5 |
| rtl/core/stager_lane.sv | 51 | 49 | 96.1 |
| rtl/core/stager_write_queue.sv | 12 | 12 | 100.0 |
| rtl/core/wicket_tu_core.sv | 20 | 20 | 100.0 |
| rtl/lib/async_fifo.sv | 3 | 3 | 100.0 |
| rtl/lib/gray_counter.sv | 1 | 1 | 100.0 |
| rtl/lib/gray_to_binary.sv | 4 | 4 | 100.0 |
| rtl/lib/handshake_sync.sv | 6 | 6 | 100.0 |
| rtl/lib/pulse_sync.sv | 9 | 9 | 100.0 |
| rtl/lib/sync_2ff.sv | 1 | 1 | 100.0 |
| rtl/reg/register_file.sv | 39 | 37 | 94.9 |
| rtl/rx/cable_receiver.sv | 123 | 118 | 95.9 |
| rtl/rx/rx_frame_check.sv | 52 | 36 | 69.2 |
| rtl/rx/rx_lane.sv | 19 | 19 | 100.0 |
| rtl/rx/skid_buffer.sv | 42 | 42 | 100.0 |
| rtl/sram/page_ring.sv | 22 | 22 | 100.0 |
| rtl/sram/ring_ack_crossing.sv | 7 | 7 | 100.0 |
| rtl/sram/ring_drain_fifo.sv | 15 | 15 | 100.0 |
| rtl/sram/ring_drain_reader.sv | 102 | 97 | 95.1 |
| rtl/sram/ring_fifo.sv | 10 | 10 | 100.0 |
| rtl/sram/ring_lut_fifo.sv | 15 | 15 | 100.0 |
| rtl/sram/ring_status_crossing.sv | 12 | 12 | 100.0 |
| rtl/sram/ring_writer.sv | 35 | 35 | 100.0 |
| rtl/sram/zbt_controller.sv | 26 | 26 | 100.0 |
| rtl/wicket_tu_top.sv | 6 | 6 | 100.0 |
| rtl/core/compactor_pkg.sv | no coverage points | | |
| rtl/core/coder_pkg.sv | no coverage points | | |
| rtl/clocking/bridge_pll.sv | no coverage points | | |
| rtl/clocking/system_pll.sv | no coverage points | | |
| rtl/io/bridge_io.sv | no coverage points | | |
| rtl/io/sram_io.sv | no coverage points | | |
| rtl/rx/rx_port.sv | no coverage points | | |
| rtl/core/link_control.sv | no coverage points | | |
| rtl/core/stager_ram.sv | no coverage points | | |
| rtl/bridge/upload_unit.sv | no coverage points | | |
| all | 1254 | 1195 | 95.3 |

Lines never reached: 59, 0 without a reason.

| Line | Source | Reason |
|---|---|---|
| rtl/bridge/bridge_interface.sv:145 | `default:` | default of the state case; only the unused fourth encoding reaches it, and no transition enters it |
| rtl/bridge/bridge_interface.sv:146 | `state <= WRITE;` | default of the state case; only the unused fourth encoding reaches it, and no transition enters it |
| rtl/bridge/command_parser.sv:62 | `dropped_words <= dropped_words + 16'd1;` | a first word that is not a command header; the host model sends only whole commands |
| rtl/bridge/upload_engine.sv:116 | `DRAIN_REST:  drain_ready = 1'b1;` | DRAIN_REST follows a page longer than its header says; the ring returns every page as written |
| rtl/bridge/upload_engine.sv:138 | `end else if (stream_done) begin` | zero padding after a page that ends before its header length; never produced by the ring |
| rtl/bridge/upload_engine.sv:139 | `emit      = 1'b1;` | zero padding after a page that ends before its header length; never produced by the ring |
| rtl/bridge/upload_engine.sv:140 | `emit_data = '0;` | zero padding after a page that ends before its header length; never produced by the ring |
| rtl/bridge/upload_engine.sv:278 | `DRAIN_REST:` | DRAIN_REST, as line 116 |
| rtl/bridge/upload_engine.sv:282 | `default:` | default of the state case; only the unused eighth encoding reaches it, and no transition enters it |
| rtl/bridge/upload_engine.sv:283 | `state <= IDLE;` | default of the state case; only the unused eighth encoding reaches it, and no transition enters it |
| rtl/core/link_event_merge.sv:31 | `if (held)` | an event held while the upload unit is busy, or both ports offering one in the same core cycle; no run made link events wait or meet |
| rtl/core/link_event_merge.sv:32 | `choice = held_port;` | an event held while the upload unit is busy, or both ports offering one in the same core cycle; no run made link events wait or meet |
| rtl/core/link_monitor.sv:229 | `if (!port_enable) begin` | port enable cleared while the port is in SYNC; no run clears a port-enable bit |
| rtl/core/link_monitor.sv:230 | `state          <= DOWN;` | port enable cleared while the port is in SYNC; no run clears a port-enable bit |
| rtl/core/link_monitor.sv:231 | `timer          <= '0;` | port enable cleared while the port is in SYNC; no run clears a port-enable bit |
| rtl/core/link_monitor.sv:232 | `clock_ready    <= 1'b0;` | port enable cleared while the port is in SYNC; no run clears a port-enable bit |
| rtl/core/link_monitor.sv:233 | `clkdiv_reset   <= 1'b0;` | port enable cleared while the port is in SYNC; no run clears a port-enable bit |
| rtl/core/link_monitor.sv:234 | `eclk_stop      <= 1'b0;` | port enable cleared while the port is in SYNC; no run clears a port-enable bit |
| rtl/core/link_monitor.sv:253 | `end else if (timer == TIMER_WIDTH'(TRAIN_CYCLES - 1)) begin` | training timeout after 100 us; every retrain in the runs completes well inside it |
| rtl/core/link_monitor.sv:254 | `state          <= DOWN;` | training timeout after 100 us; every retrain in the runs completes well inside it |
| rtl/core/link_monitor.sv:255 | `cause          <= CAUSE_TRAINING;` | training timeout after 100 us; every retrain in the runs completes well inside it |
| rtl/core/link_monitor.sv:256 | `down_due       <= !timeout_told;` | training timeout after 100 us; every retrain in the runs completes well inside it |
| rtl/core/link_monitor.sv:257 | `timeout_told   <= 1'b1;` | training timeout after 100 us; every retrain in the runs completes well inside it |
| rtl/core/link_monitor.sv:258 | `timer          <= '0;` | training timeout after 100 us; every retrain in the runs completes well inside it |
| rtl/core/link_monitor.sv:259 | `clock_ready    <= 1'b0;` | training timeout after 100 us; every retrain in the runs completes well inside it |
| rtl/core/link_monitor.sv:260 | `window_restart <= 1'b1;` | training timeout after 100 us; every retrain in the runs completes well inside it |
| rtl/core/link_monitor.sv:261 | `rx_reset       <= 1'b1;` | training timeout after 100 us; every retrain in the runs completes well inside it |
| rtl/core/link_monitor.sv:284 | `default: state <= DOWN;` | default of a case over all four states of a two-bit enumeration |
| rtl/core/run_length_coder.sv:537 | `else if (s5_state.opened)` | simulation-only check of the page mask; the branch holds only an assertion, which never fails, and Verilator marks the line unreached |
| rtl/core/stager_lane.sv:217 | `function automatic int global_bank(input logic [4:0] k);` | bank number for the simulation-only error messages, called only when a stager assertion fails |
| rtl/core/stager_lane.sv:218 | `return 64 * (LANE / 2) + 2 * int'(k) + LANE % 2;` | bank number for the simulation-only error messages, called only when a stager assertion fails |
| rtl/reg/register_file.sv:112 | `default: ;` | default of the per-port register decode; the testbench reads only defined registers |
| rtl/reg/register_file.sv:126 | `ADDRESS_RING_SENT:    response_data = ring_sent;` | RING_SENT is never read by the testbench |
| rtl/rx/cable_receiver.sv:363 | `if (delay_bad) begin` | a lane delay above 15 steps after the third sweep step; every lane in the runs settled lower |
| rtl/rx/cable_receiver.sv:364 | `timer <= '0;` | a lane delay above 15 steps after the third sweep step; every lane in the runs settled lower |
| rtl/rx/cable_receiver.sv:365 | `state <= LOAD;` | a lane delay above 15 steps after the third sweep step; every lane in the runs settled lower |
| rtl/rx/cable_receiver.sv:368 | `end else if (!train_good) begin` | verification of the trained lanes failing; every training in the runs verifies at the first attempt |
| rtl/rx/cable_receiver.sv:369 | `state <= LOAD;` | verification of the trained lanes failing; every training in the runs verifies at the first attempt |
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
| rtl/sram/ring_drain_reader.sv:249 | `if (settled && behind) begin` | drain reader behind the acknowledged page, which needs an ACK beyond the page it restarts with after a bridge reset; only the r20_ring_reset case of the long list does that, and it is not in the coverage set |
| rtl/sram/ring_drain_reader.sv:250 | `number  <= acknowledged;` | drain reader behind the acknowledged page, which needs an ACK beyond the page it restarts with after a bridge reset; only the r20_ring_reset case of the long list does that, and it is not in the coverage set |
| rtl/sram/ring_drain_reader.sv:251 | `settled <= 1'b0;` | drain reader behind the acknowledged page, which needs an ACK beyond the page it restarts with after a bridge reset; only the r20_ring_reset case of the long list does that, and it is not in the coverage set |
| rtl/sram/ring_drain_reader.sv:283 | `default:` | default of the state case; only unused encodings reach it, and no transition enters it |
| rtl/sram/ring_drain_reader.sv:284 | `state <= IDLE;` | default of the state case; only unused encodings reach it, and no transition enters it |
```

## Netlist smoke runs

```
run              result   wall s  simulated  first error
sparse           pass      285.0        1ms  
pull             pass      151.7      583us  
mask_apply       pass      438.1        2ms  
toggle           pass      222.2      723us  
4 passed, 0 failed, 438 s
```

## Planted netlist

```
run              result   wall s  simulated  first error
sparse           FAIL      284.0          -  ERROR sparse: port 0 cycle 100 sent whole at 32257 ns is missing from the trace
0 passed, 1 failed, 284 s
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

