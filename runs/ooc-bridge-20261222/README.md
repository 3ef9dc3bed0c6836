# Upload unit with the command check and TEST packets, out-of-context timing

We timed the bridge side after the command check (command format 2) and the TEST packets
were added, since bridge_pll_clk had the least margin of release 1.1 (104.8 MHz on one seed
against 100 MHz, 4.8 %). There the worst path ran from the command FIFO's count through the
read room and the bus turn into the tristate control of the 36 bridge data pins.

The run is `make ooc-bridge`, which places `bridge_pin_unit`: the upload unit with fabric
flops standing in for the pin registers, one tristate flop per pin, so the paths into them
are timed. The targets are 133.33 MHz on bridge_pll_clk, 67 MHz on reg_clk and 133 MHz on
core_clk. All runs used Yosys 0.69+post and nextpnr-ecp5 0.11.1 (`--85k --package CABGA756
--speed 8 --out-of-context`), seeds 1, 2 and 3 side by side, one thread each, on the working
tree above commit e8fa696. The register file was being changed at the same time, so the
reg_clk figures belong to the version of that file on disk during the runs.

## Cause and fix

Before the restructure we placed a scratch copy with the bridge interface of release 1.1 and
a room flag formed in the same cycle from the FIFO count and the parser's pending pairs.
Seed 1 failed at 133.16 MHz, and every seed's worst path ended at the rd_n strobe:

```
seed1 posedge bridge_pll_clk -> posedge bridge_pll_clk: 7.51 ns (2.23 logic, 5.28 routing, 11 logic steps)
  from upload_unit.bridge_interface.read_pipe_... to pad_strobe_TRELLIS_FF_Q_1.DI
seed2 ... 7.46 ns (2.96 logic, 4.50 routing, 9 logic steps) from upload_unit.command_fifo.write_count_... to pad_strobe_TRELLIS_FF_Q_1.DI
```

The changes:

- The parser registers the read room, and the room counts the three words in flight behind
  rd_n plus one entry for each pair formed and not yet pushed (interface specification,
  Write and read cycles).
- The interface decides the bus turn and the data drive a cycle ahead, so the tristate
  control, word_ready and the write strobe start at flops.
- The parser stores every word with its share of the check already XORed with its check
  field, so a new word meets one 16-bit compare and the pair is judged a cycle later.
- In a first version the room compare ran through three carry chains (FIFO count, free count,
  compare), 6.4 to 6.7 ns and the worst path on seeds 1 and 3. The compares with three, four
  and five free entries are now plain logic.

The worst bridge_pll_clk paths left are the engine's CRC share of the output word (6.2 to
6.5 ns), the check from the read data into the pair register (6.32 ns, heap seed 1) and the
command FIFO's push enable (6.66 ns, heap seed 2). The crossing paths are flop to flop, at
most 1.18 ns.

## Results

| Version | Placer | bridge_pll_clk, seeds 1/2/3 (MHz) | reg_clk (MHz) | LUT | FF |
|---|---|---|---|---|---|
| release 1.1, whole image, target 100 MHz (4 seeds) | heap | 120.4 / 104.8 / 116.8 / 108.4 | | | |
| release 1.1 interface, room in the same cycle | heap | 133.16 (fail) / 134.10 / 136.99 | 129.0 / 130.3 / 127.6 | 5,364 | 2,179 |
| registered room through carry chains | heap | 156.89 / 148.96 / 148.94 | 128.0 / 127.2 / 122.4 | 5,347 | 2,184 |
| registered room through carry chains | static | 157.13 / 158.00 / 153.23 | 123.5 / 125.0 / 120.9 | 5,347 | 2,184 |
| final, room compares as plain logic | heap | 158.25 / 150.13 / 153.49 | 131.6 / 132.9 / 123.3 | 5,301 | 2,184 |
| final, room compares as plain logic | static | 161.39 / 160.69 / 158.08 | 124.5 / 121.3 / 116.4 | 5,301 | 2,184 |

The final version meets 133.33 MHz on every seed with both placers, 12.6 % above the target
at the least, which is 50 % above the 100 MHz bridge clock. core_clk lies between 156.5 and
216.9 MHz. Summary of the final heap run:

```
synthesis: CCU2C 177, L6MUX21 109, LUT4 4487, PFUMX 573, TRELLIS_DPR16X4 57, TRELLIS_FF 2184
run    clock           target  fmax    result  LUT   FF    EBR  nextpnr exit
seed1  bridge_pll_clk  133.33  158.25  PASS    5301  2184  0    0
seed2  bridge_pll_clk  133.33  150.13  PASS    5301  2184  0    0
seed3  bridge_pll_clk  133.33  153.49  PASS    5301  2184  0    0
PASS 3 runs meet their targets
```

## Not checked

- The whole image was not placed and routed, so the routes from the I/O cells of the real
  pin registers, which cost release 1.1 most of its margin, are not in these figures.
- Out of context the clock is routed in fabric and no hold figures are reported.
- The LUT count, 5,301, is above the specification's 3,500 for the upload engine, bridge and
  registers. Synthesised alone, the register file maps to 3,203 LUT4 and 70 CCU2C, the
  upload engine to 1,292 LUT4 and 58 CCU2C and the command parser to 267 LUT4 and 8 CCU2C.
  We did not look further into the register file, which is outside this change.
