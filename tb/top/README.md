# Top-level testbench

The board top runs in Verilator (`--timing`, 1 ps resolution) between behavioural models of
everything on the board: an emulator per cable, a ZBT SRAM per SRAM port and the USB FIFO
bridge chip with its host. The ECP5 primitives that the RTL instantiates are modelled in
`tb/models/ecp5/`. The host code in `tb_host.cpp` runs inside the simulation through DPI.
It makes the emulators' frames from the model's stimulus generator, parses every upstream
word, feeds the host decoder and, at the end, checks the run against the coder model.

The host sends every command in command format 2, with word 0's CRC-16 check made by the
model. Before its first command each run checks the model's words against the example
commands of the interface specification, and it reads VERSION as 0x0000_0202.

## Checks

At the end of a run three things are compared.

- Every cycle of the decoded traces equals the frame the emulator sent for that cycle, or
  the model's source words for a cycle that a pattern source run took, in every unmasked
  signal, masked signals read 0, and the decoded mask of every bank is exactly the mask in
  force in that cycle. Every frame sent whole outside a fault window, and every source
  cycle taken in a run with no core reset in it, is in the trace. A cycle decoded twice,
  one never sent or taken, one sent with a bad CRC, or one at or below an earlier cycle of
  its epoch fails the run.
- Every page packet received equals, word for word, the page that the coder model makes
  from the same frames and passes. After the final flush every page of the model must have
  arrived. The RTL build feeds the model, per epoch, exactly the frames whose last pair
  admission issued in that epoch (see below), and every decoded cycle must be one of them.
  The netlist build feeds it the decoded frames and, with no trace decoded, every frame sent
  whole from the epoch's START pages on, so a broken page is still named.
- The number of trace segments per port, the link-status drops at the pins (each source
  run adds a segment without a drop), the LINK_EVENT down packets, the FLUSH_DONE cycle
  (the last cycle of the final epoch) and the bus checks of the SRAM, bridge and I/O cell
  models.

The RTL build records the first visit of every pass at both port admission units (kind,
port and visit cycle, in order), the cycle of every frame whose last pair admission issued,
and the end of every core reset. The model replays exactly these passes, each before the
first frame at or above its visit cycle, and each FLUSH_DONE must carry the last coded cycle
of a recorded flush pass. A core reset drops the frame being read, which the skid buffer
presents again in the new epoch, and a frame that the emulator sent whole can still be lost
in the reset's gap, so the frame record and not the emulator's list decides what each
epoch coded. A visit that a reset clears in the visit register reaches no lane and is not
recorded. The netlist build has no probes,
so it takes a gap at every trace segment, a flush after the cycle that each FLUSH_DONE
carries and the final flush. It places mask passes from the pages. A page closed with MASK
ends at its port's pass, and the next page of its bank opens at the pass's visit cycle, so
each such page names the cycle of one pass. The passes of a port, in cycle order, take the
masks of its applies in order, and their number must equal the applies taken. A pass that
closes no page (an apply before the first frame, or two applies with no frame between)
cannot be placed this way and fails that count, so only `mask_apply` runs on the netlist.
`+no_pass_record` makes the RTL build place its passes and take its frames the same way.

The masks in force come from what the host wrote. It keeps both staging copies of each
port from its own MASK_STAGING writes, and a probe on the register file's selection tells
it when an apply has switched. Every step of the selection must come from an apply that
the testbench expects to be taken. Without the probe the host takes every apply that it
expects to be accepted as switched when it writes MASK_CONTROL, and STATUS must then show
busy clear, no mask error and a mask in force. A mask pass brings the register file's mask into force
from its visit cycle on, and each epoch opens with the mask in force at the end of its core
reset. At both admission units the testbench checks that, once the new selection has arrived, no frame
and no gap or flush pass starts before the mask pass, and that admission never waits at a
frame boundary with the pass due. The time from the selection step to the pass's first
visit is reported, since it includes the wait for free halves.

