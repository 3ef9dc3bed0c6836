# Page ring, out-of-context timing

We ran `page_ring` (the ring pointers, the ring writer, both ZBT page controllers, the
drain reader and FIFO, and the ACK and status crossings) through `flow/ooc/ooc.sh` with
targets a third above each clock: sram_clk 177 MHz, bridge_clk 133 MHz and reg_clk 67 MHz.
The command is `make ooc-ring` (seeds 1 to 3 by default, heap placer). The SRAM I/O cells
are not part of the unit, so the controllers' command, write data and capture registers
end at the unit's ports here.

The sram_clk target is not met. The best figure of the final RTL is 160 MHz, 20 % above
the 133.33 MHz clock and 10 % below the target. bridge_clk and reg_clk meet theirs.

## Results

| Run | sram_clk (MHz) | bridge_clk (MHz) | reg_clk (MHz) |
|---|---|---|---|
| final, seed 1 | 160.31 | 174.19 | 368.87 |
| final, seed 2 | 159.77 | 163.32 | 318.78 |

Synthesis gives LUT4 1465, CCU2C 481, PFUMX 113, L6MUX21 4, TRELLIS_DPR16X4 27,
TRELLIS_FF 2352 and DP16KD 4. nextpnr places 2857 LUT sites, 2352 flip-flops and 4 EBRs
(two write FIFOs of 512 x 34 and the two halves of the 1024 x 34 drain FIFO), against the
specification's estimate of 3,600 LUTs and 4 EBRs for the ring and both controllers.

Every cross-clock path that nextpnr reports runs from a launching flop straight into the
first synchroniser flop, between 1.1 and 1.4 ns, inside the 5.5 ns bound of the clock plan.

## What limited sram_clk, and what we changed

The first version reached 97 MHz. Each row below is one change and its result on seeds 1
and 2. The worst path named is the one that the next change went after.

| Step | Change | sram_clk (MHz) | Worst path left |
|---|---|---|---|
| 1 | first version | 97.1, 90.4 | reader request, controller arbitration, read ready, back into the reader's state and page number |
| 2 | a 16-entry read request queue in each controller, reader credits as counters | 116.1, 109.4 | page number against A and W, page start, drain FIFO reservation adder |
| 3 | number comparisons registered, IDLE waits a cycle after the number moves | 126.5, 129.6 | FIFO push into a four-input reservation adder, the S = max(S, ...) chain |
| 4 | comparisons by sign bit only, the ACK check in two registered steps, S compared side by side | 131.0, 127.2 | push into the reservation step adders |
| 5 | reservation counted as boolean terms, drain FIFO full taken from the current count | 140.3, 140.4 | head-valid compare in the LUT FIFOs into the credit adders |
| 6 | head valid, credit and remaining-words flags kept as flops | 140.4, 144.6 | page number lag chain, and the write FIFO's block RAM output through the buffer mux |
| 7 | lag by sign only, the block RAM output straight into a flop (two-cycle read, four-entry buffer) | 158.1, 155.0 | header word to page length, and the last-word compare into the descriptor enables |
| 8 | page length in two registered steps, last word kept as a flop | 160.3, 159.8 | block RAM clock to output into its flop, routing of the merge enables |
| 9 | write Gray code from the current count (reverted) | 152.2, 150.5, 152.6 | routing only, no gain, so we went back to step 8 |

The final RTL is step 8. Its worst path on seed 2 at step 8 reads:

```
posedge sram_clk -> posedge sram_clk: 6.26 ns (4.44 logic, 1.82 routing, 1 logic steps)
from controller0.write_fifo.memory.0.0.DOB5 to controller0.write_fifo.arriving_TRELLIS_FF_Q_23.DI
```

The write FIFO's block RAM needs 4.44 ns from its clock to a fabric flop's input, which
leaves 1.2 ns of routing at 177 MHz. The DP16KD output register (REGMODE OUTREG) would take
that delay out, but yosys does not infer it, and the ECP5 cell library that yosys installs
has no simulation model of DP16KD to check an instantiation against. The other paths near
the limit carry one to three LUTs and 4 to 5 ns of routing between the drain reader's merge
logic, its return buffers and the drain FIFO.

## Not done

- The DP16KD instantiation with REGMODE OUTREG for the two write FIFOs, with a checked
  simulation model. We expect it to lift the block RAM path above 177 MHz.
- A floorplan region for the unit. The OOC run places it freely on the whole die.
- Seed 3 of the final RTL was not run. Seeds 1 to 3 ran at step 9.
