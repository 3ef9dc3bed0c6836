# SRAM test engine, out-of-context timing

We timed one SRAM test engine as it sits in the ring, with its ZBT page controller, and the
engine alone, at 178 MHz on sram_clk (a third above 133.33 MHz). `make ooc-sram-test` runs
both units through `flow/ooc/ooc.sh` (Yosys 0.69+post, nextpnr-ecp5 0.11.1, heap placer,
seeds 1 to 3 side by side). The units are in `tests/cases/ring/sram_test_unit.sv`. Fabric
flops stand in for the SRAM pad registers, so the command outputs and the compare of the
read word against the expected word are timed from and to a register, as they are against
the I/O cells.

The engine alone meets the target with about 60 MHz to spare. With its controller the unit
misses it on every seed, and the worst path is the controller's write FIFO, not the engine.

## Results

| Unit | sram_clk, seeds 1/2/3 (MHz) | LUT | FF | EBR |
|---|---|---|---|---|
| engine alone | 251.0 / 238.6 / 243.8 | 551 | 525 | 0 |
| engine and controller | 169.7 / 167.1 / 165.6 | 1,320 | 1,081 | 1 |
| committed controller alone, same flops | 162.1 / 161.2 / 161.8 | | | 1 |
| engine and controller, write FIFO with OUTREG (copy) | 186.2 / 206.6 / 192.6 | | 968 | 2 |
| committed controller, write FIFO with OUTREG (copy) | 209.6 / 223.8 / 200.7 | | | 2 |

The worst path of the unit with its controller is the block RAM read of the write FIFO,
which yosys infers with its output register off:

```
seed1 posedge sram_clk -> posedge sram_clk: 5.89 ns (4.28 logic, 1.61 routing, 1 logic steps)
  from controller.write_fifo.memory.0.0.DOA4 to controller.write_fifo.arriving_TRELLIS_FF_Q_24.DI
seed3 posedge sram_clk -> posedge sram_clk: 6.04 ns (4.44 logic, 1.60 routing, 1 logic steps)
  from controller.write_fifo.memory.0.0.DOB14 to controller.write_fifo.arriving_TRELLIS_FF_Q_17.DI
```

The same path limits the committed controller, so the miss predates the engine. The page
ring record of 2026-12-21 describes it and the DP16KD instantiation with REGMODE OUTREG that
removes it. For the two "copy" rows we ran yosys and nextpnr by hand on a copy in which the
write FIFO's storage was two `stager_ram` instances (DP16KD, OUTREG, read with -DSYNTHESIS).
The worst paths there run from the FIFO's fetch flags through the scheduler's write decision
to the FIFO pop and the write stage, 4.8 to 5.4 ns with 3.7 to 4.2 ns of routing.

## What limited the access path, and what we changed

The first version of the controller's access path gated the scheduler's own accesses with
the test hold and fed the engine's accesses into the bus rule flags. Each row below is one
change, timed in the OUTREG copy so that the block RAM read does not hide it.

| Step | Change | sram_clk, seeds 1/2/3 (MHz) | Worst path left |
|---|---|---|---|
| 1 | first version | 188.3 / 191.0 / 164.0 | FIFO fetch flags, write decision, two LUTs into `previous_write` |
| 2 | no gate, bus rule flags from the controller's own accesses | 176.5 / 190.4 / 186.7 | write decision through two LUTs into the address register |
| 3 | engine address joins the read queue's head ahead of the decision | 220.6 / 209.2 / 196.6 | FIFO fetch flags, write decision, FIFO pop |
| 4 | final RTL (engine busy and figures, see below) | 186.2 / 206.6 / 192.6 | as step 3 |

The gate could go because the ring starts a test only with the controller idle and holds the
writer and drain reader until the test ends. An assertion checks that the controller issues
nothing of its own while the hold is set. The controller's first access after a test comes
many cycles after the engine's last, and the bus rule is asserted on the command registers
and checked at the pins by unit-ring. Step 4 changed only the engine (busy ends at the edge
that counts the last read, and the figures take no reset), and its spread against step 3 is
placement.

## The OUTREG FIFO in the tree

Commit 7e79180 puts the OUTREG FIFO into the tree: `ring_fifo` stores its 34-bit words in two
`stager_ram` blocks (512 x 32, REGMODE OUTREG) that read the current read address at every
edge, so a word still arrives two edges after its fetch and the controller is unchanged
cycle for cycle. `make ooc-sram-test` at that commit:

| Unit | sram_clk, seeds 1/2/3 (MHz) | LUT | FF | EBR |
|---|---|---|---|---|
| engine alone | 251.0 / 238.6 / 243.8 | 551 | 525 | 0 |
| engine and controller | 191.6 / 203.8 / 204.0 | 1,277 | 968 | 2 |

```
seed1 posedge sram_clk -> posedge sram_clk: 5.22 ns (1.13 logic, 4.09 routing, 4 logic steps)
  from controller.write_fifo.fetch_pending_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q to controller.write_fifo.buffer[0]_TRELLIS_FF_Q_30.CE
```

Both units now meet 178 MHz on every seed. The worst path is the FIFO's fetch flags into
the output buffer's enables, mostly routing. unit-ring, unit-ring-fifo and unit-sram-test
pass on that commit. The whole design needs two more EBRs (182 of 208).

## Not done

- No floorplan region was used, and hold is not checked out of context.
