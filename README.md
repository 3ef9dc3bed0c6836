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
it takes 15 minutes from a clean clone on an otherwise idle machine (37 targets, commit
feab8c0), and 23 minutes on commit 1b31a5f while place and route and the release runs
shared the machine. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of every area, pin plan and Murphi syntax checks |
| `make image` | pin-level image: synthesis, place and route on the committed seed, pack |
| `make model` | Murphi link and page models and their self-test (outside CI, about 5 minutes) |
| `make full-record` | whole design: synthesis, place and route with the floorplan on the committed seed and three others side by side, Fmax and hold per clock, crossing margins, unit table, and the bitstream of the committed seed when it passes (about 20 minutes) |
| `make full` | every full-size run outside CI: the above, out-of-context timing of every unit, long top-level runs, coverage, netlist smoke, four-state plant |
| `make release` | every release run from a clean checkout, each with its own log: the long top-level runs beside the whole design, coverage, netlist and four-state runs in turn, then the release record with the commit (72 minutes for release 1.0) |

## Status

Release 1.0 is the release run of commit 9185f96 (runs/release-1.0): `make release` from a
clean clone, every run on that one commit. The figures below come from it unless another
run is named. Later commits change only comments, documents and run records.

Met:
- Whole design closed on the device: with the floorplan, every clock meets its target on
  the committed seed and the three others (sram_clk 137.8 to 149.5 MHz against 133.33,
  core_clk 107.5 to 115.3 against 100, rx clocks 193 to 214 against 150, bridge_pll_clk
  127 to 138 against 100), hold passes on every seed (worst 0.317 ns at the fast corner),
  every crossing of the clock and reset plan is within its routed bound (smallest margin
  1.11 ns), and the committed seed packs. 31,722 LUT4 (38 %), 32,388 FF, 172 of 208 EBRs.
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
- The top-level testbench passes its 20 smoke runs and 7 directed cases (review rows R5,
  R8, R9, R12, R18, R26 and a pull of each cable alone). Every page received is compared
  bit for bit with the model, every decoded cycle with the stimulus, and every FLUSH_DONE
  with the last committed cycle.
- All 27 long runs pass, each with the figures that the testbench measures:
  - 2.0000 M cycles/s a port with no credit drop at 8.1:1 (rate_no_stall), and still none
    with demand a little above the bridge's rate over 10,000 frames (rate_past_threshold,
    the ring absorbing 30,000 pages/s);
  - SRAM writes of 3.537, 3.684 and 3.841 Gb/s with the drain at 2.07 to 2.08 Gb/s and
    the bridge at 2.08 to 2.09 Gb/s at once, the ring level rising at their difference,
    no stall (sram_limit, sram_limit_high, sram_past_limit);
  - the ring filled to 8,192 pages, credit held on both ports, recovery when the host
    acknowledges (ring_fill), and the ring filled under a bridge at a tenth of its rate
    with STATUS read every 50 us (stall_ring);
  - the hot bank at about 12:1 without a stall (hot_bank, r15_hot_bank), urgent pages
    taken ahead of waiting ones (r18_urgent), the full-ring cases R19 to R21;
  - a pulled cable caught in 1.2 us and a dead clock in 0.7 us, a gap in that port only and
    retraining in 30 us without reconfiguration (pull, dead_clock, chatter, crc);
  - the long versions of idle (140,000 frames), sparse, toggle, edge and stall, the resets
    and the lane model comparison.
- Line coverage of the RTL by the env, smoke and directed runs: 94.7 %, with a reason for
  every missed line.
- The synthesised netlist passes the sparse and pull smoke runs against the same checks,
  and a netlist with one coder LUT inverted fails the sparse run.
- The four-state Icarus run shows no unknown control output after reset, and fails on a
  copy with an unreset link monitor.
- Hold is timed on every seed by the flow's own check, which agrees with nextpnr's
  arrivals and fails on three planted cases and twelve broken reports.
- The planted-bug check catches all four rows of its table, one of them in the flow.

Open (see the known issues): out-of-context timing of the page stager and page ring
against the unit goal, the per-signal mask, and hardware.

## Known issues

- The page stager does not finish routing out of context in 90 minutes, and the page ring
  reaches 159.9 to 161.2 MHz out of context against the 177 MHz unit goal of a third above
  sram_clk (runs/ooc-stager-20261221-outreg, runs/ooc-ring-20261221-drain). In the
  floorplanned whole design neither limits; sram_clk passes by 3.3 % on seed 4.
- core_clk passes by 7.5 % on seed 3 of the release run. Its worst path runs from port 1's
  link monitor into the receiver box: the floorplan's pattern for the receive reset
  synchronisers also takes link monitor cells that yosys named after the synchroniser's
  input net, and puts them beside the cable pins. A pattern limited to the synchroniser's
  own flops gives receiver boxes of equal content (the floorplan script's own counts; that
  trial was stopped before placement finished, for another fault), and is not in this
  release.
- The runs just past each threshold are 10,000 frames (5 ms) long, shorter than the 40 ms
  that the ring absorbs, so they show the ring level rising and no stall. A stall from
  coding worse than the bridge's rate is shown only with the host slowed or paused
  (ring_fill, stall_ring), and one from the SRAM limit by the all-toggling runs.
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
