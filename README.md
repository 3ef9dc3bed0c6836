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
| doc/clocks.rst | clocks, PLL settings, resets, clock crossings and their routed-delay bounds, hold |
| doc/floorplan.rst | the whole design's floorplan: regions, fixed page RAM sites, EBR split |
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
environment, smoke and directed runs, the four-state run, the pin plan freeze check, the
hold and crossing check self-tests, synthesis of the whole design, the pin-level image
through place and route and pack, and the planted-bug check. On this machine (15 cores)
it takes about 20 minutes from a clean clone (37 targets, commit 442c3dd). Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of every area, pin plan and Murphi syntax checks |
| `make image` | pin-level image: synthesis, place and route on the committed seed, pack |
| `make model` | Murphi link and page models and their self-test (outside CI, about 5 minutes) |
| `make full-record` | whole design: synthesis, place and route with the floorplan on the committed seed and three others side by side, Fmax and hold per clock, crossing margins, unit table, and the bitstream of the committed seed when it passes (about 20 minutes) |
| `make full` | every full-size run outside CI: the above, out-of-context timing of every unit, long top-level runs, coverage, netlist smoke, four-state plant |
| `make release` | every release run from a clean checkout, each with its own log: the long top-level runs beside the whole design, coverage, netlist and four-state runs in turn, then the release record with the commit (about two hours) |

## Status

The figures below come from the runs named with them. The whole-design figures come from
commit 5c0d651, whose RTL, constraints and flow are those of this commit; only the
crossing check's map, documents, models and testbenches changed since.

Met:
- Whole design closed on the device (runs/full-20261221-floorplan): with the floorplan,
  every clock meets its target on the committed seed and the three others (sram_clk 133.5
  to 143.7 MHz against 133.33, core_clk 119.6 to 135.4 against 100, rx clocks 187 to
  215 against 150), hold passes on every seed (worst 0.317 ns at the fast corner), every
  crossing of the clock and reset plan is within its routed bound, and the committed seed
  packs. 31,650 LUT4 (38 %), 32,374 FF, 172 of 208 EBRs.
- Pin, bank and clock plan frozen. The freeze check compares the LPF, the pinout table and
  the top-level ports, and its self-test shows 23 bad inputs caught.
- Pin-level image: every board port with its I/O cell places, routes and packs; every clock
  meets its target on the committed seed and three others (runs/image-2026-12-21).
- Coded format, bit-exact C++ model and host decoder, with the rule for a START page of a
  repeated epoch; 81 unit tests written from the format pass; compression figures in
  runs/compression-20261221 (no-stall threshold 7.8:1, SRAM limit 4.4:1).
- Both Murphi protocol models pass within five minutes; the findings are in the
  specification (Protocol models).
- Every unit has its own unit testbench, the DP16KD simulation model and the bridge clock
  watch included.
- The top-level testbench passes its 20 smoke runs and the directed cases of review rows
  R5, R8, R9, R12 and R18 and a pull of each cable alone. Every page received is compared
  bit for bit with the model and every decoded cycle with the stimulus.
- Long runs with figures measured by the testbench (runs/tb-long-20261221, on working
  trees of this day before the last ring changes): 2.0000 M cycles/s a port with no
  credit drop, SRAM writes 3.54 Gb/s with the drain at 2.07 Gb/s at once, the ring filled
  to 8,192 pages with credit held and recovery, the hot bank at 11.8:1 without a stall,
  pull and dead clock caught in 1.2 us and 0.7 us.
- The full-ring cases of review rows R19, R20 and R21 pass on the RTL of 5c0d651
  (runs/tb-ring-20261221).
- Line coverage of the RTL by the env, smoke and directed runs: 94.6 % with a reason for
  every missed line (runs/coverage-20261221, on a working tree of this day).
- The synthesised netlist of the RTL of 5c0d651 passes the sparse and pull smoke runs
  against the same checks (tb-top-netlist), and a netlist with one coder LUT inverted
  fails the sparse run (tb-top-netlist-plant).
- The four-state Icarus run shows no unknown control output after reset, and fails on a
  copy with an unreset link monitor.
- Hold is timed on every seed by the flow's own check, which agrees with nextpnr's
  arrivals and fails on three planted cases and twelve broken reports.
- The planted-bug check catches all four rows of its table, one of them in the flow.

Open (see the known issues):
- Release 1.0: the release target exists, but its runs (whole design, all long runs,
  coverage, netlist smoke, four-state) have not been run together on one commit.
- The long stall_ring run fails and four long runs have not finished (see the known
  issues).
- Out-of-context timing of the page stager and page ring against the unit goal.

## Known issues

- The page stager does not finish routing out of context in 90 minutes, and the page ring
  reaches 159.9 to 161.2 MHz out of context against the 177 MHz unit goal of a third above
  sram_clk (runs/ooc-stager-20261221-outreg, runs/ooc-ring-20261221-drain). In the
  floorplanned whole design neither limits, but sram_clk passes by only 0.1 % on seed 4;
  the worst path runs from the flush reader's output counters to the ring writer's output
  register, 6.0 ns of its 7.5 ns in routing.
- The SRAM-limit run reached 3.54 Gb/s of writes, 93 % of the 3.8 Gb/s figure, and no run
  sits just below either threshold.
- Of the long versions of the smoke scenarios (runs/tb-long-20261221-smoke), eight pass,
  stall_ring fails (a STATUS read under a bridge throttled to a tenth of its rate found
  no answer within the testbench's 100 us limit; not traced), and idle, sparse, toggle and
  stall did not finish in the session.
- The netlist smoke test runs the scenarios that need no probe below the board top. The
  domain resets and the directed cases that read the uploader's internal state run on the
  RTL only, and of the others only sparse and pull have been run on the netlist.
- The bridge clock watch samples the bridge clock pin on sram_clk and relies on the
  bridge clock being 100 MHz (a quarter-period sample spacing). The deskew PLL's behaviour
  when its input stops has not been checked on a device.
- nextpnr-ecp5 0.11.1 prints hold only on failure, relates derived clocks with the sign
  reversed and times a 36-bit EBR's RSTB on its write clock; the flow's hold check and
  RAM arc check work around these. Global clock skew and on-chip variation are not
  modelled.
- The DP16KD model's reset and output-register behaviour follows the primitive's ports; it
  has not been confirmed against the vendor's guide or silicon.
- The flush reader copies whole 256-word pages (review row R25). A gap pass of 64 nearly
  empty pages beside a 12:1 port stalled that port for 0 us, so it stays as built.
- The top-level hot-bank case also passes with the urgent candidate forced off, so it does
  not show that the urgent queue is needed at that load.
- The receive port synthesises to 2,213 LUTs against 2,000 in the specification's table,
  and the stager to about 6,500 against 3,000 in the requirements' table; the estimates are
  not targets.
- The per-signal mask of the change detectors is not built.
- No code has run on hardware.
