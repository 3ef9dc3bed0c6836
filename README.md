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
through place and route and pack, and the planted-bug check. `.ci/run` runs these targets
side by side under one make, each with its own log in build/ci. A dry run of commit c670202 from a clean clone with an
empty HOME took 28 minutes on an otherwise idle machine (55 targets, 54 passing): the
longest targets were tb-top-directed (12 minutes), tb-top-env (11) and
unit-register-plant (11). unit-sram-test failed there only because unit-sram-test-plant
built the same cycle-level testbench at the same time ("Text file busy"); CI now runs the
plant target after it, and that fix has not had a dry run of its own. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of every area, pin plan and Murphi syntax checks |
| `make image` | pin-level image: synthesis, place and route on the committed seed, pack |
| `make model` | Murphi link and page models and their self-test (outside CI, about 5 minutes) |
| `make full-record` | whole design: synthesis, place and route with the floorplan on the committed seed and three others side by side, Fmax and hold per clock, crossing margins, unit table, and the bitstream of the committed seed when it passes (55 minutes on commit 059f2eb, 92 in release 1.2 beside the long runs) |
| `make full` | every full-size run outside CI: the above, out-of-context timing of every unit, long top-level runs, coverage, netlist smoke, four-state plant |
| `make release` | every release run from a clean checkout, each with its own log: the long top-level runs beside the whole design, coverage, netlist and four-state runs in turn, then the release record with the commit (355 minutes for release 1.2 on this machine, 73 for release 1.1 on a faster one) |

## Status

The RTL of commit 059f2eb mends four faults of release 1.2 and the two that the review of
its reset change found (design review R58 to R63): frames sent back to back no longer take
a port down, no commit waits outside the receive reset when a cable is pulled, cen_n stays
low through the all-domain reset, and every reset copy that logic keeping its state takes
as data now changes on that logic's own clock edge (reset_copy), with a structural check,
reset-domain-check, that lists the registers where it does not. Later commits change only
testbenches, documents and run records.

Met on commit 059f2eb:
- Whole design (runs/full-20261224-resets, `make full-record` from a clean clone): every
  clock meets its target on the committed seed and the three others (core_clk 116.3 to
  129.3 MHz against 100, sram_clk 136.3 to 147.7 against 133.33, reg_clk 76.9 to 86.2
  against 50, bridge_pll_clk 133.9 to 141.8 against 100, rx clocks 162.4 to 180.0 against
  150.01), hold passes on every seed (worst 0.317 ns), all 49 crossings are within their
  routed bounds (smallest margin 0.38 ns), and the committed seed packs. 41,609 LUT4 in
  synthesis (43,993 TRELLIS_COMB after packing), 44,896 FF, 182 of 208 EBRs.
