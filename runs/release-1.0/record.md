# Release runs of commit 9185f96720c01f1388f934e207ce647be383fa45

Written by scripts/release_record.py from the outputs of `make release`.

| Run | Result | Minutes |
|---|---|---|
| full-record | pass | 21 |
| tb-top-coverage | pass | 23 |
| tb-top-netlist | pass | 14 |
| tb-top-full | pass | 62 |
| tb-top-netlist-plant | pass | 11 |
| fourstate | pass | 1 |
| fourstate-plant | pass | 0 |

## Whole design, four seeds

```
Tools:

- Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
- "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
- ecppack, Project Trellis Version 1.4-12-ge821bcb

Netlist cells after synth_ecp5: LUT4 25,796, CCU2C 1,828, PFUMX 2,374, L6MUX21 26, TRELLIS_DPR16X4 165, TRELLIS_FF 32,773, DP16KD 172, TRELLIS_IO 108.

Committed seed 1, after routing:

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 31,722 | 83,640 |
| TRELLIS_FF | 32,388 | 83,640 |
| TRELLIS_RAMW | 165 | 10,455 |
| DP16KD | 172 | 208 |
| TRELLIS_IO | 220 | 365 |
| IOLOGIC | 132 | 224 |
| SIOLOGIC | 79 | 141 |
| EHXPLLL | 2 | 4 |

```
utilisation
  LUT4                        TRELLIS_COMB    31722 / 83640    37.9 %
  FF                          TRELLIS_FF      32388 / 83640    38.7 %
  EBR                         DP16KD            172 / 208      82.7 %
  I/O                         TRELLIS_IO        220 / 365      60.3 %
  I/O logic, sides            IOLOGIC           132 / 224      58.9 %
  I/O logic, top and bottom   SIOLOGIC           79 / 141      56.0 %
  PLL                         EHXPLLL             2 / 4        50.0 %
clocks
  bridge_pll_clk       132.80 MHz  target  100.00 MHz  PASS
  core_clk             115.34 MHz  target  100.00 MHz  PASS
  reg_clk              130.12 MHz  target   50.00 MHz  PASS
  rx0_clk              205.13 MHz  target  150.01 MHz  PASS
  rx1_clk              210.88 MHz  target  150.01 MHz  PASS
  sram_clk             139.53 MHz  target  133.33 MHz  PASS
