# Top-level testbench

The board top runs in Verilator (`--timing`, 1 ps resolution) between behavioural models of
everything on the board: an emulator per cable, a ZBT SRAM per SRAM port and the USB FIFO
bridge chip with its host. The ECP5 primitives that the RTL instantiates are modelled in
`tb/models/ecp5/`. The host code in `tb_host.cpp` runs inside the simulation through DPI.
It makes the emulators' frames from the model's stimulus generator, parses every upstream
word, feeds the host decoder and, at the end, checks the run against the coder model.

## Checks

At the end of a run we compare three things.

- Every cycle of the decoded traces equals the frame the emulator sent for that cycle in
  every unmasked signal, masked signals read 0, and the decoded mask of every bank is
  exactly the mask in force in that cycle. Every frame sent whole outside a fault window is
  in the trace. A cycle decoded twice, one never sent, or one sent with a bad CRC fails the
  run.
- Every page packet received equals, word for word, the page that the coder model makes
  from the same frames and passes. After the final flush every page of the model must have
  arrived. With no trace decoded, the model is fed every frame sent whole, so a broken page
  is still named.
- The number of trace segments per port, the link-status drops at the pins, the LINK_EVENT
  down packets, the FLUSH_DONE cycle and the bus checks of the SRAM, bridge and I/O cell
  models.

The RTL build records the first visit of every pass at both port admission units (kind,
port and visit cycle, in order) and the end of every core reset. The model replays exactly
these passes, each before the first frame at or above its visit cycle, and each FLUSH_DONE
must carry the last coded cycle of a recorded flush pass. The netlist build has no probes,
so it takes a gap at every trace segment, a flush after the cycle that each FLUSH_DONE
carries and the final flush. It places mask passes from the pages. A page closed with MASK
ends at its port's pass, and the next page of its bank opens at the pass's visit cycle, so
each such page names the cycle of one pass. The passes of a port, in cycle order, take the
masks of its applies in order, and their number must equal the applies taken. A pass that
closes no page (an apply before the first frame, or two applies with no frame between)
cannot be placed this way and fails that count, so only `mask_apply` runs on the netlist.
`+no_pass_record` makes the RTL build place its passes the same way.

