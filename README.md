# wicket-tu

wicket-tu is the trace uploader of an emulator host-interface board built on a Lattice
LFE5U-85F (speed grade 8, 756-ball caBGA). Two cables of 16 LVDS lanes at 600 Mb/s bring
4,096-signal probe words at 2 M cycles/s. The design XORs each word with the previous one,
codes every 64-signal bank as an idle run, a sparse position list or a literal, stages a
double-buffered page per bank, buffers pages in two ZBT SRAMs and drains them with cycle
stamps to a host over a 32-bit USB FIFO bridge. Credit and link-status pairs stop the
emulator when coding falls behind, so no cycle is lost or repeated.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | design, coded format, units, budgets, resets, protocol model findings, verification plan |
| doc/interface.rst | cable, SRAM and bridge interfaces with timing budgets, packets, registers |
| doc/pinout.rst | pin, bank and VCCIO plan (tables generated from scripts/pinplan/wicket_tu.pins) |
| doc/clocks.rst | clocks, PLL settings, resets, clock crossings and their routed-delay bounds |
| doc/design_review.rst | review findings with their fixes and covering tests |
| doc/planted_bugs.rst | the planted-bug check and its table |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: board top, I/O cells, clocking, receivers (rx/), core units (core/), SRAM ring (sram/), bridge and registers (bridge/, reg/), crossing library (lib/), pin-level image logic (image/) |
| model/ | bit-exact C++ coder model, host decoder and tools; Murphi protocol models (murphi/) |
| tb/ | unit testbenches (unit/), the top-level testbench (top/), ECP5 primitive, emulator, ZBT and bridge models (models/) |
| tests/ | model unit tests (model/), test inputs the project writes (cases/), the planted-fault table (planted/), known misses |
| flow/ | synthesis and place-and-route scripts: pin-level image, whole design (full/), out of context (ooc/) |
| constraints/ | the LPF, generated from the pin plan |
| runs/ | records of runs that decided something, with report excerpts and placement pictures |

## Build and test

The tools are the open ECP5 flow (Yosys with read_slang, nextpnr-ecp5, ecppack), Verilator,
Icarus Verilog, rumur, g++ and Python 3. The test command, which CI runs through `.ci/run`, is

    make test

It runs lint, the model and decoder tests, every unit testbench, the top-level testbench's
environment and smoke runs, the pin plan freeze check, synthesis of the whole design, the
pin-level image through place and route and pack, and the planted-bug check. On this
machine (15 cores) it takes about 21 minutes, half of it in the top-level smoke runs.
Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of every area, pin plan and Murphi syntax checks |
| `make image` | pin-level image: synthesis, place and route on the committed seed, pack |
| `make model` | Murphi link and page models and their self-test (outside CI, about 5 minutes) |
| `make full` | full-size runs outside CI: whole-design place and route on four seeds, out-of-context timing of every unit, long top-level runs, coverage, compression figures |

## Status

The figures below come from the runs named with them. The README describes the commit
that carries it; the whole-design figures come from commit cc9de4c, whose RTL differs from
this one only in the fixes that the top-level testbench brought (credit level, bridge chip
reset, SRAM pad resets, the flush reader's extra read register).

Met:
- Pin, bank and clock plan frozen. The freeze check compares the LPF, the pinout table and
  the top-level ports, and its self-test shows 23 bad inputs caught.
- Pin-level image: every board port with its I/O cell places, routes and packs; every clock
  meets its target on the committed seed and three others (runs/image-2026-12-21).
- Coded format, bit-exact C++ model and host decoder; 73 unit tests written from the format
  pass; compression figures for the four activity classes in runs/compression-20261221
  (no-stall threshold 7.8:1, SRAM limit 4.4:1).
- Both Murphi protocol models pass within five minutes; the findings are in the
  specification (Protocol models).
- Every data path unit exists at full size with its own unit testbench. Out-of-context
  timing meets its target for the compactor (256 to 261 MHz against 133), the receiver
  (208 to 214 MHz against 200), a coder port (149 to 153 MHz against 133), the link monitor
  (221 MHz against 133), the upload unit (144 to 157 MHz against 133) and the stager's core
  side (154 to 158 MHz against 133).
- The self-checking top-level testbench passes its 20 smoke runs against the integrated
  design: idle, sparse, all-toggling, bank-edge and file stimulus, emulator stalls, pulled
  cable, dead and chattering clocks, CRC error, cycle jump, stuck lane, each domain reset
  alone with an access in the first cycle after it, and a bridge reset with unacknowledged
  pages. Every page received is compared bit for bit with the model and every decoded cycle
  with the stimulus.
- The whole design has been placed and routed on four seeds (runs/full-20261221): 30,845
  LUT4 of 83,640, 172 EBRs of 208; every listed clock crossing is within its routed-delay
  bound.
- The planted-bug check catches all four rows of its table, one of them in the flow.

Open (see the known issues):
- Timing closure of the whole design.
- The long top-level runs (rates at the thresholds, full ring), coverage, the netlist smoke
  test, the four-state Icarus run and the other release runs.

## Known issues

- The whole design does not meet timing on any seed (runs/full-20261221): sram_clk reaches
  105 to 110 MHz against 133.33 and core_clk 90 to 107 MHz against 100; rx0_clk missed on
  one seed. The worst sram_clk paths run from page RAM outputs to the flush reader's OR
  tree, the worst core_clk path from port admission to the skid buffer's read side, both
  mostly routing. Next steps: a floorplan that keeps each port's coder and skid beside its
  page RAMs (the first trial did not finish legalising in 67 minutes), and the RAM output
  registers. nextpnr-ecp5 exits with an error on a missed clock, so the whole design is not
  packed; CI packs the pin-level image.
- sram_clk out of context: the page ring reaches 160 MHz and the page stager 108 to
  110 MHz against the 177 MHz goal (runs/ooc-ring-20261221, runs/ooc-stager-20261221).
- The stager holds page words 0 to 2 in 12 header RAMs, so the design uses 172 EBRs
  against the plan's 162, and the stager's LUT count is about 6,850 against the 3,000
  estimate. The flush reader copies whole 256-word pages; trimming happens only at the
  drain (review row R25, open).
- The decoder restarts a port on an epoch change but not on a START page of a repeated
  epoch (review row R22); 256 core resets without a page in between would fool it.
- The bridge clock watch (bridge reset when bridge_clk stops for 2 us) is specified but not
  built; the bridge domain is reset while its deskew PLL is unlocked.
- Hold timing is not reported by nextpnr-ecp5 0.11.1 and is unchecked.
- The smoke runs simulate at 3 to 5 us per second, so they take about half of CI's time.
- The per-signal mask of the change detectors is not built.
- No code has run on hardware.