log: 0 warnings
```

Hold on seed 1:

```
hold slack per clock, ns (nextpnr's model, and the fast corner with whole clock trees)
  bridge_pll_clk     0.408  fast   0.359    2147 endpoints  worst gen_uploader.uploader.upload_unit.event_fifo.read_gray_LUT4_C_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_1_DI_LUT4_Z_D_TRELLIS_FF_Q.M  PASS
  core_clk           0.408  fast   0.359   36782 endpoints  worst gen_uploader.uploader.page_stager.lanes[1].write_side.delay_k_TRELLIS_FF_Q.M  PASS
  reg_clk            0.408  fast   0.359    2499 endpoints  worst gen_uploader.uploader.upload_unit.command_fifo.pop_LUT4_Z_D_CCU2C_S1_B1_TRELLIS_FF_Q_DI_TRELLIS_FF_Q.M  PASS
  rx0_clk            0.408  fast   0.359    3664 endpoints  worst gen_uploader.uploader.gen_rx[0].rx_port.receiver.gen_lane[7].lane_align.history_TRELLIS_FF_Q_8.M  PASS
  rx1_clk            0.408  fast   0.359    3664 endpoints  worst gen_uploader.uploader.gen_rx[1].rx_port.skid.write_data_q_TRELLIS_FF_Q_40.M  PASS
  sram_clk           0.327  fast   0.317   11609 endpoints  worst gen_uploader.uploader.page_stager.pages[75].page_ram.storage.ADB6  PASS
nextpnr log: no hold violation reported
arrival agreement: 60359 of 60365 endpoints compared with the detailed net timings, largest difference 0.000 ns
outside nextpnr's hold check
  block RAM read-side pins timed by nextpnr on CLKA, retimed on CLKB with the database hold (140 pins): worst 0.729 ns at gen_uploader.uploader.page_stager.pages[43].page_ram.storage.RSTB  PASS
  bridge_pll_clk -> core_clk: 7 asynchronous endpoints, not hold-timed, fastest arrival 0.783 ns
  bridge_pll_clk -> reg_clk: 12 asynchronous endpoints, not hold-timed, fastest arrival 0.787 ns
  bridge_pll_clk -> sram_clk: 14 asynchronous endpoints, not hold-timed, fastest arrival 0.952 ns
  core_clk -> bridge_pll_clk: 7 asynchronous endpoints, not hold-timed, fastest arrival 0.934 ns
  core_clk -> reg_clk: 367 asynchronous endpoints, not hold-timed, fastest arrival 0.783 ns
  core_clk -> rx0_clk: 23 asynchronous endpoints, not hold-timed, fastest arrival 0.785 ns
  core_clk -> rx1_clk: 23 asynchronous endpoints, not hold-timed, fastest arrival 0.955 ns
  core_clk -> sram_clk: 25 asynchronous endpoints, not hold-timed, fastest arrival 0.783 ns
  reg_clk -> bridge_pll_clk: 12 asynchronous endpoints, not hold-timed, fastest arrival 0.790 ns
  reg_clk -> core_clk: 6 asynchronous endpoints, not hold-timed, fastest arrival 0.919 ns
  reg_clk -> sram_clk: 34 asynchronous endpoints, not hold-timed, fastest arrival 0.913 ns
  rx0_clk -> core_clk: 9 asynchronous endpoints, not hold-timed, fastest arrival 0.790 ns
  rx1_clk -> core_clk: 9 asynchronous endpoints, not hold-timed, fastest arrival 0.913 ns
  sram_clk -> bridge_pll_clk: 15 asynchronous endpoints, not hold-timed, fastest arrival 0.787 ns
  sram_clk -> core_clk: 165 asynchronous endpoints, not hold-timed, fastest arrival 0.783 ns
  sram_clk -> reg_clk: 132 asynchronous endpoints, not hold-timed, fastest arrival 0.783 ns
  220 I/O pads: paths from and to pins are asynchronous to nextpnr and left to the interface budgets
```

Units of the synthesised netlist against the specification's estimates:

| Unit | Count | LUTs | LUTs each | Estimate | FFs | EBRs | Estimate |
|---|---|---|---|---|---|---|---|
| Cable receiver and skid buffer | 2 | 3,927 | 1,897 to 2,030 | 4,000 | 5,459 | 8 | 8 |
| Change detector | 4 | 779 | 192 to 198 | 2,400 | 1,392 | 8 | 8 |
| Change compactor | 4 | 6,610 | 1,646 to 1,660 | 18,000 | 4,206 | 0 | 0 |
| Run-length coder and bit packer | 4 | 5,735 | 1,385 to 1,483 | 11,200 | 7,843 | 12 | 12 |
| Page stager and flush reader | 1 | 6,529 | 6,529 | 6,700 | 7,974 | 140 | 140 |
| ZBT page controller and ring | 2 | 2,667 | 357 to 510 | 3,600 | 2,660 | 4 | 4 |
| Upload engine, bridge, registers | 1 | 1,881 | 1,881 | 3,500 | 1,126 | 0 | 0 |
| Credit flow, link monitor, counters | 1 | 500 | 500 | 2,000 | 331 | 0 | 0 |
| Other: lane admission, synchronisers, resets |  | 1,484 |  |  | 1,782 | 0 |  |
| Total | | 30,112 | | 51,400 | 32,773 | 172 | 172 |

LUTs count LUT4s, two per CCU2C and four per TRELLIS_DPR16X4. The ring's reader, writer and drain FIFO count with the ZBT controllers but not in their LUTs each.

Fmax in MHz, hold slack, utilisation and crossing margins, one core per seed:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100.0 | 115.3 | 111.3 | 107.5 | 111.0 |
| sram_clk | 133.33 | 139.5 | 147.7 | 149.5 | 137.8 |
| reg_clk | 50.0 | 130.1 | 129.8 | 126.2 | 127.5 |
| bridge_pll_clk | 100.0 | 132.8 | 138.2 | 127.2 | 128.9 |
| rx0_clk | 150.01 | 205.1 | 193.1 | 203.0 | 213.6 |
| rx1_clk | 150.01 | 210.9 | 212.8 | 203.9 | 196.6 |
| hold slack core_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack sram_clk, ns | > 0 | 0.317 | 0.317 | 0.317 | 0.317 |
| hold slack reg_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack bridge_pll_clk, ns | > 0 | 0.359 | 0.359 | 0.361 | 0.359 |
| hold slack rx0_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| hold slack rx1_clk, ns | > 0 | 0.359 | 0.359 | 0.359 | 0.359 |
| LUT4 used | 83,640 | 31,722 | 31,722 | 31,722 | 31,722 |
| FF used | 83,640 | 32,388 | 32,388 | 32,388 | 32,388 |
| EBR used | 208 | 172 | 172 | 172 | 172 |
| crossing margin bridge -> core, ns | > 0 | 6.32 | 6.54 | 6.15 | 6.34 |
| crossing margin bridge -> reg, ns | > 0 | 6.08 | 5.91 | 5.92 | 5.93 |
| crossing margin bridge -> sram, ns | > 0 | 3.76 | 3.37 | 3.13 | 3.43 |
| crossing margin core -> bridge, ns | > 0 | 5.26 | 4.80 | 5.44 | 5.64 |
| crossing margin core -> reg, ns | > 0 | 5.68 | 5.44 | 5.92 | 5.85 |
| crossing margin core -> rx0, ns | > 0 | 2.89 | 3.08 | 3.06 | 3.25 |
| crossing margin core -> rx1, ns | > 0 | 3.33 | 2.81 | 2.40 | 1.11 |
| crossing margin core -> sram, ns | > 0 | 1.74 | 2.22 | 2.70 | 1.40 |
| crossing margin reg -> bridge, ns | > 0 | 5.63 | 5.12 | 5.36 | 5.82 |
| crossing margin reg -> core, ns | > 0 | 5.76 | 4.72 | 5.30 | 5.42 |
| crossing margin reg -> sram, ns | > 0 | 4.31 | 4.32 | 4.38 | 4.37 |
| crossing margin rx0 -> core, ns | > 0 | 3.77 | 3.88 | 4.04 | 3.89 |
| crossing margin rx1 -> core, ns | > 0 | 3.86 | 3.80 | 3.85 | 3.87 |
| crossing margin sram -> bridge, ns | > 0 | 3.61 | 3.15 | 3.34 | 2.43 |
| crossing margin sram -> core, ns | > 0 | 2.10 | 1.79 | 2.13 | 1.37 |
| crossing margin sram -> reg, ns | > 0 | 3.33 | 3.47 | 3.27 | 2.16 |
| smallest crossing margin, ns | > 0 | 1.74 | 1.79 | 2.13 | 1.11 |
| nextpnr check | | PASS | PASS | PASS | PASS |
| report check | | PASS | PASS | PASS | PASS |
| crossings check | | PASS | PASS | PASS | PASS |
| hold check | | PASS | PASS | PASS | PASS |
| placement check | | PASS | PASS | PASS | PASS |
| place and route, min | | 13.9 | 13.6 | 15.2 | 16.7 |
| cores used | | 0.95 | 0.96 | 0.95 | 0.96 |

Crossing check on seed 1:

```
clock pairs (largest routed delay, smallest bound of the pair's crossings)
   bridge -> core      1.18 ns  bound  7.5 ns  PASS
   bridge -> reg       1.42 ns  bound  7.5 ns  PASS
   bridge -> sram      1.74 ns  bound  5.5 ns  PASS
     core -> bridge    2.24 ns  bound  7.5 ns  PASS
     core -> reg       1.82 ns  bound  7.5 ns  PASS
     core -> rx0       2.11 ns  bound  5.0 ns  PASS
     core -> rx1       1.67 ns  bound  5.0 ns  PASS
     core -> sram      3.76 ns  bound  5.5 ns  PASS
      reg -> bridge    1.87 ns  bound  7.5 ns  PASS
      reg -> core      1.74 ns  bound  7.5 ns  PASS
      reg -> sram      1.19 ns  bound  5.5 ns  PASS
      rx0 -> core      1.23 ns  bound  5.0 ns  PASS
      rx1 -> core      1.14 ns  bound  5.0 ns  PASS
     sram -> bridge    1.89 ns  bound  5.5 ns  PASS
     sram -> core      3.40 ns  bound  5.5 ns  PASS
     sram -> reg       2.17 ns  bound  5.5 ns  PASS
crossings
  skid frames (rx0, core)                          1.10 ns  bound  5.0  10 endpoints, 4 RAMs PASS
  skid frames (rx1, core)                          1.16 ns  bound  5.0  10 endpoints, 4 RAMs PASS
  beat and status toggles (rx0, core)              1.23 ns  bound  5.0  3 endpoints        PASS
  beat and status toggles (rx1, core)              1.14 ns  bound  5.0  3 endpoints        PASS
  rx clock probe (rx0, core)                       0.78 ns  bound  5.0  1 endpoints        PASS
  rx clock probe (rx1, core)                       0.91 ns  bound  5.0  1 endpoints        PASS
  receive reset (core, rx0)                        2.11 ns  bound  5.0  18 endpoints       PASS
  receive reset (core, rx1)                        1.67 ns  bound  5.0  18 endpoints       PASS
  page data (core, sram)                              - ns  bound none  0 endpoints, 140 RAMs PASS
  page descriptors (core, sram)                    1.34 ns  bound  5.5  40 endpoints       PASS
  free halves (sram, core)                         1.32 ns  bound  5.5  6 endpoints        PASS
  core reset copy (core, sram)                     3.76 ns  bound  5.5  2 endpoints        PASS
  sram reset copy (sram, core)                     3.40 ns  bound  5.5  2 endpoints        PASS
  drain (sram, bridge)                             1.89 ns  bound  5.5  25 endpoints, 2 RAMs PASS
  bridge reset copy (bridge, sram)                 1.74 ns  bound  5.5  2 endpoints        PASS
  acknowledge (reg, sram)                          1.19 ns  bound  5.5  34 endpoints       PASS
  ring status (sram, reg)                          2.17 ns  bound  5.5  132 endpoints      PASS
  commands (bridge, reg)                           1.87 ns  bound  7.5  12 endpoints       PASS
  responses (reg, bridge)                          1.13 ns  bound  7.5  10 endpoints       PASS
  events (core, bridge)                            2.24 ns  bound  7.5  12 endpoints       PASS
  bridge reset copy (bridge, reg)                  1.42 ns  bound  7.5  1 endpoints        PASS
  reg reset copy (reg, bridge)                     1.63 ns  bound  7.5  1 endpoints        PASS
  core reset copy (core, bridge)                   2.24 ns  bound  7.5  1 endpoints        PASS
  bridge reset copy (bridge, core)                 1.18 ns  bound  7.5  1 endpoints        PASS
  core status (core, reg)                          1.82 ns  bound  7.5  366 endpoints      PASS
  flush complete (core, reg)                       0.94 ns  bound  7.5  1 endpoints        PASS
  core reset to reg (core, reg)                    1.11 ns  bound  7.5  1 endpoints        PASS
  control (reg, core)                              1.68 ns  bound  7.5  3 endpoints        PASS
  restart (reg, core)                              1.74 ns  bound  7.5  2 endpoints        PASS
  bridge clock watch (sram, bridge)                1.62 ns  bound  5.5  2 endpoints        PASS
block RAM resets that nextpnr times against the other port's clock
  140 RAM resets on sram, worst 2.73 ns against the 7.50 ns period  PASS
crossing_check: 30 crossings, 16 clock pairs, pass
```

seeds: committed seed 1 and seeds 2, 3, 4 pass
```

## Long runs, results

```
run              result   wall s  simulated  first error
idle             pass     3264.9       70ms  
stall_ring       pass     3396.4       56ms  
ring_fill        pass     2348.9       36ms  
r19_ring_epoch   pass     2168.3       36ms  
r20_ring_reset   pass     2203.6       36ms  
r21_ring_flush   pass     2248.0       36ms  
edge             pass     2549.3       10ms  
toggle           pass     1007.1       16ms  
sparse           pass     1708.3       26ms  
stall            pass      751.5       12ms  
pull             pass     1860.1        7ms  
dead_clock       pass     1881.4        7ms  
chatter          pass     1710.5        7ms  
crc              pass     1538.1        7ms  
reset_core       pass      389.1        7ms  
reset_bridge     pass      416.2        7ms  
bridge_unacked   pass      441.2        7ms  
rate_no_stall    pass      338.7        5ms  
sram_limit       pass      532.5        9ms  
sram_limit_high  pass      559.7        9ms  
hot_bank         pass      298.0        5ms  
rate_past_threshold pass      345.4        6ms  
sram_past_limit  pass      515.8       10ms  
r15_hot_bank     pass       76.5        2ms  
r18_urgent       pass       97.2        2ms  
r25_gap_cost     pass       95.0        2ms  
lanes_compare    pass      371.7        2ms  
27 passed, 0 failed, 3706 s
```

## Long runs, figures

```
== bridge_unacked
test                           bridge_unacked 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner max seed 119 
simulated                      6756 us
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
sram_writes                    2.602 Gb/s
sram_reads                     2.028 Gb/s
bridge_words                   2.040 Gb/s
pages_written                  317568 pages/s
pages_received                 246263 pages/s
ring_level_slope               74997 pages/s
ring_level                     0 to 355, peak 369 pages
config_writes                  0 
result                         PASSED 
== chatter
test                           chatter 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner max seed 109 
simulated                      6689 us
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
sram_writes                    2.694 Gb/s
sram_reads                     2.059 Gb/s
bridge_words                   2.072 Gb/s
pages_written                  328823 pages/s
pages_received                 259192 pages/s
ring_level_slope               73832 pages/s
ring_level                     0 to 347, peak 357 pages
config_writes                  0 
result                         PASSED 
== crc
test                           crc 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner min seed 110 
simulated                      6698 us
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
sram_writes                    2.690 Gb/s
sram_reads                     2.060 Gb/s
bridge_words                   2.072 Gb/s
pages_written                  328325 pages/s
pages_received                 259192 pages/s
ring_level_slope               73513 pages/s
ring_level                     0 to 345, peak 361 pages
config_writes                  0 
result                         PASSED 
== dead_clock
test                           dead_clock 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner min seed 108 
simulated                      6698 us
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
sram_writes                    2.697 Gb/s
sram_reads                     2.059 Gb/s
bridge_words                   2.072 Gb/s
pages_written                  329272 pages/s
pages_received                 259192 pages/s
ring_level_slope               73764 pages/s
ring_level                     0 to 349, peak 357 pages
config_writes                  0 
result                         PASSED 
== edge
test                           edge 
setup                          activity 3/3 fraction 131072/131072 frames 20000 corner min seed 104 
simulated                      10338 us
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
sram_writes                    1.350 Gb/s
sram_reads                     1.348 Gb/s
bridge_words                   1.362 Gb/s
pages_written                  164824 pages/s
pages_received                 164523 pages/s
ring_level_slope               348 pages/s
ring_level                     0 to 6, peak 64 pages
config_writes                  0 
result                         PASSED 
== hot_bank
test                           hot_bank 
setup                          activity 4/4 fraction 1048576/0 frames 10000 corner min seed 204 
simulated                      5422 us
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
sram_writes                    1.156 Gb/s
sram_reads                     1.080 Gb/s
bridge_words                   1.080 Gb/s
pages_written                  141136 pages/s
pages_received                 130303 pages/s
ring_level_slope               2769 pages/s
ring_level                     0 to 56, peak 65 pages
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
simulated                      1681 us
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
sram_writes                    2.053 Gb/s
sram_reads                     1.422 Gb/s
bridge_words                   1.378 Gb/s
pages_written                  250600 pages/s
pages_received                 166316 pages/s
ring_level_slope               86992 pages/s
ring_level                     0 to 84, peak 84 pages
config_writes                  0 
result                         PASSED 
== pull
test                           pull 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner min seed 106 
simulated                      6709 us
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
sram_writes                    2.698 Gb/s
sram_reads                     2.057 Gb/s
bridge_words                   2.070 Gb/s
pages_written                  329384 pages/s
pages_received                 258990 pages/s
ring_level_slope               74063 pages/s
ring_level                     0 to 351, peak 359 pages
config_writes                  0 
result                         PASSED 
== r15_hot_bank
test                           hot_bank 
setup                          activity 4/4 fraction 1048576/0 frames 2600 corner max seed 41 
simulated                      1696 us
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
sram_reads                     0.680 Gb/s
bridge_words                   0.641 Gb/s
pages_written                  117600 pages/s
pages_received                 76800 pages/s
ring_level_slope               36773 pages/s
ring_level                     0 to 54, peak 62 pages
config_writes                  0 
result                         PASSED 
== r18_urgent
test                           urgent 
setup                          activity 4/4 fraction 1048576/1048576 frames 2600 corner min seed 42 
simulated                      1704 us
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
sram_reads                     0.778 Gb/s
bridge_words                   0.740 Gb/s
pages_written                  132800 pages/s
pages_received                 88800 pages/s
ring_level_slope               37032 pages/s
ring_level                     0 to 58, peak 61 pages
config_writes                  0 
result                         PASSED 
== r19_ring_epoch
test                           ring_epoch 
setup                          activity 2/2 fraction 1048576/1048576 frames 9000 corner min seed 44 
simulated                      35630 us
port0_frames_started           9000 
port0_frame_rate               0.4738 M cycles/s
port0_credit_drops             73 
port0_credit_low               14778.52 us
port0_stall_beats              2169674 
port0_stall_time               14464.49 us
port0_overrun_frames           584 
port0_link_drops               1 
port1_frames_started           9000 
port1_frame_rate               0.4739 M cycles/s
port1_credit_drops             73 
port1_credit_low               14774.78 us
port1_stall_beats              2168639 
port1_stall_time               14457.59 us
port1_overrun_frames           584 
port1_link_drops               1 
window                         32.2 to 18982.2 us
sram_writes                    4.036 Gb/s
sram_reads                     2.140 Gb/s
bridge_words                   2.163 Gb/s
pages_written                  492701 pages/s
pages_received                 269446 pages/s
ring_level_slope               333872 pages/s
ring_level                     0 to 4234, peak 8192 pages
config_writes                  1 
result                         PASSED 
== r20_ring_reset
test                           ring_reset 
setup                          activity 2/2 fraction 1048576/1048576 frames 9000 corner max seed 45 
simulated                      35767 us
port0_frames_started           9000 
port0_frame_rate               0.4761 M cycles/s
port0_credit_drops             73 
port0_credit_low               14717.73 us
port0_stall_beats              2160610 
port0_stall_time               14404.07 us
port0_overrun_frames           584 
port0_link_drops               0 
port1_frames_started           9000 
port1_frame_rate               0.4769 M cycles/s
port1_credit_drops             73 
port1_credit_low               14685.65 us
port1_stall_beats              2155358 
port1_stall_time               14369.05 us
port1_overrun_frames           584 
port1_link_drops               0 
window                         32.2 to 18882.2 us
sram_writes                    4.054 Gb/s
sram_reads                     2.173 Gb/s
bridge_words                   2.192 Gb/s
pages_written                  494814 pages/s
pages_received                 266472 pages/s
ring_level_slope               336166 pages/s
ring_level                     0 to 4308, peak 8192 pages
config_writes                  0 
result                         PASSED 
== r21_ring_flush
test                           ring_flush 
setup                          activity 2/2 fraction 1048576/1048576 frames 9000 corner min seed 46 
simulated                      35764 us
port0_frames_started           9000 
port0_frame_rate               0.5001 M cycles/s
port0_credit_drops             73 
port0_credit_low               13811.06 us
port0_stall_beats              2024537 
port0_stall_time               13496.91 us
port0_overrun_frames           584 
port0_link_drops               0 
port1_frames_started           9000 
port1_frame_rate               0.4685 M cycles/s
port1_credit_drops             72 
port1_credit_low               15018.46 us
port1_stall_beats              2205877 
port1_stall_time               14705.85 us
port1_overrun_frames           576 
port1_link_drops               0 
window                         32.2 to 17982.2 us
sram_writes                    4.031 Gb/s
sram_reads                     2.170 Gb/s
bridge_words                   2.192 Gb/s
pages_written                  492083 pages/s
pages_received                 266518 pages/s
ring_level_slope               392723 pages/s
ring_level                     0 to 4051, peak 8192 pages
config_writes                  1 
result                         PASSED 
== r25_gap_cost
test                           gap_cost 
setup                          activity 0/4 fraction 0/1048576 frames 2600 corner max seed 43 
simulated                      1682 us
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
sram_reads                     0.554 Gb/s
bridge_words                   0.566 Gb/s
pages_written                  117600 pages/s
pages_received                 117600 pages/s
ring_level_slope               4274 pages/s
ring_level                     0 to 0, peak 9 pages
config_writes                  0 
result                         PASSED 
== rate_no_stall
test                           sparse 
setup                          activity 1/1 fraction 10486/10486 frames 10000 corner max seed 201 
simulated                      5422 us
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
sram_reads                     1.863 Gb/s
bridge_words                   1.872 Gb/s
pages_written                  232727 pages/s
pages_received                 225859 pages/s
ring_level_slope               3058 pages/s
ring_level                     0 to 37, peak 61 pages
config_writes                  0 
result                         PASSED 
== rate_past_threshold
test                           sparse 
setup                          activity 1/1 fraction 13200/13200 frames 10000 corner max seed 207 
simulated                      5938 us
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
sram_writes                    2.265 Gb/s
sram_reads                     2.003 Gb/s
bridge_words                   2.014 Gb/s
pages_written                  276484 pages/s
pages_received                 243030 pages/s
ring_level_slope               30022 pages/s
ring_level                     0 to 168, peak 170 pages
config_writes                  0 
result                         PASSED 
== reset_bridge
test                           reset_bridge 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner max seed 117 
simulated                      6759 us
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
sram_writes                    2.595 Gb/s
sram_reads                     2.028 Gb/s
bridge_words                   2.040 Gb/s
pages_written                  316817 pages/s
pages_received                 246263 pages/s
ring_level_slope               74508 pages/s
ring_level                     0 to 353, peak 366 pages
config_writes                  0 
result                         PASSED 
== reset_core
test                           reset_core 
setup                          activity 1/1 fraction 16384/16384 frames 10000 corner max seed 115 
simulated                      6735 us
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
sram_writes                    2.517 Gb/s
sram_reads                     1.952 Gb/s
bridge_words                   1.964 Gb/s
pages_written                  307200 pages/s
pages_received                 237000 pages/s
ring_level_slope               74342 pages/s
ring_level                     0 to 352, peak 367 pages
config_writes                  0 
result                         PASSED 
== ring_fill
test                           ring_fill 
setup                          activity 1/1 fraction 25166/25166 frames 42000 corner max seed 203 
simulated                      36021 us
port0_frames_started           42000 
port0_frame_rate               1.9659 M cycles/s
port0_credit_drops             2 
port0_credit_low               372.43 us
port0_stall_beats              54575 
port0_stall_time               363.83 us
port0_overrun_frames           16 
port0_link_drops               0 
port1_frames_started           42000 
port1_frame_rate               1.9647 M cycles/s
port1_credit_drops             4 
port1_credit_low               394.21 us
port1_stall_beats              56535 
port1_stall_time               376.90 us
port1_overrun_frames           32 
port1_link_drops               0 
window                         32.2 to 21382.2 us
sram_writes                    3.601 Gb/s
sram_reads                     2.150 Gb/s
bridge_words                   2.172 Gb/s
pages_written                  439614 pages/s
pages_received                 262342 pages/s
ring_level_slope               291117 pages/s
ring_level                     0 to 3787, peak 8192 pages
ring_fill                      18323.0 us
credit_stop_after_full         300.10 us
frames_started_while_held      8 
credit_back_after_ack          186.70 us
first_frame_after_ack          186.70 us
config_writes                  0 
result                         PASSED 
== sparse
test                           sparse 
setup                          activity 1/1 fraction 16384/16384 frames 40000 corner min seed 102 
simulated                      25770 us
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
sram_writes                    2.733 Gb/s
sram_reads                     2.139 Gb/s
bridge_words                   2.161 Gb/s
pages_written                  333584 pages/s
pages_received                 260952 pages/s
ring_level_slope               72321 pages/s
ring_level                     0 to 1452, peak 1454 pages
config_writes                  0 
result                         PASSED 
== sram_limit
test                           sparse 
setup                          activity 1/1 fraction 25166/25166 frames 10000 corner min seed 202 
simulated                      8821 us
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
sram_writes                    3.537 Gb/s
sram_reads                     2.069 Gb/s
bridge_words                   2.082 Gb/s
pages_written                  431795 pages/s
pages_received                 251313 pages/s
ring_level_slope               187841 pages/s
ring_level                     0 to 896, peak 896 pages
config_writes                  0 
result                         PASSED 
== sram_limit_high
test                           sparse 
setup                          activity 1/1 fraction 26680/26680 frames 10000 corner min seed 206 
simulated                      9169 us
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
sram_writes                    3.684 Gb/s
sram_reads                     2.073 Gb/s
bridge_words                   2.085 Gb/s
pages_written                  449677 pages/s
pages_received                 251717 pages/s
ring_level_slope               206562 pages/s
ring_level                     0 to 982, peak 982 pages
config_writes                  0 
result                         PASSED 
== sram_past_limit
test                           sparse 
setup                          activity 1/1 fraction 28300/28300 frames 10000 corner min seed 208 
simulated                      9525 us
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
sram_writes                    3.841 Gb/s
sram_reads                     2.078 Gb/s
bridge_words                   2.091 Gb/s
pages_written                  468927 pages/s
pages_received                 252525 pages/s
ring_level_slope               225605 pages/s
ring_level                     0 to 1075, peak 1075 pages
config_writes                  0 
result                         PASSED 
== stall
test                           stall 
setup                          activity 2/0 fraction 1048576/0 frames 4000 corner max seed 105 
simulated                      11540 us
port0_frames_started           4000 
port0_frame_rate               0.9732 M cycles/s
port0_credit_drops             32 
port0_credit_low               2313.56 us
port0_stall_beats              316456 
port0_stall_time               2109.71 us
port0_overrun_frames           249 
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
sram_writes                    3.947 Gb/s
sram_reads                     0.335 Gb/s
bridge_words                   0.310 Gb/s
pages_written                  481811 pages/s
pages_received                 37436 pages/s
ring_level_slope               456184 pages/s
ring_level                     0 to 867, peak 867 pages
config_writes                  0 
result                         PASSED 
== stall_ring
test                           stall_ring 
setup                          activity 2/2 fraction 1048576/1048576 frames 10000 corner min seed 120 
simulated                      55652 us
port0_frames_started           10000 
port0_frame_rate               0.4153 M cycles/s
port0_credit_drops             81 
port0_credit_low               19429.15 us
port0_stall_beats              2862155 
port0_stall_time               19081.03 us
port0_overrun_frames           648 
port0_link_drops               0 
port1_frames_started           10000 
port1_frame_rate               0.4125 M cycles/s
port1_credit_drops             81 
port1_credit_low               19589.33 us
port1_stall_beats              2885603 
port1_stall_time               19237.35 us
port1_overrun_frames           648 
port1_link_drops               0 
window                         32.2 to 24082.2 us
sram_writes                    3.526 Gb/s
sram_reads                     0.733 Gb/s
bridge_words                   0.741 Gb/s
pages_written                  430391 pages/s
pages_received                 89896 pages/s
ring_level_slope               384080 pages/s
ring_level                     0 to 8191, peak 8192 pages
config_writes                  0 
result                         PASSED 
== toggle
test                           toggle 
setup                          activity 2/2 fraction 1048576/1048576 frames 4000 corner max seed 103 
simulated                      15971 us
port0_frames_started           4000 
port0_frame_rate               0.4941 M cycles/s
port0_credit_drops             32 
port0_credit_low               6426.20 us
port0_stall_beats              914109 
port0_stall_time               6094.06 us
port0_overrun_frames           249 
port0_link_drops               0 
port1_frames_started           4000 
port1_frame_rate               0.4939 M cycles/s
port1_credit_drops             32 
port1_credit_low               6430.14 us
port1_stall_beats              914520 
port1_stall_time               6096.80 us
port1_overrun_frames           249 
port1_link_drops               0 
window                         32.2 to 8082.2 us
sram_writes                    4.044 Gb/s
sram_reads                     2.164 Gb/s
bridge_words                   2.183 Gb/s
pages_written                  493709 pages/s
pages_received                 265342 pages/s
ring_level_slope               229975 pages/s
ring_level                     0 to 1841, peak 1841 pages
config_writes                  0 
result                         PASSED
```

## Line coverage

```
Generated by tb/top/line_coverage.py from Verilator --coverage-line data; do not edit.

Runs: bridge_unacked chatter crc dead_clock edge env_max env_min file flush_due idle jump pull pull_chatter pull_each r12_gap_queued r18_urgent_copy r5_pull_training r8_bridge_stop r9_pulled_reads reset_bridge reset_core reset_reg reset_rx0 reset_rx1 reset_sram sparse stall stuck toggle .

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
| rtl/core/change_detector.sv | 22 | 22 | 100.0 |
| rtl/core/coder_lane.sv | 2 | 2 | 100.0 |
| rtl/core/coder_port.sv | 5 | 5 | 100.0 |
| rtl/core/compactor_merge.sv | 12 | 12 | 100.0 |
| rtl/core/credit_flow.sv | 11 | 11 | 100.0 |
| rtl/core/flush_reader.sv | 89 | 89 | 100.0 |
| rtl/core/link_clock_window.sv | 12 | 12 | 100.0 |
| rtl/core/link_event_merge.sv | 11 | 7 | 63.6 |
| rtl/core/link_monitor.sv | 51 | 35 | 68.6 |
| rtl/core/page_stager.sv | 5 | 5 | 100.0 |
| rtl/core/port_admission.sv | 34 | 34 | 100.0 |
| rtl/core/run_length_coder.sv | 176 | 176 | 100.0 |
| rtl/core/stager_lane.sv | 49 | 47 | 95.9 |
| rtl/core/stager_write_queue.sv | 12 | 12 | 100.0 |
| rtl/core/wicket_tu_core.sv | 20 | 20 | 100.0 |
| rtl/lib/async_fifo.sv | 3 | 3 | 100.0 |
| rtl/lib/gray_counter.sv | 1 | 1 | 100.0 |
| rtl/lib/gray_to_binary.sv | 4 | 4 | 100.0 |
| rtl/lib/handshake_sync.sv | 6 | 6 | 100.0 |
| rtl/lib/pulse_sync.sv | 9 | 9 | 100.0 |
| rtl/lib/sync_2ff.sv | 1 | 1 | 100.0 |
| rtl/reg/register_file.sv | 22 | 19 | 86.4 |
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
| rtl/wicket_tu_top.sv | 6 | 4 | 66.7 |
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
| all | 1197 | 1134 | 94.7 |

Lines never reached: 63, 11 without a reason.

| Line | Source | Reason |
|---|---|---|
| rtl/bridge/bridge_interface.sv:145 | `default:` | default of the state case; only the unused fourth encoding reaches it, and no transition enters it |
| rtl/bridge/bridge_interface.sv:146 | `state <= WRITE;` | default of the state case; only the unused fourth encoding reaches it, and no transition enters it |
| rtl/bridge/command_parser.sv:62 | `dropped_words <= dropped_words + 16'd1;` | a first word that is not a command header; the host model sends only whole commands |
| rtl/bridge/upload_engine.sv:115 | `DRAIN_REST:  drain_ready = 1'b1;` | DRAIN_REST follows a page longer than its header says; the ring returns every page as written |
| rtl/bridge/upload_engine.sv:137 | `end else if (stream_done) begin` | zero padding after a page that ends before its header length; never produced by the ring |
| rtl/bridge/upload_engine.sv:138 | `emit      = 1'b1;` | zero padding after a page that ends before its header length; never produced by the ring |
| rtl/bridge/upload_engine.sv:139 | `emit_data = '0;` | zero padding after a page that ends before its header length; never produced by the ring |
| rtl/bridge/upload_engine.sv:276 | `DRAIN_REST:` | DRAIN_REST, as line 115 |
| rtl/bridge/upload_engine.sv:280 | `default:` | default of the state case; only the unused eighth encoding reaches it, and no transition enters it |
| rtl/bridge/upload_engine.sv:281 | `state <= IDLE;` | default of the state case; only the unused eighth encoding reaches it, and no transition enters it |
| rtl/core/link_event_merge.sv:31 | `if (held)` | an event held while the upload unit is busy, or both ports offering one in the same core cycle; no run made link events wait or meet |
| rtl/core/link_event_merge.sv:32 | `choice = held_port;` | an event held while the upload unit is busy, or both ports offering one in the same core cycle; no run made link events wait or meet |
| rtl/core/link_event_merge.sv:33 | `else if (port_valid[0] && port_valid[1])` | an event held while the upload unit is busy, or both ports offering one in the same core cycle; no run made link events wait or meet |
| rtl/core/link_event_merge.sv:34 | `choice = !last_port;` | an event held while the upload unit is busy, or both ports offering one in the same core cycle; no run made link events wait or meet |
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
| rtl/core/stager_lane.sv:209 | `function automatic int global_bank(input logic [4:0] k);` | bank number for the simulation-only error messages, called only when a stager assertion fails |
| rtl/core/stager_lane.sv:210 | `return 64 * (LANE / 2) + 2 * int'(k) + LANE % 2;` | bank number for the simulation-only error messages, called only when a stager assertion fails |
| rtl/reg/register_file.sv:91 | `default: ;` | default of the per-port register decode; the testbench reads only defined registers |
| rtl/reg/register_file.sv:104 | `ADDRESS_RING_SENT:    response_data = ring_sent;` | RING_SENT is never read by the testbench |
| rtl/reg/register_file.sv:106 | `default: ;` | default of the register decode, as line 91 |
| rtl/rx/cable_receiver.sv:363 | `if (delay_bad) begin` | no reason given |
| rtl/rx/cable_receiver.sv:364 | `timer <= '0;` | no reason given |
| rtl/rx/cable_receiver.sv:365 | `state <= LOAD;` | no reason given |
| rtl/rx/cable_receiver.sv:368 | `end else if (!train_good) begin` | no reason given |
| rtl/rx/cable_receiver.sv:369 | `state <= LOAD;` | no reason given |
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
| rtl/sram/ring_drain_reader.sv:247 | `if (settled && behind) begin` | no reason given |
| rtl/sram/ring_drain_reader.sv:248 | `number  <= acknowledged;` | no reason given |
| rtl/sram/ring_drain_reader.sv:249 | `settled <= 1'b0;` | no reason given |
| rtl/sram/ring_drain_reader.sv:281 | `default:` | no reason given |
| rtl/sram/ring_drain_reader.sv:282 | `state <= IDLE;` | no reason given |
| rtl/wicket_tu_top.sv:162 | `else if (restart_request)` | RESTART written to CONTROL; only the r19_ring_epoch case of the long list writes it, and it is not in the coverage set |
| rtl/wicket_tu_top.sv:163 | `restart_hold <= 4'b1111;` | no reason given |
```

## Netlist smoke runs

```
run              result   wall s  simulated  first error
sparse           pass      301.3        1ms  
pull             pass      169.1      583us  
2 passed, 0 failed, 301 s
```

## Planted netlist

```
run              result   wall s  simulated  first error
sparse           FAIL      259.4          -  ERROR sparse: port 0 cycle 100 sent whole at 32257 ns is missing from the trace
0 passed, 1 failed, 259 s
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

