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
  so a broken page is still named. A flush requested during the run is modelled after the
  cycle that its FLUSH_DONE carries.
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
| `tb-top-directed` | the directed cases of `tests/cases/top/directed.txt` |
| `tb-top-full` | the long runs of `tests/cases/top/full.txt` |
| `tb-top-coverage` | the smoke runs with `--coverage-line`, then `line_coverage.py` |

Scenarios of `tb_top` (`+test=`): `idle`, `sparse`, `toggle`, `edge`, `stall`,
`stall_ring`, `pull`, `pull_chatter`, `dead_clock`, `chatter`, `crc`, `jump`, `stuck`,
`reset_rx0`, `reset_rx1`, `reset_core`, `reset_sram`, `reset_bridge`, `reset_reg`,
`bridge_unacked`, `env`, and the directed cases below. Other plusargs: `+frames=`, `+seed=`, `+corner=`, `+no_stall`,
`+activity=`, `+fraction=` (stimulus of both ports), `+activity1=`, `+fraction1=` (port 1 alone),
`+file0=` (port 0 frames from a frame file), `+dump=` (upstream words and traces),
`+limit_us=`, `+break=` (see below), `+flush_at_once` (the final flush is asked for as soon
as the last frames are committed, not 20 to 40 us later).

At the end of every run the host waits until PORT_LAST_CYCLE shows each emulator's last
cycle, asks for a flush, and checks that each FLUSH_DONE carries that cycle.

## Directed cases

Each directed case runs the end checks above and a check of its own, which reads the board
pins, the registers or probes into the uploader (flush reader, port admission, stager event
FIFOs, page ring, upload engine). Activity 4 of the stimulus generator changes one signal
of every bank every fourth cycle, the banks staggered, and with fraction 1 << 20 bank 63 of
the port also codes a literal every cycle. Port 0 then codes at 12.2:1 and both ports
together at 13.5:1 (model, 4,000 frames). The short cases are in
`tests/cases/top/directed.txt`, the long ones in `tests/cases/top/full.txt`.

| Case | Scenario | Own check | `+break=` |
|---|---|---|---|
| `r5_pull_training` | `pull_training`: cable 0 pulled in traffic, pulled again 8 us into the retraining | STATUS shows port 0 training at the second pull, one pin drop, one up event for both pulls, one trace gap | `late_pull`, second pull after the port is up |
| `r9_pulled_reads` | `pulled_reads`: port registers of both ports read twice, 20 us apart, with cable 0 pulled | every read answered within 20 us, STATUS port 0 down and port 1 up, port 0 counters and last cycle frozen, link losses up by one, stall time growing with the time down, port 1 counters moving | `no_pull`, no cable pulled |
| `pull_each` | `pull_each`: cable 0 pulled, then cable 1 | the other port keeps link-status and 80 % of its frame rate, one gap in the pulled port only | `both`, both cables pulled together |
| `r12_gap_queued` | `gap_queued`: port 0 all-toggling, cable 0 pulled while pages queue | the gap pass starts with busy other halves and waits, and a pass never visits a pair with a busy other half | `pass_wait`, admission's pass rule forced true |
| `r8_bridge_stop` | `bridge_stop`: ACKs held 60 us, then the bridge clock stopped for 3 us inside a page packet, the deskew PLL's LOCK held high | the first page packet begun after the restart is the oldest unacknowledged page | `no_watch`, the bridge clock watch forced quiet |
| `r15_hot_bank` | `hot_bank`: activity 4, the hot bank on port 0 only, `+no_stall` | no stall, pages taken through the urgent path | `urgent`, the reader's urgent candidate forced off |
| `r18_urgent` | `urgent`: activity 4 with a hot bank on each port | an urgent page taken ahead of a waiting normal page, urgent events during a copy of their bank counted | `urgent` |
| `r25_gap_cost` | `gap_cost`: port 0 idle, port 1 activity 4 with its hot bank, cable 0 pulled as port 1's cold banks close | one gap pass, port 1's stall time after the pull reported | none |
| `r19_ring_epoch` | `ring_epoch`: both ports all-toggling from a RESTART, the host paused until the ring is full | the stager's event FIFOs never refuse an event, every bank holds a queued half with the ring full, the first page taken after the ACK is urgent | none |
| `r20_ring_reset` | `ring_reset`: ACKs held until the ring is full, then a USB reset and at once an ACK of every page received | STATUS shows the ring full, the first page after the reset is the oldest unacknowledged, the ACK lies beyond it | none |
| `r21_ring_flush` | `ring_flush`: ACKs held until the ring is full, a flush requested, ACKs resumed 100 us later | both FLUSH_DONE within 3 ms of the ACKs resuming | none |
| `flush_due` | `toggle` with 256 frames and `+flush_at_once`: the last frames wait in the skid buffer behind a stalled coder when the flush is asked for | the end checks: FLUSH_DONE carries the last committed cycle and no frame is missing (a flush pass that overtakes the waiting frames fails both) | none |

A paused host (`tb_host_pause`) leaves the words it receives unparsed, so it neither
acknowledges pages nor sees register answers until it resumes. The bridge model's
`clock_stop` stops the bridge clock low and keeps the chip's buffers, where `usb_reset`
also empties them.

A domain reset alone is forced on the domain's reset net in the board top and released just
after a falling edge of the domain's clock, with a register read already waiting in the
bridge chip. Cable faults are timed from the fault to link-status low at the pin.