- The three new top-level cases pass, each seen to fail on the RTL of release 1.2:
  back_to_back (26 runs of eight frames back to back at every phase of the cable clock),
  board_reset (board_reset_n low for 3 us in traffic) with the SRAM model now failing any
  clock edge with cen_n high in every run, and pull_commit (pulls 20 to 120 ns after a
  frame's last bit and at each commit stage). The bridge unit testbench's RESTART during
  bridge clock stops fails with the upload unit before R62's fix and a planted copy, and
  reset-domain-check lists 144 registers on release 1.2, none now outside five waived
  receive-side groups, and catches its planted copy.
- The output register models (OFS1P3DX/BX) keep their pads with the register, checked at
  every edge in tb_ecp5; Verilator had dropped their state update in some runs. The
  top-level runs take 29 to 41 % less time with them.
- The documents' four clarifications: the emulator's frame rate as an average with
  back-to-back runs allowed, packet timing (P + 5 bridge cycles, TEST at 2.49 Gb/s), the
  longer wait of a gap pass while the ports code, and which loss detector gives a
  LINK_EVENT's cause.

Not run on this RTL: `make release`, so the long top-level runs, coverage, the netlist
smoke test and the four-state plant. Their figures below are release 1.2's, of commit
6e7f769; the four-state run itself is in CI.

Release 1.2 is the release run of commit 6e7f769 (runs/release-1.2): `make release` from a
clean clone, every run on that one commit, 355 minutes on this machine; every run passed.
It adds the bring-up and self-test features.

Met in release 1.2:
- Whole design closed on the device with the bring-up logic: every clock meets its target
  on the committed seed and the three others (core_clk 121.5 to 130.2 MHz against 100,
  sram_clk 139.5 to 146.4 against 133.33, bridge_pll_clk 129.8 to 139.2 against 100,
  reg_clk 85.3 to 89.6 against 50, rx clocks 170.8 to 192.8 against 150.01), hold passes
  on every seed (worst 0.317 ns at the fast corner), all 49 crossings of the clock and
  reset plan are within their routed bounds (smallest margin 0.46 ns), and the committed
  seed packs. 41,506 LUT4 in synthesis (43,892 TRELLIS_COMB, 52.5 %, after packing),
  44,497 FF, 182 of 208 EBRs, 91 in each die half. Against release 1.1's worst seeds,
  bridge_pll_clk gains 25.0 MHz and core_clk, sram_clk, reg_clk and the receive clocks
  lose 17.6, 8.8, 17.8, 5.7 and 10.2 MHz; the known issues give why.
- Out of context, each new unit and the restructured bridge meet a third above their
  clock: the pattern source at 164.3 MHz or more against 133.33 (runs/ooc-source-20261222),
  the SRAM test engine with its controller at 191.6 MHz or more against 178
  (runs/ooc-sram-test-20261222), the status units at 277 MHz or more against 66.7
  (runs/ooc-status-20261222) and the bridge at 150.1 MHz or more against 133.33
  (runs/ooc-bridge-20261222). Those runs are on earlier commits with the same RTL of the
  unit and are not part of `make release`.
- The floorplan document gives where the bring-up logic is placed, each region's demand,
  the die-half EBR counts and the placement picture of release 1.2.
- Pin, bank and clock plan frozen, its freeze check passing with no pin changed and 23
  bad inputs caught in CI; the pin-level image places, routes and packs (CI).
- Bring-up features specified in the specification, interface specification, clock and
  reset plan and the "Board bring-up guide": clock status and frequencies, lane figures,
  pattern source, SRAM test (March C-, three backgrounds), TEST packets, command format 2
  with a CRC-16 check, scratch and LEDs. Review rows R41 to R57 are in the design review,
  each with its case.
- Built and unit-tested, each unit testbench seen to fail on faults planted in copies of
  its RTL (source 27, admission 9, SRAM engine 13, ring 16, register file 53, status 10,
  command check 7, bridge 23), all in CI.
- The command check: random misaligned pairs pass the CRC-16 check at 1.5e-05 to 1.6e-05
  against the format's 2^-16 (1.53e-05) on 2^24 pairs a kind, and R40's stale word is
  always refused by its op field (runs/command-check-20261223). This closes R40 in the
  design; the host rule of the interface specification stays.
- All 50 long runs pass: the SRAM test over every word of both devices, each background
  clean and with a planted stuck cell found at its address and element; bringup_full, the
  guide's sequence with a TEST burst of 100,000 packets at 2.200 Gb/s and none missing;
  the source at 2 M cycles/s a port for 10,000 frames on each profile, every decoded cycle
  against the model (idle and sparse at 2.0000 M cycles/s with no stall, bank-edge at
  1.82, all-toggling and random literal at 0.47 with their held cycles and stall share);
  and the 30 long runs of release 1.1.
- The top-level testbench's 20 smoke runs and 44 directed cases pass in the release's
  coverage run, among them the bring-up cases r41 to r57, whose break variants were seen
  to fail when they were written, all but r41's (known issues). Line coverage of the RTL
  by the env, smoke and directed runs is 97.1 % of 1,645 lines, with a
  reason for every one of the 48 missed lines (runs/coverage-bringup-20261223).
- The synthesised netlist passes sparse, pull, a mask apply in traffic,
  all-toggling, the pattern source through the whole path checked from pins and registers
  alone, and the SRAM test clean, with a stuck cell and with an open address line (8 of
  8); the netlist with one coder LUT inverted fails sparse.
- The four-state Icarus run shows no unknown control output in 123,445 samples after
  reset, and fails on a copy with an unreset link monitor.
- From release 1.1 and unchanged since: coded-format version 2 with the per-signal mask,
  the bit-exact C++ model and host decoder, both Murphi models passing within five minutes
  per configuration (`make model`, not run for release 1.2), the thresholds 7.83:1 (no
  stall) and 4.47:1 (SRAM limit), the hold and crossing checks with their self-tests, and
  the planted-bug check catching all four rows of its table.

Open: hardware (no code has run on a board), and the known issues below.

## Known issues

- The page stager does not finish routing out of context in 90 minutes, and the page ring
  reaches 159.9 to 161.2 MHz out of context against the 177 MHz unit goal of a third above
  sram_clk (runs/ooc-stager-20261221-outreg, runs/ooc-ring-20261221-drain). In the
  floorplanned whole design neither limits.
- The static placer's strict legaliser never returned on one or two of four seeds in each
  whole-design run with the bring-up logic until the receiver boxes grew to 37 by 55 tiles
  (runs/full-20261223-boxes). The cause we found is the ECP5 rule that the flip-flops of a
  tile share one clock and one LSR net, with receive flops whose LSR net is their own and
  a legaliser that cannot move placed clusters; nextpnr names no cell, so it is not proven
  cell by cell. On the larger boxes seed 2 still legalises more slowly than the others,
  and the flow still stops a legaliser after 20 minutes without output; on the first
  netlist with the reset copies (commit 9549f82) it stopped seed 3, while on commit
  059f2eb all four seeds legalised. Place and route takes 38 to 48 minutes a seed on
  commit 059f2eb and took 56 to 84 in release 1.2 on this machine, against 11 at release
  1.1. On commit 059f2eb the worst seeds keep 16.3 % of margin on core_clk, 2.2 % on
  sram_clk (seed 4) and 53.8 % on reg_clk; sram_clk's is the smallest margin of any clock,
  and release 1.2's worst seed kept 4.6 %.
- r41_source_committed's break (admission shown the port drained from the requests on)
  still passes with its seed, so that case's own check has not been seen to fail; the
  unit-admission plants cover the switch rule.
- The all-toggling source stalls at 1.093 M cycles/s a port, 1.26 times the bring-up
  guide's figure from the SRAM limit; the testbench's band for it is 0.7 to 1.4 times.
- A SRAM test start within 64 core cycles after the core reset that a sram reset brings is
  refused, since core quiet is held low then. Replacing a TEST burst drops a TEST packet
  chosen and not yet started, which no plant covers. The ring plant that removes the
  drain's hold during a test is not caught. The register file ignores result snapshots for
  15 reg_clk cycles after a reg reset.
- The tightest crossings are the sram reset into the core reset copy, 0.38 ns of margin
  on seed 4 of commit 059f2eb (5.12 ns against 5.5 ns), and the receive reset, which passed
  by 0.46 ns on seed 1 of release 1.2 since the link monitor's request flop sits in its
  port's half.
- The runs just past each threshold are 10,000 frames (5 ms) long, shorter than the 40 ms
  that the ring absorbs, so they show the ring level rising and no stall. A stall from
  coding worse than the bridge's rate is shown with the host slowed or paused (ring_fill,
  stall_ring), and from the SRAM limit by the all-toggling and noisy_unmasked runs.
