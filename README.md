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
| doc/specification.rst | design, coded format, units, budgets, resets |
| doc/interface.rst | cable, SRAM and bridge interfaces, packets, registers |
| doc/pinout.rst | pin, bank and VCCIO plan |
| doc/clocks.rst | clocks, PLL settings, resets, clock crossings |
| doc/design_review.rst | review findings with their fixes and tests |

## Build and test

The tools are the open ECP5 flow (Yosys, nextpnr-ecp5, ecppack), Verilator, Icarus
Verilog, g++ and Python 3. The test command, which CI runs, is

    make test

Other targets: `make lint`, `make image` (pin-level image through synthesis, place and
route and pack), `make model` (protocol models, run outside CI), `make full` (full-size
runs, outside CI).

## Status

Work in progress; see the known issues below.

## Known issues

- The data path RTL is not built yet.