The masks in force come from what the host wrote. It keeps both staging copies of each
port from its own MASK_STAGING writes, and a probe on the register file's selection tells
it when an apply has switched. Every step of the selection must come from an apply that
the testbench expects to be taken. Without the probe the host takes every apply that it
expects to be accepted as switched when it writes MASK_CONTROL, and STATUS must then show
busy clear, no mask error and a mask in force. A mask pass brings the register file's mask into force
from its visit cycle on, and each epoch opens with the mask in force at the end of its core
reset. At both admission units we check that, once the new selection has arrived, no frame
and no gap or flush pass starts before the mask pass, and that admission never waits at a
frame boundary with the pass due. The time from the selection step to the pass's first
visit is reported, since it includes the wait for free halves.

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
| `tb-top-env` | checker self-test on model-made streams (five clean streams, two of them with mask passes from a pass record and one with mask passes placed from the pages, and 13 planted faults), `tb_ecp5` (primitive models), `tb_cable` (emulators, cable I/O, receive ports and link monitors; traffic and six cable faults), `tb_top +test=env` at both corners |
| `tb-top-smoke` | the scenarios of `tests/cases/top/smoke.txt`, three at a time |
| `tb-top-directed` | the directed cases of `tests/cases/top/directed.txt` |
| `tb-top-full` | the long runs of `tests/cases/top/full.txt` |
| `tb-top-netlist` | the runs of `tests/cases/top/netlist.txt` on the synthesised netlist, beside the netlist smoke list (see the netlist smoke test's notes) |
| `tb-top-coverage` | the smoke runs with `--coverage-line`, then `line_coverage.py` |

Scenarios of `tb_top` (`+test=`): `idle`, `sparse`, `toggle`, `edge`, `stall`,
`stall_ring`, `pull`, `pull_chatter`, `dead_clock`, `chatter`, `crc`, `jump`, `stuck`,
`reset_rx0`, `reset_rx1`, `reset_core`, `reset_sram`, `reset_bridge`, `reset_reg`,
`bridge_unacked`, `env`, `noisy_unmasked`, `noisy_masked`, and the directed and mask cases
below. Other plusargs: `+frames=`, `+seed=`, `+corner=`, `+no_stall`,
`+activity=`, `+fraction=` (stimulus of both ports), `+activity1=`, `+fraction1=` (port 1 alone),
`+file0=` (port 0 frames from a frame file), `+dump=` (upstream words and traces),
`+limit_us=`, `+break=` (see below), `+flush_at_once` (the final flush is asked for as soon
as the last frames are committed, not 20 to 40 us later), `+no_pass_record` (see Checks)
and `+expect_stall=P`. With `+expect_stall=P` a run passes only if port P's credit drops
while its link-status is high, so a case that must stall is listed as a run that passes.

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
| `r17_gap_all` | `gap_all`: activity 4 without a hot bank on both ports, both cables pulled at once | one gap pass per port closing all 64 banks, no event refused; figures of the passes and the copies | none |
| `r15_urgent_burst` | `urgent_burst`: activity 4, the hot bank on port 1 only (bank 127), noisy masks applied to both ports in one write just after bank 127's other half returns, `+no_stall` | every bank of both ports closed by the passes, a page taken through the urgent path; figures of the apply | `urgent` |
| `r15_urgent_burst_off` | the same with `+break=urgent` and `+expect_stall=1` | port 1 must drop credit | none |
| `r25_mask_cost` | `mask_cost`: the load of `hot_bank`, applies to port 0, to port 1, to both, and to port 0 again while the pages of an apply to both are queued | every applied port's pass closes all 64 banks; figures of each apply | none |

The pass cases count closes where each lane's coder decides them (a full page, or a gap,
flush or mask pass) and page copies at the flush reader's output, from the take to the
last word, by the cause in word 3. After each pass they wait until every page closed so
far has been copied, then report per phase, with the phase's name in front: per port the
closes by cause, the MASK pages copied and their copy time, the other pages copied, the
credit-low time, credit drops and stall time, and for the reader all copies, their copy
time and the last copy's end after the phase began. `urgent_burst` also reports how long
bank 127's closed half waited for its take at most (`hot_bank_wait`) and each port's busy
time. The reader keeps the lowest bank of the first scan group that has a queued bank,
and the scan moves on by one group a cycle, so bank 127 is the last of the 16 banks of its
group. On the RTL of commit 41f173a each page copy took 1.99 us, and the cases gave these
figures.

| Case | Figures |
|---|---|
| `r17_gap_all` | 64 gap closes per port, passes of 320 ns each starting 50 ns apart with no busy half, 128 copies in 255.4 us, the last done 257.5 us after the later pass, no stall |
| `r15_urgent_burst` | 64 mask closes per port, 132 copies in 263.3 us, bank 127 waited at most 31.9 us, three urgent takes, no stall |
| `r15_urgent_burst_off` | the same closes, 130 copies in 259.4 us, bank 127 waited 192.7 us against the 61 us in which its open page fills, port 1 credit low 136.4 us and 132.1 us of stall |
| `r25_mask_cost` | an apply to port 0 (12.2:1) or to port 1 alone: 64 closes copied within 133 us, busy 2.8 us, no stall on either port. To both: 128 closes copied within 266 us, no stall. To port 0 right after an apply to both: the pass waited for the queued halves of port 0, busy 305.6 us, port 0 credit low 304.9 us and 300.7 us of stall, port 1 none |

A paused host (`tb_host_pause`) leaves the words it receives unparsed, so it neither
acknowledges pages nor sees register answers until it resumes. The bridge model's
`clock_stop` stops the bridge clock low and keeps the chip's buffers, where `usb_reset`
also empties them.

A domain reset alone is forced on the domain's reset net in the board top and released just
after a falling edge of the domain's clock, with a register read already waiting in the
bridge chip. Cable faults are timed from the fault to link-status low at the pin.

## Mask cases

