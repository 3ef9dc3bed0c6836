# Netlist smoke test

We run the whole-design netlist of `full-synth` (`$(FULL_DIR)/wicket_tu.json`) in the
top-level testbench in place of the board top's RTL, against the same checks. At build
time yosys writes the netlist out as Verilog into `build/netlist/`, and Verilator compiles
it with the testbench, the board models and the host code. `make tb-top-netlist` runs
the lists in `tests/cases/netlist/smoke.txt` and `tests/cases/top/netlist.txt`.
`make tb-top-netlist-plant` runs the sparse scenario on a netlist with one LUT changed,
which must fail. Both are part of `make full`, not of CI.

## Cell models

Every cell type of the netlist takes exactly one model, by this rule: a cell that only
synthesis makes takes yosys's simulation model, and a primitive that the RTL instantiates
takes the testbench's.

| Cells | Model |
|---|---|
| LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | yosys's `common_sim.vh` and `ccu2c_sim.vh`, read from `yosys-config --datdir`/lattice at build time |
| EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, DELAYG, IDDRX2F, ODDRX1F | the testbench's models in `tb/models/ecp5/` |
| TRELLIS_IO (from BB) | the testbench's BB |
| TRELLIS_FF of the I/O cells (from OFS1P3BX, OFS1P3DX, IFS1P3BX, IFS1P3DX) | `PAD_OUTPUT_FF`, `PAD_INPUT_FF` in `pad_registers.sv`: yosys's TRELLIS_FF with the testbench's pad delay and input setup check |
| DP16KD | the testbench's `block_ram.sv` |

yosys's `cells_sim_ecp5.v` consists of the two included files above, an empty DP16KD
(ports and parameters only, no behaviour) and, unless `NO_INCLUDES` is defined,
`cells_ff.vh` and `cells_io.vh`. These last two are the synthesis mappings of OFS1P3DX,
IFS1P3DX, BB, IB and OB onto TRELLIS_FF and TRELLIS_IO, and they would define those
modules a second time. We define `NO_INCLUDES` and read the two included files, so that no
module is defined twice, and Verilator runs with `-Werror-MODDUP`, so that a second
definition stops the build.

DP16KD takes `block_ram.sv` because yosys's DP16KD has no behaviour. The same model then
serves the stager's explicit instances and the RAMs that synthesis infers, so it must
cover the settings of both. `block_ram_check.py` lists the settings of every DP16KD in
the netlist into `block_rams.md` and stops the build if a RAM has initial contents or an
inverted clock, which the model does not take. The model stops the simulation on any
other setting that it does not cover.

Synthesis maps the RTL's I/O cells onto TRELLIS_IO and TRELLIS_FF (marked `ioff_dir`). The
preparation step (`prepare.tcl`) turns TRELLIS_IO back into BB, and stops if an I/O
buffer is not bidirectional, the only kind that the RTL uses. It gives the I/O flops
the pad timing of the testbench's OFS1P3DX and IFS1P3DX, without which the SRAM would see
its forwarded clock (through ODDRX1F, with the pad delay) late against its address and
data. These are changes of cell type only, and the flops keep yosys's TRELLIS_FF logic.

## Testbench hooks

The testbench's probes into the board top must name nets of the netlist, which is flat.
The SRAM bus probes come from `probes.svh` through the `TB_SRAM0_RELEASED` and
`TB_SRAM1_RELEASED` hooks. The build defines `TB_NETLIST`, and the testbench leaves out
under it every other probe and force below `dut`: the flush reader, event FIFO and pass
watches, the domain resets, the ring and upload engine waits, the directed cases that use
them, and the reader figures and checks at the end of a run. The watch counters stay
declared and keep their initial zero. A scenario that is left out stops when it would
start, after both ports are up, with `FAILED, not in the netlist build`, and
`+require_urgent_copy` stops at time zero. Without `TB_NETLIST` the preprocessed testbench
is the same text as before the guards were added.

