# Upload unit, out-of-context timing

The run is `make ooc-bridge`. It synthesises `upload_unit` (upload engine, bridge interface, command parser, register file and the event, command and response FIFOs) with Yosys 0.69+post through read_slang and `synth_ecp5`, and places and routes it with nextpnr-ecp5 0.11.1 `--out-of-context` on the LFE5U-85F, CABGA756, speed 8, with the heap placer on seeds 1, 2 and 3. The targets are 133 MHz on `bridge_clk` and 67 MHz on `reg_clk`, a third above the 100 MHz bridge clock and the 50 MHz register clock, and 133 MHz on `core_clk`, the core units' target, which clocks only the write side of the event FIFO. The pin registers of `bridge_io` are not in the run, because they are I/O cells. One run of three seeds takes about 30 s.

## Result

All three seeds meet all three targets.

```
synthesis: CCU2C 102, L6MUX21 156, LUT4 1910, PFUMX 446, TRELLIS_DPR16X4 58, TRELLIS_FF 586
run    clock       target  fmax    result  LUT   FF   EBR  nextpnr exit
seed1  bridge_clk  133.00  150.01  PASS    2540  586  0    0
seed1  reg_clk     67.00   140.47  PASS    2540  586  0    0
seed1  core_clk    133.00  186.95  PASS    2540  586  0    0
seed2  bridge_clk  133.00  157.11  PASS    2540  586  0    0
seed2  reg_clk     67.00   141.72  PASS    2540  586  0    0
seed2  core_clk    133.00  173.52  PASS    2540  586  0    0
seed3  bridge_clk  133.00  144.38  PASS    2540  586  0    0
seed3  reg_clk     67.00   129.30  PASS    2540  586  0    0
seed3  core_clk    133.00  176.65  PASS    2540  586  0    0
```

| Resource | Used | Budget |
|---|---|---|
| TRELLIS_COMB (LUT4, carry halves, LUT memory) | 2,540 | 3,500 LUTs for the upload engine, bridge and registers |
| TRELLIS_RAMW (LUT memory write ports) | 58 | |
| TRELLIS_FF | 586 | |
| DP16KD | 0 | 2 in the specification's block RAM table, see below |

The three crossing FIFOs are 16 entries deep in LUT memory (event 100 bits, command 49 bits, response 48 bits), so the unit uses no block RAM. The specification's table counts one 512 x 36 EBR each for the command and response FIFOs, and those two EBRs are free. Of the LUTs, the two CRC trees take about 370 and the register file's read mux about 500.

The crossing paths are flop to flop, 0.97 to 1.26 ns in the routed design (`Max delay posedge reg_clk -> posedge bridge_clk: 1.26 ns` is the largest), well inside the 7.5 ns bound of the clock plan. The worst `bridge_clk` paths left run from the write window's pointers through `word_ready` into the enables of the packetiser's output register (6.4 to 6.9 ns, 6 to 7 logic steps). The worst `reg_clk` path runs from the command FIFO read count through the LUT memory, the address decode and the read mux into the response FIFO, 7.1 to 7.7 ns against 14.9 ns.

## How we got there

| Run | Change | bridge_clk fmax, seeds 1/2/3 (MHz) | reg_clk fmax (MHz) | LUT |
|---|---|---|---|---|
| 1 | first version | 133.33 / 130.94 / 132.87 | 141.2 / 133.6 / 129.3 | 2,163 |
| 2 | CRC one word behind, payload counters registered, FIFO resets from the own domain | 126.87 / 135.23 / 134.44 | 134.1 / 131.0 / 130.9 | 2,008 |
| 3 | synchronised Gray counts decoded into a register | 139.90 / 141.84 / 139.22 | 137.6 / 132.7 / 142.2 | 2,289 |
| 4 | rewrites for Icarus (packed holding registers, last-cycle mux split) | 141.94 / 133.78 / 139.30 | 136.8 / 139.4 / 134.1 | 2,432 |
| 5 | CRC step split into the word's share and the old CRC's share | 150.01 / 157.11 / 144.38 | 140.5 / 141.7 / 129.3 | 2,540 |

In run 1 the worst paths ran from the drain data through the output mux and the CRC tree into the CRC register, and from the payload index compare into the output word. We moved the CRC onto the output register, so it folds the word in after it is loaded, and the CRC word waits when the last payload word is not yet folded in. The payload index compares became a down counter and a registered flag.

Run 2 failed on seed 1 at 126.87 MHz. The path ran from the command FIFO's read count synchroniser through the Gray decode, the room subtraction and the compare into the LUT memory write enable, 11 logic steps. Both FIFO sides now decode the synchronised Gray count into a register first, which adds a cycle of latency to the room and empty flags and only understates them.

Run 4 met the target with 0.6 % to spare on seed 2. The path was the CRC step, a 64-input XOR tree per bit from the output word and the CRC register. Since the CRC is linear, run 5 takes the word's share into a register a cycle after the word is loaded and adds it to the old CRC's share a cycle later, so each tree has one 32-bit operand. The CRC word now waits up to two cycles at the end of a packet. The synthesis counts move by up to 15 % between runs 3, 4 and 5 for small source changes, which is ABC's mapping rather than the logic.

## Not covered

The run places the unit alone, without the drain FIFO of the page ring and away from the bridge pins, so the routes to the I/O registers of the full image are not in it. Hold is not reported by this flow.