The host stages a mask by writing the 128 MASK_STAGING words of a port, checks that
MASK_STAGED reads 128, applies it through MASK_CONTROL and reads STATUS every 2 us until
apply busy clears, with the ACK loop still running. It then expects the mask error clear,
a mask in force and MASK_STAGED at 0. One apply can close 64 pages of a port, and a pass
waits at each bank pair whose other half is still queued, so busy may last a few hundred
microseconds in traffic. Random masks mask whole banks, leave others free and mask random
signals, and no staging word begins with the command sync.

Each case also checks that every apply taken ran one mask pass, or none when a core reset
may have dropped it, and that the run ends in the expected epoch. The short cases are in
`tests/cases/top/directed.txt`, the long ones in `tests/cases/top/full.txt`.

| Case | Scenario | Own check |
|---|---|---|
| `mask_apply` | `mask_apply`: sparse traffic, random masks applied to port 0, to port 1, to both in one MASK_CONTROL write and to both in turn | the end checks with the masks in force |
| `mask_unmask` | `mask_unmask`: banks 8 to 15 of port 0 masked whole for 60 us, then no mask | signals that changed while masked and were then unmasked, counted from the stimulus (at least one) |
| `mask_all` | `mask_all`: port 0 all-toggling, every signal masked, then none | STATUS shows a mask in force with the mask of none |
| `m2_mask_disabled` | `mask_disabled`: port 0 disabled in CONTROL, an apply, port 0 enabled | busy clears within 300 us without a frame (the interface gives about 250 us), one trace gap |
| `mask_down` | `mask_down`: cable 0 pulled, an apply while down, another while the port trains | as `m2_mask_disabled` for both applies |
| `mask_flush` | `mask_flush`: a flush request and an apply of both ports back to back, in both orders | both FLUSH_DONE arrive, each the last coded cycle of a recorded flush pass |
| `m1_mask_restart` | `mask_restart`: an apply with RESTART right behind it, then a new mask written and applied | busy clear and a mask in force after the reset, the new epoch opens with the applied mask |
| `m3_mask_lost_words` | `mask_lost_words`: upstream held until the answers fill the response FIFO and a read waits at the head of the command FIFO with staging writes behind it, then the bridge clock stopped for 3 us | MASK_STAGED below 128, the apply refused with the mask error set and the map kept, the error cleared, all words written again and applied |
| `m5_mask_reset_core` | `mask_reset_core`: an apply taken and at once a core reset alone, staging writes of the next mask through its end | a staging write taken in the first reg_clk cycle after the reset, busy clear, MASK_STAGED 128, the next apply taken |
| `m5_mask_reset_reg` | `mask_reset_reg`: an apply taken and at once a reg reset alone, staging word 0 waiting in the bridge chip | the pass runs through the reset, CONTROL 0x3, MASK_STAGED 1, the other 127 words written and the apply taken with word 0 kept |
| `m2_mask_ring_full` | `mask_ring_full`: both ports all-toggling, ACKs held until the ring is full, then an apply | busy and ring full 100 us later, a staging write meanwhile refused with the mask error, busy clear once ACKs resume |
| `noisy_unmasked` | `noisy_unmasked`: activity 5 (0.5 % sparse and three noisy signals a bank) on both ports at 2 M cycles/s | credit drops on both ports, reported with the stall time |
| `noisy_masked` | `noisy_masked`: the same with the noisy signals masked before the first frame, 10,000 frames a port, `+no_stall` | no credit drop |

With `+break=mask_late` the testbench holds port 0's mask due flag low for 100 core
cycles after each new selection reaches admission, and `mask_apply` fails the order check.
With `+break=selection_late` it holds admission's selection of port 0 for 10 core cycles
after each step at the register file, and `mask_apply` fails the check that the selection
arrives within 4 core cycles.

In `m5_mask_reset_core` the reset is released at the falling edge of core_clk after a
staging write has been seen waiting at the register file at a falling edge of reg_clk, so
that write is taken in the first reg_clk cycle after the reset. A reg reset empties the
command FIFO with the reg domain, so in `m5_mask_reset_reg` the waiting word can only
arrive a few cycles later, and the run reports the cycle.
