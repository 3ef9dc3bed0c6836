# Top-level testbench

The board top runs in Verilator (`--timing`, 1 ps resolution) between behavioural models of
everything on the board: an emulator per cable, a ZBT SRAM per SRAM port and the USB FIFO
bridge chip with its host. The ECP5 primitives that the RTL instantiates are modelled in
`tb/models/ecp5/`. The host code in `tb_host.cpp` runs inside the simulation through DPI.
It makes the emulators' frames from the model's stimulus generator, parses every upstream
word, feeds the host decoder and, at the end, checks the run against the coder model.

## Checks

At the end of a run we compare three things.

- Every cycle of the decoded traces equals the frame the emulator sent for that cycle, and
  every frame sent whole outside a fault window is in the trace. A cycle decoded twice, one
  never sent, or one sent with a bad CRC fails the run.
- Every page packet received equals, word for word, the page that the coder model makes
  from the same frames, gap passes and final flush pass. After the flush every page of the
  model must have arrived. With no trace decoded, the model is fed every frame sent whole,
  so a broken page is still named.
- The number of trace segments per port, the link-status drops at the pins, the LINK_EVENT
  down packets, the FLUSH_DONE cycle and the bus checks of the SRAM, bridge and I/O cell
  models.

The host writes ACK every 20 us with the last page received in order. At the end it waits
for the last sent cycle to be committed, requests a flush and waits for both FLUSH_DONE
packets. These come ahead of the pages that the pass closed, which the flush reader copies
at about 2 us a page, so the host then waits until it holds and has acknowledged every page
written to the ring and no further page is written in the next 10 us.

## Models

| Model | Behaviour |
|---|---|
| EHXPLLL | outputs from the measured CLKI period and the dividers, CLKOP in phase with CLKI, LOCK after 64 steady periods, lost when CLKI stops |
| ECLKSYNCB | STOP taken while the input is low |
| CLKDIVF | divide by 2, RST holds the output low |
| DELAYF, DELAYG | 128 steps of 25 ps, LOADN loads DEL_VALUE, MOVE steps, CFLAG at the end moved towards |
| IDDRX2F | both ECLK edges, 4 bits per SCLK, Q0 earliest |
| ODDRX1F, OFS1P3DX/BX | pad delay `ecp5_board::output_ps` |
| IFS1P3DX/BX | setup check `ecp5_board::input_setup_ps` |
| emulator | forwarded clock with ppm offset and drift, 16 lanes with skew up to 2 UI and edge jitter, training, idle beats and frames, credit with an 8-frame overrun, link-status through a 100 ns synchroniser, faults |

The SRAM model runs at the minimum or maximum corner of the interface timing budget
(`+corner=min|max`, odd seeds take the maximum).

## Runs

| Target | Runs |
|---|---|
| `tb-top-env` | checker self-test on model-made streams with 8 planted faults, `tb_ecp5` (primitive models), `tb_cable` (emulators, cable I/O, receive ports and link monitors; traffic and six cable faults), `tb_top +test=env` at both corners |
| `tb-top-smoke` | the scenarios of `tests/cases/top/smoke.txt`, three at a time |
| `tb-top-full` | the long runs of `tests/cases/top/full.txt` |
| `tb-top-coverage` | the smoke runs with `--coverage-line`, then `line_coverage.py` |

Scenarios of `tb_top` (`+test=`): `idle`, `sparse`, `toggle`, `edge`, `stall`,
`stall_ring`, `pull`, `pull_chatter`, `dead_clock`, `chatter`, `crc`, `jump`, `stuck`,
`reset_rx0`, `reset_rx1`, `reset_core`, `reset_sram`, `reset_bridge`, `reset_reg`,
`bridge_unacked`, `env`. Other plusargs: `+frames=`, `+seed=`, `+corner=`, `+no_stall`,
`+activity=`, `+fraction=` (stimulus of both ports), `+activity1=`, `+fraction1=` (port 1 alone),
`+file0=` (port 0 frames from a frame file), `+dump=` (upstream words and traces),
`+limit_us=`.

A domain reset alone is forced on the domain's reset net in the board top and released just
after a falling edge of the domain's clock, with a register read already waiting in the
bridge chip. Cable faults are timed from the fault to link-status low at the pin.