Source runs come from what the host wrote and from probes at admission. The host records
the seed, profile, N and base that it writes before each select. A probe on each admission
unit's acknowledge opens a run at the switch to the source and closes it at the switch
back, and the source frames that admission takes (its source frame pulse and cycle) go to
the host, which checks that they step one cycle at a time from the base. A decoded cycle
belongs to a run if the run's epochs contain it and the run took it, and is compared with
the model's source words for the run's configuration. The page comparison feeds the coder
model these frames in place of the emulator's, and the switch's gap pass is replayed from
the pass record like any other. The host writes each base above every cycle that it holds
for the port in the epoch, so a cable cycle is never one that a run took. While a port is
in source mode its skid level must stay 0, and no cable frame that the emulator began
before a switch to the source may be taken after it. The netlist build has no probes, so
the source scenarios do not run on it.

TEST and ERROR packets are parsed beside the others and never reach the page checks or
ACK. A TEST packet whose sequence number is not above the last one begins a burst, and
each burst counts its good packets, its bad ones (a payload other than the walking
patterns, or a failed CRC) and its missing sequence numbers. ERROR packets are kept with
their command-format version and rejected word. The scenarios read both through DPI.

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
| ODDRX1F, OFS1P3DX/BX | pad delay `ecp5_board::output_ps`, every change of the register kept when the delay is longer than the clock period |
| IFS1P3DX/BX | setup check `ecp5_board::input_setup_ps` |
| emulator | forwarded clock with ppm offset and drift, 16 lanes with skew up to 2 UI and edge jitter, training, idle beats and frames on the 500 ns grid or in runs of back-to-back frames, credit with an 8-frame overrun, link-status through a 100 ns synchroniser, faults |
| ZBT SRAM | every word of a 1M x 36 device, pipelined reads and writes with byte writes, bus timing and contention checks, cen_n low at every clock edge, planted faults |

By the interface specification (SRAM), cen_n is low in every cycle, in reset too, so the
SRAM model fails a run at any clock edge that sees it high. Every run releases the all-domain reset 2 us
after time 0, so every run checks the first cycles after such a release.

The SRAM model runs at the minimum or maximum corner of the interface timing budget
(`+corner=min|max`, odd seeds take the maximum). Faults are planted in device 0 or 1 by
plusargs named after the instance (`sram0` or `sram1`). A short is taken as a wired AND and
an open address input as low, so every fault repeats from run to run.

| Plusarg | Fault |
|---|---|
| `+sram0_stuck_cell=A,B,V` | bit B of the cell at address A (hex) always holds V |
| `+sram0_short_address=J,K` | address lines J and K shorted, both read as their AND |
| `+sram0_open_address=J` | address line J open, read as 0 by the device |
| `+sram0_short_data=I,J` | data lines I and J shorted, both carry their AND in writes and reads |

## Runs