- The release takes 355 minutes on this machine, set by bringup_full (5.0 hours) and the
  full-device SRAM runs (3.9 hours each, one background a run with the cables pulled). A
  sample of bringup_full's profile puts about a third of its time in Verilator's trigger
  evaluation and a fifth in the I/O register models; the emulator model still wakes every
  bit period while pulled.
- r46_source_late_commit cannot show at the top level that admission's wait for a drained
  port matters: in this RTL a late commit lands before the select reaches admission, so
  its break also delays the receive reset. r53_clock_sticky models a deskew PLL unlock
  only from a stopped input clock, and its frequency tolerance of 48 kHz is the
  testbench's own.
- The source_profile runs show the flush reader, not the specification's 3.664 Gb/s SRAM
  figure, limiting the coded rate (the SRAM models took 4.076 Gb/s of writes), so their
  band of 0.7 to 1.4 times the limit is loose. Sparse on both ports would fill the ring
  only after about 90 ms, longer than the 5 ms runs.
- The netlist smoke test's source run checks the source from pins and registers alone, so
  it cannot check that no cable frame is taken after the switch, and it assumes epoch 1.
- The netlist smoke test runs sparse, pull, a mask apply in traffic, all-toggling, the
  pattern source and the SRAM test clean and with two planted faults. The domain resets and the directed cases that read the uploader's internal state run on the
  RTL only. On the netlist the mask passes are placed from the pages, so an apply whose
  pass closes no page cannot run there.
