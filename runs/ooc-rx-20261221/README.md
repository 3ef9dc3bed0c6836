# Receive port, out-of-context timing

The run is `make ooc-rx`. It synthesises `rx_port` (cable receiver and skid buffer) with Yosys 0.69+post through read_slang and `synth_ecp5`, and places and routes it with nextpnr-ecp5 0.11.1 `--out-of-context` on the LFE5U-85F, CABGA756, speed 8, with the heap placer on seeds 1, 2 and 3. The targets are 200 MHz on `rx_clk`, a third above the 150 MHz receive clock, and 133 MHz on `core_clk`, the core units' out-of-context target. The skid buffer's read side is in the same run, so both clocks are reported. One run of three seeds takes about 30 s.

## Result

All three seeds meet both targets.

```
synthesis: CCU2C 100, DP16KD 4, L6MUX21 4, LUT4 1525, PFUMX 114, TRELLIS_DPR16X4 19, TRELLIS_FF 2257
run    clock     target  fmax    result  LUT   FF    EBR  nextpnr exit
seed1  rx_clk    200.00  210.30  PASS    1937  2257  4    0
seed1  core_clk  133.00  146.54  PASS    1937  2257  4    0
seed2  rx_clk    200.00  214.04  PASS    1937  2257  4    0
seed2  core_clk  133.00  154.13  PASS    1937  2257  4    0
seed3  rx_clk    200.00  207.99  PASS    1937  2257  4    0
seed3  core_clk  133.00  160.26  PASS    1937  2257  4    0
```

| Resource | Used per port | Budget per port |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 1,937 | 2,000 LUTs |
| TRELLIS_RAMW (LUT memory write ports) | 19 | |
| TRELLIS_FF | 2,257 | |
| DP16KD | 4 | 4 in the frozen interface, 3 in the requirements' unit table |

The crossing paths are plain flop to flop, 0.89 to 0.94 ns in the routed design. The worst `rx_clk` paths left are the CRC data trees (from the frame beat register to `crc_data_q`, 5 logic steps) and the training sequencer. The worst `core_clk` path runs from the read frame count through its adder and compare to the EBR read enable.

## How we got there

The first synthesis came to about 2,600 LUT4 equivalents. More than half of it was the 16 lanes, each with its own eye tracker and 16-bit word comparator, and Yosys maps every 4:1 mux as a 6-input LUT of four LUT4s. We moved eye tracking into one tracker that walks the lanes after each tap and keeps their runs in LUT memory, replaced the word comparator with a nibble comparator against a broadcast expected nibble, and built the bit slip and beat delay from registered 2:1 steps.

The first place and route then missed `rx_clk` by a wide margin. Each later run fixed the paths the report named, in the training sequencer, the frame check and the skid write side. The sequencer's decisions became registered conditions, and the per-lane rotation mux and delay arithmetic became a pipeline swept over the lanes. The check verdict moved one cycle after the check beat. The receiver then asks for buffer room at the second payload beat, and the buffer counts the frame in commit. The buffer fill and its room flag were registered with a bound that can only overstate the fill. Finally an extra register was added in front of the frame check, so the CRC trees start from flops beside them.

| Run | Change | rx_clk fmax, seeds 1/2/3 (MHz) | core_clk fmax (MHz) | LUT |
|---|---|---|---|---|
| 1 | first version after the LUT cut | 143.2 / 152.4 / 144.5 | 144.1 / 139.6 / 140.5 | 1,961 |
| 2 | sequencer conditions registered, lane sweep pipelined | 190.5 / 198.4 / 187.8 | 144.5 / 152.2 / 150.9 | 1,947 |
| 3 | word search comparison registered in the lanes | 202.1 / 199.1 / 198.0 | 150.8 / 154.9 / 145.3 | 1,946 |
| 4 | check verdict one cycle later, room asked at payload beat 0 | 196.8 / 166.0 / 180.8 | 141.8 / 142.4 / 139.1 | 1,928 |
| 5 | room flag registered, asked at payload beat 1 | 198.8 / 200.9 / 201.6 | 152.3 / 147.2 / 152.6 | 1,921 |
| 6 | buffer fill registered as an upper bound | 214.7 / 215.6 / 195.9 | 146.2 / 150.0 / 143.1 | 1,934 |
| 7 | register in front of the frame check | 201.3 / 212.9 / 205.4 | 150.5 / 145.3 / 153.4 | 1,927 |
| 8 | all-lanes-found flag registered | 219.7 / 211.7 / 228.3 | 156.7 / 138.1 / 153.0 | 1,936 |
| 9 | board resets also reset training and the read pipeline | 210.3 / 214.0 / 208.0 | 146.5 / 154.1 / 160.3 | 1,937 |

Runs 4 to 6 show that moving the verdict on its own did not help. The buffer room check became the longest path in run 4, through three chained 5-bit adders from the commit register to the receiver's drop flag, and it took two more runs to shorten it.

## Not covered

The margins are small: `rx_clk` has 4 to 7 % on these seeds, and `core_clk` was down to 138 MHz on one seed of run 8. The run places the port alone, away from its pins and without the other port, so the placed design of the full image may route longer. Hold is not reported by this flow. The LUT count is at 97 % of the unit budget.