| Target | Runs |
|---|---|
| `tb-top-env` | checker self-test on model-made streams (seven clean streams, three of them with mask passes and a frame record, two of those with a core reset and one with a frame sent whole and lost in the reset, one with mask passes placed from the pages and one with a source run between two cable runs, and 18 planted faults; every stream carries a TEST burst and an ERROR packet), `tb_ecp5` (primitive models, with the pads of output registers on a divided and on a plain clock checked against the registers after every edge, also behind a pad delay longer than the clock period), `tb_cable` (emulators, cable I/O, receive ports and link monitors; traffic and six cable faults), `tb_top +test=env` at both corners |
| `tb-top-smoke` | the scenarios of `tests/cases/top/smoke.txt`, three at a time |
| `tb-top-directed` | the directed cases of `tests/cases/top/directed.txt` |
| `tb-top-full` | the long runs of `tests/cases/top/full.txt` |
| `tb-top-netlist` | the runs of `tests/cases/top/netlist.txt` on the synthesised netlist, beside the netlist smoke list (see the netlist smoke test's notes) |
| `tb-top-coverage` | the smoke runs with `--coverage-line`, then `line_coverage.py` |

Scenarios of `tb_top` (`+test=`): `idle`, `sparse`, `toggle`, `edge`, `stall`,
`stall_ring`, `pull`, `pull_chatter`, `dead_clock`, `chatter`, `crc`, `jump`, `stuck`,
`reset_rx0`, `reset_rx1`, `reset_core`, `reset_sram`, `reset_bridge`, `reset_reg`,
`bridge_unacked`, `env`, `noisy_unmasked`, `noisy_masked`, and the directed, mask and
bring-up cases below. Other plusargs: `+frames=`, `+seed=`, `+corner=`, `+no_stall`,
`+activity=`, `+fraction=` (stimulus of both ports), `+activity1=`, `+fraction1=` (port 1 alone),
`+file0=` (port 0 frames from a frame file), `+dump=` (upstream words and traces),
`+limit_us=`, `+break=` (see below), `+flush_at_once` (the final flush is asked for as soon
as the last frames are committed, not 20 to 40 us later), `+no_pass_record` (see Checks)
and `+expect_stall=P`. With `+expect_stall=P` a run passes only if port P's credit drops
while its link-status is high, so a case that must stall is listed as a run that passes.
The bring-up cases also take `+sram_words=`, `+test_packets=` and `+source_us=` (see
there) and the SRAM faults above.

At the end of every run the host waits until PORT_LAST_CYCLE shows each port's last cycle
(the emulator's last, or the last source cycle taken if that came later), asks for a
flush, and checks that each FLUSH_DONE carries that cycle.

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
| `back_to_back` | `back_to_back`: port 0 sends runs of 8 frames (`+run_frames=`), each header in the beat after the check beat before it, with 120 idle beats after a run (1.86 M frames/s), at 100 ppm without drift, so that the runs step through the phases of core_clk by about 430 ps | port 0 keeps link-status with no down event and one trace segment; every run sent whole, the runs' first headers in all eight eighths of the core_clk period, at most 2 M frames/s | `one_idle`, an idle beat between the frames of a run; `steady_phase`, the cable at 0 ppm; `no_idle`, no idle beat after a run |
| `board_reset` | `board_reset`: board_reset_n low for 3 us in traffic, then 50 us of traffic and a flush | both ports up again, ID and CONTROL 0x3 read, both FLUSH_DONE, SRAM writes after the reset, no error in the SRAM, bridge or I/O cell models | none |
| `pull_commit` | `pull_commit`: cable 0 pulled, clock and lanes stopping together, 20 to 120 ns in steps of 20 ns (`+pull_ns=`) after the end of a frame's last bit on the latest lane, then 1 ns after the receiver presents a frame's commit to the skid buffer and 1 ns after the skid buffer registers it, each time attached again 2 us later | every down event carries the last cycle of the trace segment that it ends, which is the last cycle coded before the gap pass | none |

A frame takes 440 ns, exactly 44 core cycles, so every frame boundary of a run meets
core_clk at one phase, and `back_to_back` moves that phase from run to run instead. The
all-domain reset of `board_reset` restarts the packet numbers and the epoch, which the
host's decoder does not follow, so that case ends after its own check and leaves out the
end checks. The clock stop of `pull_commit` catches a frame between the receiver's commit
and the skid buffer's count only in a window of one rx_clk cycle, about 80 ns after the
frame's last bit, whose place moves with each training, so the last two pulls are timed from
probes on the skid buffer's write side. Each pull's gap pass waits until the flush reader
has copied the 64 pages that the pass before it closed, so port 0 stalls for about 130 us
between pulls.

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
after a falling edge of the domain's clock, with a register read waiting. For a bridge or
reg reset the read waits in the bridge chip. For the other domains it waits at the register
file, whose command input the testbench holds low until the release, and the run fails
unless the read executes in the first reg_clk cycle after the reset ends. The ACK loop
pauses meanwhile, so that no ACK write goes ahead of the read. Cable faults are timed from
the fault to link-status low at the pin.

## Mask cases

The host stages a mask by writing the 128 MASK_STAGING words of a port, checks that
MASK_STAGED reads 128, applies it through MASK_CONTROL and reads STATUS every 2 us until
apply busy clears, with the ACK loop still running. It then expects the mask error clear,
a mask in force and MASK_STAGED at 0. One apply can close 64 pages of a port, and a pass
waits at each bank pair whose other half is still queued, so busy may last a few hundred
microseconds in traffic. Random masks mask whole banks, leave others free and mask random
signals.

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
| `restart_mask_sweep` | `mask_restart_sweep`: applies to port 0 at fraction 8192, each followed by a core reset forced in the core cycle after admission issues visit v of its mask pass, for v in `+restart_visits=` (0, 1, 15, 30 and 31 here, all 32 in `restart_mask_sweep_all`) | a reset lands at every visit, busy clears with a mask in force after each, the pages of every epoch against the frame record |
| `apply_after_last_word` | `mask_apply_tight`: the register file's command input held while the last eight staging words and the apply queue, twice | the apply executes in the reg_clk cycle after the 128th staging write (R35) and is taken |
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

## Bring-up cases

These cases drive the pattern sources, the SRAM test, TEST bursts and the clock and lane
figures through the registers, as a host following the interface specification would, and
run the end checks above on the traces and pages that the sources and emulators produce.
The host records each source's base with bit 47 set, since the register file sets it
whatever is written. A run is measured from its first frames, because the switch's gap
pass waits at each bank pair whose other half an earlier run's pages still hold, which
after a run can take some tens of microseconds. The read waiting at the end of a domain reset in these cases (see
Directed cases) is of one of the new registers (SRAM_TEST_STATUS, TEST_CONTROL,
SOURCE_CONTROL or LANE_FIGURES), and its answer is checked. The short cases are in
`tests/cases/top/directed.txt`, the long ones in `tests/cases/top/full.txt`.

| Case | Scenario | Own check | `+break=` |
|---|---|---|---|
| `bringup_sequence` | `bringup_sequence`: the steps of the board bring-up guide in order, both cables pulled until the cable step, 2,048 SRAM words, 2,000 TEST packets, 200 us source runs | CLOCK_STATUS 0x107, LEDs 0011, BRIDGE_FREQUENCY against the testbench's clock, cable frequencies 0, COMMAND_ERRORS 0; SCRATCH with 36 patterns and no ERROR packet; the TEST burst whole, in order and within 90 % of the host's rate; each background passed with March C-'s accesses counted at both SRAM models; SOURCE_BASE_HI bit 15; sparse N = 1 at D = 50 on port 0, on port 1 and on both, 2 frames a microsecond taken at admission between the executions of two PORT_FRAMES reads, PORT_FRAMES up by those frames and PORT_STALL_US and PORT_SOURCE_HELD unchanged, FLUSH_DONE and PORT_LAST_CYCLE the last source cycle; the epoch step and PORT_FRAMES 0 after RESTART; CLOCK_STATUS 0x11F and both cable frequencies against the emulators' clocks; one training each, no failure or cause, every lane's tap and deskew against the emulator's skew; the emulator run at 2 M cycles/s a port with no stall and one up event a port | `cable_attached`, cables attached from power-up; `lane_skew`, lane 5's skew taken 200 ps off |
| `r41_source_committed` | `source_committed`: port 0 all-toggling, disabled, selected and flushed with frames committed in its skid buffer, back to the cable after 60 us | up to the switch every committed frame is coded, FLUSH_DONE carries a cable cycle, no cable frame begun before the switch is taken after it, skid level 0 in source mode | `switch_early`, admission shown the port drained from the requests on (with seed 72 the run still passes, so this check has not been seen to fail) |
| `r54_source_stall`, `r42_source_rate` | `source_rate`: port 0's source sparse N = 1, all-toggling, then random literal with port 1 idle, 150 us and 2 ms each | sparse at 2 M cycles/s with PORT_STALL_US and PORT_SOURCE_HELD unchanged; all-toggling stalls in a quarter of the microseconds or more, at 0.7 to 1.4 times the lower of the SRAM write limit (3.664 Gb/s of codes) and the flush reader's copy limit measured in the run, with at least one held cycle a stalled microsecond, the rate reported against both; the idle port unstalled at 2 M cycles/s | `divider`, the sparse run at D = 60 |
| `r43_sram_test_after_flush` | `sram_test_after_flush`: both ports all-toggling, disabled with a flush, a start as soon as flush busy clears | the start refused with the error bit, neither passed, failed nor aborted; once the ring is empty the test passes with RING_WRITTEN unchanged, and every page is decoded | `late_start`, the start after the ring has emptied |
| `r44_source_base` | `source_base`: a cable run on port 0, two source runs in one epoch, each from a base above every cycle held, a flush, RESTART and the cable | FLUSH_DONE and PORT_LAST_CYCLE the last source cycle above the cable's, no cycle repeated or backward | `base_repeat`, the second run from the first one's base |
| `r45_stale_command` | `stale_command`: a staging write's first word read, a bridge reset alone, its data word (0x5A10_0002) left in the chip, then a SCRATCH write and a format 1 read | one ERROR packet of version 2 carrying the stale word, COMMAND_ERRORS up by one, the SCRATCH write executed, MASK_STAGED 0; the format 1 command answered by two ERROR packets | `no_reset` |
| `sram_test_clean`, `sram_test_planted`, `sram_test_open_address`, `sram_test_short_data` | `sram_test`: both ports disabled, the ring emptied, each background on 1,024 or 4,096 words, then traffic again; with a fault planted by plusarg | clean: each background passed with no error; a stuck cell: failed in device and element as the guide reads it, at its address, one bit wrong, one to three errors; an open address line j: first failure at 2^j in element 1 with every bit wrong; two shorted data lines: solid passes, checkerboard fails first at address 0 on the line that should read 1 | `unplanned`, a planted run checked as clean; `expect_other`, the address expected one higher |
| `sram_test_resets` | `sram_test_resets`: a 2,048-word test under a reset of rx0, rx1, bridge, core, sram and reg alone in turn; during the first, an enable, a flush, a select, an apply (with 128 staging words written), a SRAM_TEST_WORDS write, a change of background and another start | each request refused with the SRAM test error bit and no effect; busy in the first read after each reset; passed with March C-'s accesses counted after each but the sram reset, aborted after that one; after the reg reset CONTROL 0x3 and SRAM_TEST_WORDS 0x10_0000, no port up until the test ends, then both train. The next start waits 10 us after the abort, since the core reset that a sram reset brings holds core quiet low and a start judged then is refused | `no_test`, the first start left out; `late_read`, the read held a cycle past the release |
| `test_burst_resets` | `test_burst_resets`: a burst of 20,000 TEST packets in traffic under a reset of rx0, rx1, core, sram, reg and bridge alone in turn, then a burst of 500 | TEST_CONTROL as written with bit 31 set in the first read after each reset but the reg reset (0x8000_0000) and the bridge reset (0, the value that the reg reset left, bit 31 clear); the burst runs on with no packet missing or bad through all but the bridge reset, which ends it with at most the cut packet bad and no packet for 30 us after; the new burst whole from 0 | none |
| `source_resets` | `source_resets`: port 0's source (sparse N = 1) under a reset of rx0, rx1, bridge, reg, core and sram alone in turn, then back to the cable | SOURCE_CONTROL as written in the first read after each reset, the source taking frames with STATUS showing it selected, port 0's link-status low with no drop or event; after the reg reset CONTROL 0x3, a deselect refused with the source error bit until port 0's enable is written 0 | none |
| `source_pull` | `source_pull`: cable 0 pulled for 2.1 ms while port 0 is in source mode | CLOCK_STATUS cable 0 clock absent and cable 1 present, CABLE0_FREQUENCY 0 after a whole gate, PORT_LINK_LOSSES, PORT_CAUSES, PORT_TRAININGS and the lane figures unchanged, no event, one source segment with no gap, port 1 with no drop and its frames moving | `figures_changed`, one figure read taken as changed |
| `lane_figures` | `lane_figures`: cable 0 pulled for 150 us in traffic, a reg reset alone, port 0 disabled and enabled | both ports' figures against the emulators' skew after power-up; port 0's kept through the pull, with a link-loss cause; two good trainings counted; new figures after the retraining; LANE_FIGURES, CABLE0_FREQUENCY and CLOCK_STATUS bit 8 read 0 after the reg reset; only port 0's figures valid again after its training | `figures_changed` |

| `r46_source_late_commit` | `r46_source_late_commit`: a disable and a select released together one reg_clk cycle apart, swept over the frame phase after a commit (7 points, 38 in the long list's `r46_source_late_commit_all`), then an enable while select is busy, an enable with the source in force and a deselect | every frame committed before the switch taken before it, none committed in the microsecond after; the enable refused with the source error bit, the enable in force kept and ignored, the deselect refused | `drain_skipped`, the drained flag forced and the receive reset delayed; `enable_kept` |
| `r47_sram_test_write_fifo` | `r47_sram_test_write_fifo`: pages reaching the ring one at a time after a flush, a start let in at cycles -2 to +12 from a page's last word, core quiet and flush idle forced high over each judgement | every start refused, W up by one with one page of 128 words a device; the unforced start on the flush's last page refused, a test on the empty ring passed with RING_WRITTEN unchanged | `fifo_ignored`, the ring's idle flag forced high |
| `r48_sram_test_quiet` | `r48_sram_test_quiet`: starts 1 to 40 core cycles after port 0's last take and 1 to 32 after its receive reset (80 points in the long list's `r48_sram_test_quiet_all`), a reg reset during a test, a start right after a source run | every start refused with only core quiet low; after the reg reset no port trains and the test passes; the start after the source run refused | `quiet_short`, core quiet after one idle cycle |
| `r49_sram_test_status` | `r49_sram_test_status`: a start in each reg_clk phase of the result snapshot, a reg reset during a test with CONTROL 0 and a start waiting, SRAM_TEST_WORDS and the background written during a test | busy from the start on, the results of the test that ran, the waiting start refused, the writes refused with the error bit, results kept through a reg reset | `busy_from_engine` |
| `r51_cable_after_source` | `r51_cable_after_source`: a cable run, a source run with SOURCE_BASE_HI written 0, a flush, RESTART and the cable | the source from 2^47, the first cable frame after RESTART the emulator's next cycle in the new epoch, no cycle repeated or backward | `no_restart` |
| `r52_lane_figures_reset` | `r52_lane_figures_reset`: a reg reset alone after one training on each port, and after a second training of port 0 | every lane reads 0 after each reset and each port's figures return only with its own training | `sync_reset`, the copy's synchroniser cleared by the reg reset |
| `r53_clock_sticky` | `r53_clock_sticky`: three bridge clock stops (500 ns, 5 us with lock held, 5 us), then port 1 disabled and port 0 failing every training | bits 9 and 10 set as expected and cleared by the read, bits 0 to 2 at 1 in every answer; CABLE1_FREQUENCY of the disabled cable and CABLE0_FREQUENCY while training fails within 48 kHz of the count of rx_clk edges | `sticky_cleared` |
| `r57_test_burst_reset` | `r57_test_burst_reset`: a reg reset and a bridge reset in a burst, a write waiting at the end of a bridge reset, bridge resets 0 to 80 ns after a write | TEST_CONTROL 0x8000_0000 then 0 after the reg reset, N with the burst cut after the bridge reset, a whole burst from 0 after the waiting write, bit 31 agreeing with the packets seen | `running_low` |

`bringup_full` in the long list runs the same sequence with 65,536 SRAM words, 100,000 TEST
packets, 2 ms source runs and the lanes through the pin models. The whole device runs in
the long list one background a run (`+backgrounds=`), clean and with a stuck cell, with
both cables pulled (`+no_cable`), about two hours each. The `source_profile` runs take the
source at 2 M cycles/s a port for 10,000 cycles on each profile, every decoded cycle against
the model's words, with the held and stalled figures checked where the profile codes past
the SRAM or flush limit (`+break=seed` and `+break=divider` fail).

With a planted fault the guide's signature has the first failure, in the solid background,
in element 1 for a cell stuck at 1 and in element 2 for one stuck at 0, since solid writes
0 first. An open
address line j aliases address 2^j to 0, whose cell element 1 has just inverted. Shorted
data lines carry the AND of both, so solid (all lines equal) passes and checkerboard at
address 0 reads the even line low.