- The bridge clock watch samples the bridge clock pin on sram_clk and relies on the
  bridge clock being 100 MHz (a quarter-period sample spacing). The deskew PLL's behaviour
  when its input stops has not been checked on a device.
- nextpnr-ecp5 0.11.1 prints hold only on failure, relates derived clocks with the sign
  reversed, times a 36-bit EBR's RSTB on its write clock and has no timing arc from a
  distributed RAM's write clock to its read data; the flow's hold, RAM arc and crossing
  checks work around these. Global clock skew and on-chip variation are not modelled.
- The DP16KD model's reset and output-register behaviour follows the primitive's ports; it
  has not been confirmed against the vendor's guide or silicon.
- The flush reader copies whole 256-word pages (review row R25, decided: kept). An apply
  at the hot-bank load costs 131 to 266 us of copying and no stall, but an apply to a port
  within about 270 us of its last one waits for those pages and stalls the port for about
  300 us (r25_mask_cost).
- The urgent queue is needed only at a burst load (r15_urgent_burst fails with it off);
  the steady hot-bank case passes without it.
- The estimates of the requirements' unit table are not targets: the receive port
  synthesises to about 2,200 LUTs against 2,000, the stager to about 6,900 against 3,000
  and each change detector, with its mask copies, to about 700 against 600. Of the
  bring-up units in release 1.2, the SRAM test engines take 381 and 656 LUT4 against the
  specification's 300 each, and the upload engine, bridge and registers 4,647 against
  3,500.
- A FIFO read side empties two or three of its own clock cycles after the other side's
  reset asserts (design review R63). A command already in the command FIFO can still
  execute after a bridge reset has asserted, and a down event queued in those core cycles
  is lost with the events in flight, so during a long bridge reset a port can go down and
  come up again and the host see its up event without the down event. No test covers
  these windows.
- reset-domain-check takes every clock as running, so it could not see R62 (a RESTART
  during a short bridge clock stop), which a unit-bridge case covers. It does not check
  reset release or recovery, nor reset trees slower than a clock period, and it checks a
  flop without a reset only against resets that leave some reset flop on its clock
  running. Five receive-side groups are waived with their reasons
  (tests/cases/structure/reset_as_data.txt), since the receive reset must act with
  rx_clk stopped.
- The stager unit testbench's model closed a bank's first page of an epoch without
  opening it when the bank's first frames after a core reset were idle, which the coder
  never does. The shifted reset timing of the reset copies drew that case and the model
  now opens the page at the first frame. test_burst_resets' sram-reset check counted the
  SRAM accesses at the same time step as the last legal one and now counts just after it.
- No code has run on hardware.
