# Whole design with the per-signal mask

We ran `make full-record` from clean clones into private build folders, four seeds side by
side, one core each, with Yosys 0.69+post (read_slang), nextpnr-ecp5 0.11.1 (static placer)
and ecppack from Project Trellis 1.4-12-ge821bcb. The first run was on commit 5b6f5f2, the
first RTL of the mask, and the second on commit 3cfeb8d, which changes only the
asynchronous FIFO's read side. Both use the narrowed receive reset pattern of the
floorplan (runs/floorplan-pattern-20261221).

## First run, 5b6f5f2: sram_clk misses on three seeds

sram_clk reached 131.4, 134.2, 126.7 and 131.3 MHz. Every seed had the same worst path:
the flush reader's reset copy in sram_clk, at the ring by the top left, runs 4.4 to 4.7 ns
across the die to the read side of a lane 2 or 3 event FIFO in the right half, where it
gates `read_valid` and through it the read pointer's increment.

```
routing  4.41  4.81 Net ...reader_reset (36,19) -> (70,76)
logic    0.18  4.99 Source ...events[2].event_fifo.storage.0.1.F
...
setup    0.00  7.61 Source ...events[2].event_fifo.read_pointer.gray_Q.DI
```

The read reset clears the read pointer and the synchronised write pointer at once, so
`read_valid` is already low during it and the term was redundant. Commit 3cfeb8d drops
it from `async_fifo`, which takes the reset net off every FIFO's pointer logic. The
crossing check of this run also failed on a core reset copy into the bridge domain
whose flop yosys names after the reg reset synchroniser. The map now claims it by its
launching flop.

## Second run, 3cfeb8d: every seed meets every clock

All four seeds placed the same netlist (checksum f62bec35e5c15d81) and pass every check:
clocks, hold, 33 crossings (the mask copies found as 1,024 distributed RAM cells read
across reg and core), placement and the report. The committed seed packs to a 1.36 MB
bitstream.

| Clock | Target | Release 1.0, worst seed | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst margin |
|---|---|---|---|---|---|---|---|
| core_clk | 100 | 107.5 | 139.1 | 143.4 | 139.9 | 141.0 | 39 % |
| sram_clk | 133.33 | 137.8 | 148.3 | 153.7 | 154.2 | 158.3 | 11 % |
| reg_clk | 50 | 126.2 | 105.6 | 106.2 | 103.1 | 111.4 | 106 % |
| bridge_pll_clk | 100 | 127.2 | 120.4 | 104.8 | 116.8 | 108.4 | 4.8 % |
| rx0_clk | 150 | 193.1 | 191.2 | 190.5 | 189.8 | 190.4 | 27 % |
| rx1_clk | 150 | 196.6 | 190.7 | 189.4 | 192.8 | 181.0 | 21 % |

Hold slack is 0.317 ns at worst (sram_clk, a page RAM address pin) on every seed. The
smallest crossing margin is 0.36 ns, the receive reset of port 1 on seed 2 (4.64 ns
against 5.0 ns): the link monitor's reset request flop now sits in port 1's half, with
the rest of the monitor, and its path runs to the synchroniser by the cable pins.

bridge_pll_clk has the least margin, 4.8 % on seed 2. Its worst path runs from the
command FIFO's write count through the room test for two commands and the turnaround
logic to the tristate control of the bridge data pins, 9.5 ns, of which 7.0 ns is
routing between the FIFO and the pins at the top centre. The register file's written
maps (256 flops) and staging logic sit beside the command FIFO and spread it out.

## Resources

35,663 LUT4 (TRELLIS_COMB, 42.6 %), 36,745 FF, 421 distributed RAM write ports, 180 of
208 EBRs, 220 of 365 I/O, 2 of 4 PLLs. Against release 1.0 that is 3,941 LUT4, 4,357 FF
and 8 EBRs more. The floorplan puts 88 EBRs in each half (88 of 112 sites on the left,
88 of 96 on the right) and each detector's 64 mask RAMs in its port's half (157 write
ports a half).

| Unit (synthesised netlist) | Count | LUTs | LUTs each | Estimate | FFs | EBRs |
|---|---|---|---|---|---|---|
| Cable receiver and skid buffer | 2 | 4,076 | 1,887 to 2,189 | 4,000 | 5,437 | 8 |
| Change detector | 4 | 2,814 | 701 to 706 | 2,400 | 1,902 | 8 |
| Change compactor | 4 | 6,613 | 1,647 to 1,656 | 18,000 | 5,486 | 0 |
| Run-length coder and bit packer | 4 | 5,711 | 1,381 to 1,476 | 11,200 | 9,655 | 12 |
| Page stager and flush reader | 1 | 6,900 | 6,900 | 6,700 | 8,391 | 148 |
| ZBT page controller and ring | 2 | 2,760 | 398 to 465 | 3,600 | 2,596 | 4 |
| Upload engine, bridge, registers | 1 | 2,452 | 2,452 | 3,500 | 1,471 | 0 |
| Credit flow, link monitor, counters | 1 | 520 | 520 | 2,000 | 353 | 0 |
| Other: admission, synchronisers, resets | | 1,685 | | | 1,839 | 0 |
| Total | | 33,531 | | 51,400 | 37,130 | 180 |

LUTs count LUT4s, two per CCU2C and four per DPR16X4. Each detector grew from 192 to 198
LUTs in release 1.0 to 701 to 706: 256 are its 64 mask RAMs, and the rest is the read
multiplexer and the mask logic. The run-length coders gained about 450 flip-flops each
for the 64-bit mask that travels with a visit, and the register file 320 for the written
maps, counts and write bus.

Not run here: the long testbench runs, coverage and the netlist smoke test of the mask
design.
