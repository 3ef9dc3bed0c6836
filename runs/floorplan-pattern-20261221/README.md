# Whole design: receive reset pattern of the floorplan narrowed

The floorplan put every cell whose name began with a receive reset synchroniser into its
receiver box beside the cable pins. Yosys names the logic in front of a synchroniser's
input after that input, so about 100 link monitor cells of each port
(`rxN_reset_sync.async_reset_*`) were pulled next to the pins, and port 1's link monitor
was the core_clk limit of release 1.0 (107.5 MHz on seed 3). The receiver box now takes
only the synchroniser's own flops (`rxN_(fifo_)reset_sync.(chain|reset)_`), and the logic
in front of them goes to its port's half with the rest of the link monitor.

We ran `make full-record` from a clean clone of commit 1a85c26 with the new
`scripts/floorplan/floorplan.py` and crossing map copied in, four seeds side by side, one
core each. The RTL is that of release 1.0 (commit 9185f96); only documents changed
between them. All four seeds placed the same netlist (checksum 818b7a72fdfbdffd).

| Clock | Target | Release 1.0, seeds 1 to 4 | This run, seeds 1 to 4 |
|---|---|---|---|
| core_clk | 100 | 107.5 to 115.3 | 142.0 to 145.8 |
| sram_clk | 133.33 | 137.8 to 149.5 | 124.1 to 144.6 |
| reg_clk | 50 | 126 to 130 | 123.2 to 127.5 |
| bridge_pll_clk | 100 | 127 to 138 | 129.4 to 145.1 |
| rx0_clk, rx1_clk | 150 | 193 to 214 | 189.2 to 212.3 |

core_clk gains 32 % on its worst seed. Its worst paths are now the detector's prior-cycle
store output (seeds 1 and 4, 6.9 ns, of which 4.3 ns is the EBR's clock to output) and the
CLKDIVF reset pulse into the port 1 receive reset logic (seeds 2 and 3, 7.0 ns).

sram_clk misses on seeds 2 (131.6 MHz) and 3 (124.1 MHz). The worst path of seed 3 runs
from the drain reader's descriptor push through controller 1's write FIFO count, the ring
writer's accept and page_done, and back to controller 0's write FIFO push: four LUTs and
6.8 ns of routing between the ring's units, which sit unconstrained between the top row
and the die's centre. The ring was not in any region in release 1.0 either, so this is
placement spread, not a change of the logic.

```
core_clk             145.62 MHz  target  100.00 MHz  PASS    (seed 1)
sram_clk             124.08 MHz  (FAIL at 133.33 MHz)        (seed 3)
  routing  2.36  2.75 Net ...page_ring.reader.descriptor_push... (77,14) -> (66,39)
  routing  1.57  5.00 Net ...page_ring.writer.accept (66,39) -> (75,14)
  routing  1.87  7.05 Net ...page_ring.page_done (75,14) -> (66,40)
```

Hold passes on every seed (worst 0.317 ns, sram_clk). The crossing check failed on every
seed only because the clock and reset plan already lists the mask's three crossings,
which this RTL does not have. Every other crossing is within its bound (smallest margin
0.83 ns, core to rx1 on seed 3). `placement.png` is seed 1.

Next: the ring writer's accept and page_done chain is to be registered, or the ring given
a region at the top centre, before the mask's closure run.
