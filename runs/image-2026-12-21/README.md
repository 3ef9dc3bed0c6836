# Pin-level image, first place and route

Built from the image sources that were then committed as f1de190, with Yosys 0.69+post (read_slang
front end), nextpnr-ecp5 0.11.1 and ecppack from Project Trellis 1.4-12-ge821bcb. The run is
`make image-pack`: synthesis, place and route on the committed seed 1 with the static
placer and `constraints/wicket_tu.lpf` alone, the report check, the placement drawing and
the pack. It takes about 20 s, and the bitstream packs.

## What the image holds

Every port of `wicket_tu_top` has its I/O cell, and all I/O registers are packed into the
I/O logic (132 IOLOGIC on the sides, 79 SIOLOGIC on the top and bottom). The logic behind
them is a placeholder: a receive clock check, a beat counter and a lane signature per cable
brought to core_clk by a toggle handshake, a ZBT exerciser per SRAM that writes a counter
pattern by blocks of 256 words and reads it back, a one-word bridge loopback and the LEDs.

| Interface | I/O cells |
|---|---|
| Cable lanes | DELAYF and IDDRX2F per lane, ECLK from ECLKSYNCB, SCLK from CLKDIVF `DIV="2.0"` |
| Cable clock | no delay, dedicated route from PCLKT6_0 or PCLKT3_0 to the bank ECLKSYNCB |
| Credit and link | LVDS outputs, OFS1P3DX on core_clk |
| SRAM address, ADV/LD | OFS1P3DX on sram_clk |
| SRAM controls, byte writes | OFS1P3BX on sram_clk, preset so that a reset deselects the SRAM |
| SRAM data | OFS1P3DX, OFS1P3BX tristate register, BB, DELAYG of 64 taps, IFS1P3DX |
| SRAM clock | ODDRX1F with D0 = 0 and D1 = 1 |
| Bridge data, byte enables | OFS1P3DX, OFS1P3BX tristate register, BB, IFS1P3DX on bridge_pll_clk |
| Bridge strobes, status | OFS1P3BX and IFS1P3BX on bridge_pll_clk |
| Bridge chip reset | OFS1P3DX on reg_clk, since the bridge chip supplies bridge_clk |

The SRAM clock rises at the falling edge of sram_clk, so address, controls and write data
are centred on the SRAM edge with 3.75 ns on each side, less the skew between the ODDRX1F
and OFS1P3 paths. Read data is captured at the rising edge behind the fixed input delay,
as the SRAM timing budget of the interface document sets it. The exerciser expects read
data four sram_clk cycles after its command register, which assumes that the SRAM drives
read data after its second clock edge following the address, and gives write data two
cycles after the write command. It leaves one idle cycle between the last write and the
first read of a block, and holds oe_n low only while it reads.

## Results

```
Info: Max frequency for clock       '$glbnet$sram_clk': 160.33 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock        '$glbnet$rx1_clk': 274.88 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock        '$glbnet$rx0_clk': 308.83 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock       '$glbnet$core_clk': 206.53 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$bridge_pll_clk': 345.18 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock        '$glbnet$reg_clk': 273.97 MHz (PASS at 50.00 MHz)
```

| Resource | Used | Available |
|---|---|---|
| LUT4 (TRELLIS_COMB) | 549 | 83,640 |
| FF in fabric (TRELLIS_FF) | 879 | 83,640 |
| EBR (DP16KD) | 0 | 208 |
| I/O (TRELLIS_IO) | 220 | 365 |
| PLL (EHXPLLL) | 2 | 4 |

Fmax in MHz on the committed seed and three others, same netlist:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | 206.5 | 223.3 | 185.2 | 208.5 |
| sram_clk | 133.33 | 160.3 | 154.8 | 171.2 | 183.6 |
| reg_clk | 50 | 274.0 | 369.6 | 304.8 | 342.4 |
| bridge_pll_clk | 100 | 345.2 | 335.5 | 358.6 | 351.3 |
| rx0_clk | 150 | 308.8 | 309.3 | 275.0 | 292.0 |
| rx1_clk | 150 | 274.9 | 311.5 | 275.9 | 277.0 |

The sram_clk limit is the exerciser's 36-bit read compare, from the input registers to the
error flag. After routing, the crossings between clock domains are at most 1.6 ns (core
to rx), 1.1 ns (rx to core) and 1.6 ns (sram to reg).

## Placement

![placement](placement.png)

Colours: blue LUTs, green flip-flops, yellow I/O (their I/O logic is hidden under them),
red clock buffers, white PLLs. The system PLL is placed at EHXPLL_UR beside `osc_clk` and
the deskew PLL at EHXPLL_UL beside `bridge_clk`. Each cable's ECLKSYNCB and CLKDIVF sit
in its own bank (ECLKSYNC0 and CLKDIV0 of banks 6 and 3), and both edge clocks use ECLK0.
The receive clocks take the side DCCs and the four PLL clocks take the top DCCs. The
exercisers sit in the upper corners beside their SRAMs, the cable logic in the lower half
and the bridge loopback along the top edge.

## Problems and fixes

- The first image captured SRAM read data at the falling edge in an IDDRX1F, with data
  out through ODDRX1F. The interface document then fixed the capture at the rising edge
  behind a 1.6 ns input delay, so the data pins now use OFS1P3DX, a DELAYG of 64 taps and
  IFS1P3DX, all in the plain register mode of the I/O logic. The configuration carries
  `DELAY.DEL_VALUE` 64 on the 72 data pins.
- read_slang stopped with 20 errors on the parameter overrides of EHXPLLL, because
  blackboxes loaded by `read_verilog -lib` reach it without their parameters (a small
  case with CLKDIVF failed the same way). The flow now
  gives the ECP5 blackbox file to read_slang with `--empty-blackboxes` and keeps
  `read_verilog -lib` only for the cells that the image instantiates without parameters.
- The pin plan constrains the clocks by the names of the clock plan, and the first image
  used its own names for the edge clocks and the bridge clock.

| | nextpnr warnings | Clock constraints matched |
|---|---|---|
| Before (`cable0_io.eclk`, `bridge_local_clk`) | 3, "ignoring clock constraint" | 9 of 12 |
| After (`rx0_eclk`, `rx1_eclk`, `bridge_pll_clk`) | 0 | 12 of 12 |

The edge clocks are now exported by `cable_io` (`rx_eclk`) so that the top-level net
carries the planned name. The report check fails on that warning.

The report check was seen to fail on a real report whose sram_clk Fmax was edited to
126 MHz (`FAIL: sram_clk reaches 126.00 MHz against 133.33 MHz`, exit 1). `make
image-selftest` runs it and the placement drawing on passing cases and on twelve broken
variants. With the Fmax comparison removed from a copy of the check, the self-test
failed as it should (`report check accepts a report with slow`).

## Not checked

- Hold. nextpnr-ecp5 0.11.1 reports setup only.
- The 300 MHz edge clocks clock only I/O logic, so they have no Fmax line, and nextpnr
  does not time the IDDRX2F capture.
- No board has run this image, and nextpnr does not time the fixed input delay.
- The read latency of 4 and the bridge capture delay of 3 cycles follow from the SRAM and
  bridge behaviour that we assumed. The placeholder logic has no testbench in the
  repository.
- The bridge clock watchdog of the clock plan is not in the image. The bridge domain is
  held in reset only while its PLL is unlocked.