Without the probe on the register file's selection, the host takes an apply as switched
when it writes MASK_CONTROL, and the checker places each mask pass from the pages that the
pass closed with MASK (the top-level testbench's notes, section Checks). Only passes that
close a page can be placed, so of the mask scenarios only `mask_apply`, whose applies all
come in traffic, is built for the netlist.

These scenarios run on the RTL only.

| Scenario | Cases | Needs |
|---|---|---|
| `reset_rx0`, `reset_rx1`, `reset_core`, `reset_sram`, `reset_bridge`, `reset_reg` | the six of the smoke list, `reset_core` and `reset_bridge` of the long runs | a force on the domain's reset net |
| `gap_queued` | `r12_gap_queued`, `r18_urgent_copy` | port admission's pass state |
| `gap_cost` | `r25_gap_cost` | the pass watch and the reader's takes |
| `hot_bank`, `urgent` | `r15_hot_bank`, `r18_urgent`, `hot_bank` | the flush reader's urgent path |
| `bridge_stop` | `r8_bridge_stop` | the upload engine's state, forces on the bridge clock watch and the deskew PLL's LOCK |
| `ring_epoch`, `ring_reset`, `ring_flush` | `r19_ring_epoch`, `r20_ring_reset`, `r21_ring_flush` | the page ring's full flag and the reader's tables |
| `gap_all`, `urgent_burst`, `mask_cost` | `r17_gap_all`, `r15_urgent_burst`, `r15_urgent_burst_off`, `r25_mask_cost` | the coders' closes, the reader's copies and takes, a force on the reader's urgent candidate |
| the other mask scenarios, `noisy_unmasked`, `noisy_masked` | the other mask cases, the noisy runs | written against the pass record. Some run passes that close no page, which the pages cannot place (`noisy_masked` applies before the first frame), and some use the selection or ring watches or a domain reset |
| `bringup_sequence`, `source_rate`, `source_committed`, `source_base`, `source_pull` | the bring-up sequence, R41, R42, R44, R54, the source pull | the source watch at port admission, which opens the host's source runs and counts their frames, and for some the reads' execution at the register file |
| `sram_test_after_flush`, `stale_command`, `sram_test_resets`, `test_burst_resets`, `source_resets`, `lane_figures` | R43, R45, the resets during each bring-up operation, the lane figures | the reader's tables, or a force on a domain's reset net |

The domain resets stay on the RTL because in the netlist a force reaches only the loads
left on that name (`core_reset`, for one, is an alias assigned from another net). Every
other scenario (`idle`, `sparse`, `toggle`, `edge`, `file`,
`stall`, `stall_ring`, `ring_fill`, the cable faults, `bridge_unacked`, `pull_training`,
`pulled_reads`, `pull_each`, `mask_apply`, `sram_test` and `env`) builds for the netlist, and `sparse`,
`pull`, `toggle`, `mask_apply` and `sram_test` have been run on it.

`source_registers` is built for the netlist only (`source_registers.svh`). It runs port
0's source alone and then both ports at 2 M cycles/s on sparse N = 1, each run ended with
a deselect and a flush as the interface specification's section Pattern source asks. The
host's record of a run comes from the host's own writes and the registers. The run is
opened when select busy clears, and closed with every cycle from the base to
PORT_LAST_CYCLE, which must equal the FLUSH_DONE cycle, and PORT_FRAMES must have risen by
exactly that many frames. The checker then requires every one of these cycles in the
trace and compares it with the model's source words. The host takes the power-up epoch
from STATUS, since it cannot see the core reset end. The rate is bounded from both sides
by two PORT_FRAMES reads, each executed between its command and its answer, and
PORT_STALL_US and PORT_SOURCE_HELD must not move. Three breaks show the checks failing:
`+break=divider` runs the sources at D = 60, `+break=seed` gives the host a seed one
higher than the board's, and `+break=last_cycle` takes each run as one cycle longer.

## Runs

We synthesised the tree at f109f5a with `full-synth`'s script into its own build folder
(2 minutes) and ran `make tb-top-netlist` on it with `NETLIST_JOBS=2`. The netlist had
25,752 LUT4, 32,759 TRELLIS_FF (385 of them in I/O cells), 1,820 CCU2C, 2,377 PFUMX, 28
L6MUX21, 165 TRELLIS_DPR16X4 and 172 DP16KD (140 of the stager with OUTREG, 30 inferred
36-bit and 2 inferred 18-bit RAMs with RESETMODE ASYNC). Verilator built it in 572 s with
two jobs at `-O1` on a shared, loaded machine. The runs take the plusargs of the RTL smoke
list without `+lanes=sampled`, so the lanes reach the netlist through the pin and gearing
models. Both runs ran side by side.

| Run | Frames per port | Simulated | Wall | Speed | Result |
|---|---|---|---|---|---|
| sparse | 1,000 | 1 ms | 344.4 s | 3.08 us/s | passed, 1,000 frames decoded per port, 128 pages per port equal to the model's |
| pull | 400 | 583 us | 212.7 s | 2.74 us/s | passed, link-status low 1,196 ns after the pull, port 0 in two segments, 128 and 64 pages equal to the model's |

The RTL build of the same testbench ran the same list, two at a time beside the planted
netlist's build, in 239.8 s and 132.6 s (4.43 and 4.40 us/s), so the netlist ran 1.4 and
1.6 times slower. Both figures come from a shared machine and move with its load. With
the guards in, the RTL build passed the whole smoke list (20 runs) and the directed list
(6 runs). On the netlist build, `reset_core` and `gap_queued` stopped with the message above after
32.7 us and `+require_urgent_copy` at time zero.

After the per-signal mask we synthesised the tree at 41f173a the same way (1 minute 48 s)
and ran `make tb-top-netlist` with `NETLIST_JOBS=3`, the two added runs included. The
netlist had 28,141 LUT4, 37,130 TRELLIS_FF (385 in I/O cells), 1,853 CCU2C, 2,448 PFUMX,
219 L6MUX21, 421 TRELLIS_DPR16X4 and 180 DP16KD (148 with OUTREG). Verilator built it in
384 s with three jobs, and the four runs took 418 s side by side, three at a time, so the
target took 13 minutes 23 s. `mask_apply` is the RTL directed case on the pin lane model.

| Run | Frames per port | Simulated | Wall | Speed | Result |
|---|---|---|---|---|---|
| sparse | 1,000 | 1,064 us | 281.0 s | 3.79 us/s | passed, 128 pages per port equal to the model's |
| pull | 400 | 583 us | 150.0 s | 3.89 us/s | passed, port 0 in two segments, 128 and 64 pages equal to the model's |
| mask_apply | 1,200 | 1,556 us | 417.9 s | 3.72 us/s | passed, three mask passes per port placed from the pages for three applies, 256 and 265 pages equal to the model's, 1,074 and 980 cycles decoded with a mask in force |
| toggle | 150 | 723 us | 212.6 s | 3.40 us/s | passed, 128 pages per port equal to the model's |

The RTL build placed the passes of `mask_apply` from the pages in the same way
(`+no_pass_record`, sampled lanes) and passed, as did `toggle`. The placing itself is
checked by the checker self-test, where a stream whose board leaves a masked signal
unmasked and one whose board skips the last apply's pass both fail with passes placed
from the pages. The planted netlist was not built again.

`plant_lut.py` inverts the INIT of the LUT that feeds the lowest LUT-fed bit of the first
coder lane's packed word (`s5_packed[0]`, INIT F1F0 to 0E0F on the netlist at f109f5a).
`make tb-top-netlist-plant` built the planted netlist in 616 s, and its sparse run failed
in the checker after 399.3 s with 74 errors, as it must. The 32 page words of port 0 that
the checker lists differ from the model's in bit 0 only, no frame of port 0 decodes, and
port 1 stays clean.

```
ERROR sparse: port 0 epoch 1 bank 12 page 0 (packet 2) word 4 is 8c84ac4a, the model 8c84ac4b
sparse: port 0 sent 1000 frames, 1000 required, 0 decoded in 0 segments over 1 epochs, 128 pages compared with 128 model pages
sparse: port 1 sent 1000 frames, 1000 required, 1000 decoded in 1 segments over 1 epochs, 128 pages compared with 128 model pages
```

With the bring-up logic in, we ran `make tb-top-netlist tb-top-netlist-plant` with
`NETLIST_JOBS=3` on 61f9d51. The target took 43 minutes 58 s on a shared, loaded machine.
Synthesis and the two conversions took about 3 minutes, Verilator built the netlist in
528 s and the planted netlist in 575 s, and the eight runs took 1,045 s, three at a time.
The netlist had 34,322 LUT4, 44,497 TRELLIS_FF (393 in I/O cells), 2,752 CCU2C, 2,797
PFUMX, 30 L6MUX21, 420 TRELLIS_DPR16X4 and 182 DP16KD (152 with OUTREG).

| Run | Simulated | Wall | Speed | Result |
|---|---|---|---|---|
| sparse | 1,064 us | 319.0 s | 3.34 us/s | passed, 128 pages per port equal to the model's |
| pull | 583 us | 190.5 s | 3.06 us/s | passed, port 0 in two segments |
| mask_apply | 1,554 us | 467.9 s | 3.32 us/s | passed, 256 and 264 pages equal to the model's, 1,074 and 979 cycles decoded with a mask in force |
| toggle | 723 us | 224.6 s | 3.22 us/s | passed, 128 pages per port equal to the model's |
| source_registers | 1,539 us | 380.8 s | 4.04 us/s | passed, see below |
| sram_test_clean | 1,097 us | 319.4 s | 3.44 us/s | passed, SRAM_TEST_STATUS 0x02, 0x12 and 0x22, 5,120 writes and reads per device and background |
| sram_test_stuck_cell | 1,104 us | 315.6 s | 3.50 us/s | passed, first failure device 0 address 0x2A5 element 1 with bit 7 wrong, 3, 2 and 2 errors |
| sram_test_open_address | 1,103 us | 344.9 s | 3.20 us/s | passed, first failure device 1 address 0x200 element 1 with every bit wrong, 2,048, 2,048 and 4,096 errors |

In `source_registers` PORT_FRAMES rose by 605, 604 and 605 frames between reads 301.8 to
302.8 us apart, 2.00 M cycles/s within the bounds, with no stall and no held cycle. The
runs took 623 (port 0 alone), 671 and 679 cycles (both ports), each equal to the rise of
PORT_FRAMES over the run, and the FLUSH_DONE cycles equalled PORT_LAST_CYCLE. All 1,294
source cycles of port 0 and 679 of port 1 were decoded and compared with the model's
source words, and 192 and 128 pages were equal to the model's. An earlier netlist of the
working tree on 9e542a7 gave the same figures. On earlier netlists of that working tree
the three breaks failed as they must: `+break=divider` with 3 errors, PORT_FRAMES up by
504 in 301.8 to 302.6 us, `+break=seed` with 2,165 errors from the checker's comparison,
the first at the base cycle (`decoded 1f9e3779a6, the source's word
209e377999`), and `+break=last_cycle` with 10 errors, PORT_FRAMES one short of each run and the extra
cycle missing from the trace. The break runs took 387 s, 352 s and 997 s, the last because
the drain waits its full limit for a cycle that never comes. `sram_test_stuck_cell` with
`+break=expect_other` failed there too, on the first failure at 0x2A5 where 0x2A6 was
expected.

The testbench's `sram_test` changed while the target ran, and the runs above took it from
before the change. Built again on the same netlist with the changed testbench, the four new
runs passed again with the same figures, in 417.8 s, 324.1 s, 354.3 s and 304.8 s three at
a time.

The planted netlist's sparse run failed again in the checker after 314.3 s with 74 errors,
`plant_lut.py` having inverted the same LUT (INIT F1F0 to 0E0F). Port 0 decodes nothing,
and its page words differ from the model's in bit 0 only:

```
ERROR sparse: port 0 epoch 1 bank 12 page 0 (packet 2) word 6 is 8c84ac4a, the model 8c84ac4b
sparse: port 0 sent 1000 frames, 1000 required, 0 decoded in 0 segments over 1 epochs, 128 pages compared with 128 model pages
```
