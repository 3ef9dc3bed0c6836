# Page stager, out-of-context timing

The page stager holds the 128 page RAMs, the 12 header RAMs, the write queues of the four
coder lanes, the half states and the flush reader. The core side (bundles in, RAM write
ports, half states) runs on core_clk and the flush reader on sram_clk. The targets are a
third above each clock: core_clk 133 MHz and sram_clk 177 MHz. Every run below went
through `flow/ooc/ooc.sh` (yosys 0.69 `synth_ecp5`, nextpnr-ecp5 0.11.1
`--out-of-context`, heap placer, router1), except the diagnostic runs named as such.

The whole unit meets core_clk and misses sram_clk, at 110 MHz against 177 MHz and below
the 133.33 MHz clock itself. The limit is the read path out of the page RAMs: nextpnr
models 4.1 to 4.3 ns from a RAM's clock to its output, and places the RAMs and the logic
behind them far apart. Both logic parts meet their targets on their own.

## Results

| Run | Clock | Target (MHz) | Fmax (MHz) | LUT | FF | EBR |
|---|---|---|---|---|---|---|
| `flush_reader` alone, seed 1 | sram_clk | 177 | 212.77 | 3,199 | 1,872 | 0 |
| `stager_lane` alone, seed 1 | core_clk | 133 | 233.97 | 855 | 1,293 | 0 |
| `page_stager` step 4, seed 3 | core_clk | 133 | 162.47 | 6,847 | 7,274 | 140 |
| `page_stager` step 4, seed 3 | sram_clk | 177 | 89.21 | | | |
| `page_stager` final, seed 2 | core_clk | 133 | 158.40 | 6,852 | 11,763 | 140 |
| `page_stager` final, seed 2 | sram_clk | 177 | 108.14 | | | |
| `page_stager` final, seed 3 | core_clk | 133 | 154.32 | 6,852 | 11,763 | 140 |
| `page_stager` final, seed 3 | sram_clk | 177 | 109.93 | | | |

Seed 1 of the final RTL had 11,800 arcs left to route after 38 minutes, and we stopped it.
Synthesis of the final unit gives LUT4 6,532, CCU2C 62, PFUMX 734, L6MUX21 12,
TRELLIS_DPR16X4 21, TRELLIS_FF 11,763 and DP16KD 140 (128 page RAMs, 12 header RAMs).

The parts are run by `make ooc-stager-parts` and the whole unit by `make ooc-stager`. The
parts' RAM ports are unit ports there, so their paths into and out of the block RAMs are
not timed. LUT is nextpnr's TRELLIS_COMB count. The summaries are beside this file
(`stager_summary.txt` for step 4, `final_summary.txt` for step 5).

Step 4 worst paths:

```
seed3 posedge sram_clk -> posedge sram_clk: 11.21 ns (4.64 logic, 6.57 routing, 2 logic steps)
  from pages[10].page_ram.storage.0.0.DOB7 to reader.group_or_TRELLIS_FF_Q_23.M
seed3 posedge core_clk -> posedge core_clk: 6.15 ns (0.78 logic, 5.38 routing, 1 logic steps)
  from pages[7].page_ram.write_enable_LUT4_Z_D_TRELLIS_FF_Q_1.Q to pages[39].page_ram.storage.0.0.ADA2
```

Final worst paths:

```
seed3 posedge sram_clk -> posedge sram_clk: 9.10 ns (4.10 logic, 5.00 routing, 0 logic steps)
  from pages[24].page_ram.storage.0.0.DOA17 to pages[24].page_ram.read_data_TRELLIS_FF_Q_17.M
seed2 posedge core_clk -> posedge core_clk: 6.31 ns (0.78 logic, 5.54 routing, 1 logic steps)
  from pages[80].page_ram.write_enable_LUT4_Z_D_TRELLIS_FF_Q.Q to pages[104].page_ram.storage.0.0.ADA2
```

## Block RAM read path

A diagnostic run of four stager RAMs read on a 177 MHz clock gives the EBR clock to
output time that nextpnr uses:

```
clk-to-q   4.26   r[0].ram.storage.0.0.DOB10
routing    1.27   q_TRELLIS_FF_Q_DI_LUT4_Z_28.D
logic      0.18   q_TRELLIS_FF_Q_DI_LUT4_Z_28.F
```

With one LUT between the RAM and a flop the best case is 5.83 ns (171 MHz). A flop
straight behind the RAM reaches 5.26 ns (190 MHz). An explicit DP16KD with its output
register (REGMODE OUTREG), tried outside the flow, is modelled at 4.10 ns and gains almost
nothing. In the whole unit the RAMs of one OR group do not sit together, and the route
from a RAM to its group's OR took 6.57 ns on seed 3.

## What limited the unit, and what we changed

The first versions did not finish routing. Router1 still had 29,600 of 36,200 arcs to
route after 16 minutes on the first version. The router's congestion maps (router2 heat
maps, diagnostic runs on seed 1) named the nets behind each step. The figures are the
overused wires after router2's first and sixth iterations.

| Step | Change | Overused wires, iteration 1 and 6 | Worst nets in the map |
|---|---|---|---|
| 1 | first version | 22,284, 7,250 | page read address (one net to 140 RAMs), lane slot selects |
| 2 | a read address copy per 8-RAM group, loaded only while that group is read; first OR stage by write queue | 20,611, 4,324 | scan pointer of the flush reader, lane slot selects (synthesis had copied the slot multiplexers into each of the four queues) |
| 3 | slot registers in each lane, header OR per lane, registered issue and free paths | 20,087, 5,613 | spread, densest around the flush reader and the OR tree's last stages |
| 4 | scan candidates from one-hot words | 21,021, 5,210 | spread, as step 3 |
| 5 | a fabric flop behind every RAM (4,480 flops) | not measured | |

Steps 2 and 3 removed the named nets from the top of the map but left the total about
where it was, so the remaining congestion is the unit's wiring as a whole rather than a
few nets. Step 4 routed on seed 3 in 25 minutes.

The flush reader alone first reached 160 MHz. Its worst paths ran from the scan
registers through a priority encoder and a 16-to-1 multiplexer into the candidate. It
reached 168 MHz with the lowest bank isolated as a one-hot word, and 212.77 MHz with the
isolation moved into the scan's own register stage.

Step 4's worst sram_clk path was a RAM output routed 6.57 ns to its group's OR. Step 5
puts a flop behind every RAM so that the OR has a full cycle of its own. It raised
sram_clk from 89.21 to about 109 MHz, but the placer does not keep the flop next to its
RAM: the worst path is now the RAM output alone, routed 5.0 ns to its own flop. Closing
this needs the RAM flops placed beside their RAMs (a placement constraint per RAM) or the
top-level floorplan, and 177 MHz needs the route under 1.4 ns.

## Not done

- Out of context the unit has no I/O to anchor it and both clocks are routed in fabric,
  which is not how the top level will see it. The placed top-level run, with the page
  RAMs of each port in its half of the die, is the check that counts.
- nextpnr times a RAM's RSTB against its write clock, so the flop that zeroes an
  unselected RAM shows up as an sram_clk to core_clk path (5.82 ns on seed 3). The reset
  acts on the read register, which runs on sram_clk. We have not checked the crossing
  bounds of the clock plan against these figures.
