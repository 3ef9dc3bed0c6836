Specification
=============

The uploader takes the probe words of two emulator boards, one 4,096-signal word per
emulated cycle on each of two cables, and streams a coded trace of both to a host. Each
cable brings 16 LVDS lanes at 600 Mb/s and a forwarded clock. We XOR every word with the
previous cycle's word of the same port, cut the change mask into 64 banks of 64 signals,
and code every bank on its own as an idle run, a short list of changed positions or a
literal mask. The host can mask any of the 8,192 signals, and a masked signal never counts
as changed. The codes of a bank fill a double-buffered page in its own block RAM. Full
pages go to a ring in two ZBT SRAMs and are drained to the host through a 32-bit USB FIFO
bridge, which also carries the register bus. When the coders or the drain fall behind, a
credit pair on each cable stops the emulator, so no cycle is lost or repeated. A pulled
cable or a dead clock leaves a marked gap in the trace of its own port, and the port
retrains without reconfiguration. For board bring-up each port has a pattern source that
can stand in for its cable, both SRAMs can be tested from the registers, and the registers
show clock, lane and training figures.

The device is an LFE5U-85F, speed grade 8, in the 756-ball caBGA. Pins and banks are in
the "Pin and bank plan", clocks, resets and clock crossings in the "Clock and reset plan".
What is seen at the cable, SRAM and bridge pins and in the registers is in the interface
specification, which also gives the bridge packet and command formats.

Data path
---------

Each port has a cable receiver, a skid buffer, a port admission unit and two coder lanes.
Lane 0 of a port takes the even banks and lane 1 the odd banks, and both take one bank per
core cycle, so a frame takes 32 core cycles. A coder lane is a change detector, a change
compactor and a run-length coder with its bit packer. Both ports share the page stager,
the flush reader, the page ring with its two ZBT page controllers, the upload engine and
the register file.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Unit
     - Count
     - Clock
     - Job
   * - Cable receiver
     - 2
     - rxN
     - gearing, per-lane delay, bit slip, deskew, frame check
   * - Skid buffer
     - 2
     - rxN, core
     - 16 committed frames, written by beat, read by bank pair
   * - Port admission
     - 2
     - core
     - the only stall point, inserts gap and flush passes
   * - Change detector
     - 4
     - core, reg
     - prior-cycle store, mask copies, XOR
   * - Change compactor
     - 4
     - core
     - count of changes and the first eight positions
   * - Run-length coder and bit packer
     - 4
     - core
     - codes, page decisions, packing into words
   * - Page stager
     - 1
     - core
     - 128 page EBRs, 20 header EBRs, write queues, half states, page events
   * - Flush reader
     - 1
     - sram
     - per-bank queue tables, copies queued pages out of the EBRs
   * - Page ring, ZBT page controllers
     - 1, 2
     - sram
     - 8,192 page slots striped over both SRAMs, drain reader
   * - Upload engine, bridge interface, command parser
     - 1
     - bridge
     - packets, bridge pins, commands
   * - Register file
     - 1
     - reg
     - register map, snapshots, acknowledge, staging masks and apply
   * - Credit flow and link monitor
     - 2
     - core
     - credit and link-status levels, link-loss detection, counters
   * - Pattern source
     - 2
     - core
     - known words for bring-up in place of the skid buffer's frames
   * - SRAM test engine
     - 2
     - sram
     - March C- through its ZBT controller
   * - Clock status and lane figures
     - 1
     - reg, rxN
     - lock bits, frequency counters, copies of the lane figures

Cable frames
------------

Every beat on a cable is 64 bits, one per rx_clk cycle (150 MHz). Lane i carries beat bits
4i to 4i+3 and sends bit 4i first. The emulator sends one of three things.

- Training pattern, while the link-status pair is low. Every lane repeats the 16-bit word
  TRAIN = 16'hF0A6 LSB first, so the lane's nibble in beat k of a 4-beat block is
  TRAIN[4k+3:4k] (6, A, 0, F). TRAIN is not periodic with any period below 16 bits, so all
  16 rotations differ and one rotation fixes both the lane's bit slip and its beat offset.
- Idle beats, 64'hA5A5_A5A5_A5A5_A5A5, between frames while the link-status pair is high.
  Any number of them, zero included, may separate two frames.
- Frames of 66 beats, never split by idle beats.

.. list-table:: Frame
   :header-rows: 1
   :widths: 14 18 68

   * - Beat
     - Bits
     - Contents
   * - 0 (header)
     - [47:0]
     - emulated cycle number
   * -
     - [55:48]
     - flags, sent as 0 and ignored
   * -
     - [63:56]
     - sync, 8'hD2
   * - 1 + b, b = 0..63
     - [63:0]
     - bank b, bit j is probe signal 64b + j
   * - 65 (check)
     - [31:0]
     - CRC-32 over beats 0 to 64
   * -
     - [63:32]
     - check marker, 32'h3CA5_5AC3

The CRC is the IEEE 802.3 CRC-32 in its reflected form with initial value and final XOR
of 32'hFFFF_FFFF (the zlib crc32), taken over 520 bytes. Every beat counts as 8 bytes,
least significant byte first.

Between two retrainings the cycle numbers step by exactly one from frame to frame. After
a retraining the emulator carries on with a cycle number above every number it has sent
before, so a cycle is never repeated. The frames in between are missing from the trace
and the gap is marked. The emulator starts a frame only while it sees credit high, except
that it may start up to 8 more frames after it sees credit drop (an assumed figure).

Link training
-------------

The receiver gears every lane 1:4 in an IDDRX2F (Q0 is the earliest bit) and delays it in
its own DELAYF. Training starts when the link monitor releases the receive reset, with the
link-status pair low.

1. Eye scan. All 16 DELAYF lines step together through their 128 taps. At each tap the
   receiver waits 8 beats and then compares every lane nibble with the one four beats
   earlier for 20 beats, and it keeps per lane the widest run of stable taps. The taps of
   25 ps span 3.2 ns, or 1.9 UI, so the scan always holds one whole eye.
2. Centring. Each lane is set to the middle of its widest run. A run narrower than 8 taps
   restarts the scan.
3. Bit slip and beat offset. The rotation of TRAIN seen on a lane gives its bit slip (0 to
   3), done in fabric, and its beat offset within the 4-beat block.
4. Deskew. Lanes may arrive up to 2 UI apart. The receiver delays every lane in fabric to
   line up with the latest one. It resolves a spread below 8 bits, which covers the 2 UI
   of the cable and up to 1.9 UI from the choice of eye.
5. After 16 beats in which all lanes agree, the receiver reports alignment, the link
   monitor raises link-status, and the receiver waits for idle beats and the first header.

A training pass takes about 4,400 rx_clk cycles (29 us), most of it in the scan. A failure
in any step restarts the scan. The link monitor ends a training that has not reached
alignment 100 us after the receive reset was released (cause 4). This timeout is counted
in core_clk, and the receiver's own timeout in rx_clk is not used.

Once the port is up, the receiver checks every beat between frames (it must be the idle
pattern or a header with sync 8'hD2) and every frame (sync, CRC, check marker, and a cycle
number one above the last committed frame). The continuity check is armed at the first
frame after training, and that frame's cycle number is the new base. A frame enters the
skid buffer only when its check beat passes and the buffer has a free slot. A frame that
finds no slot counts as a check failure, as does a beat between frames that is neither
idle nor a header. The receiver reports only the first failure after a receive reset and
commits nothing more until the next one.

The first frame committed after a receive reset that followed a committed frame carries
the gap flag, so the core runs a gap pass before it. The first frame after power-up
carries none. An epoch's START pages therefore have GAP set only if a retraining came
before the epoch's first frame, and then the pass only rewrites their open headers.

Skid buffer and credit
----------------------

The skid buffer is an asynchronous FIFO of 16 frames. The receiver writes a frame's 64
payload beats alternately into an even and an odd bank, each 512 entries of 72 bits (two
EBRs), and the core reads one bank pair (128 bits) per core cycle. The cycle number and
gap flag of each of the 16 slots are kept in a LUT memory, so the spare 8 bits of the EBR
words are unused. The write side publishes a Gray count of committed frames, which steps
by one per commit, and the read side returns a Gray count of consumed frames. Beat
addresses are derived from these counts, never synchronised on their own. The beats of a
frame always go to the slot of the next commit, so a frame cut short is simply overwritten
by the next one.

The committed and consumed counts and their synchronisers are reset only by the
all-domain reset, through rx_fifo_reset and core_fifo_reset. These two are asserted
together and released each in its own domain. A receive reset keeps them, and so does a
core reset alone. After a core reset the committed frames are still there, and the frame
being read is presented again from pair 0 to the new epoch. The level stays valid through
a core reset, because credit is built from it.

The core reads at 3.125 M frames/s (32 core cycles per frame), above the 2.27 M frames/s
of frames sent back to back on the cable, so the skid stays nearly empty unless admission
stalls. The credit level
counts the committed frames not yet consumed (level) plus one frame always taken to be in
reception.

A flush request notes the committed count in the core domain (flush_mark), and
flush_frames_due is high while the consumed count differs from that mark. The consumed
count steps by one and the mark is at most 16 frames ahead of it, so the two meet
exactly. Once the count has passed the mark the flag rises again, so admission reads it
only while a flush is pending. Both comparisons, with and without the frame whose last
pair was taken in the previous cycle, are registered, so the flag adds no compare or carry
chain to the admission decision. The mark is reset with the counts.

.. list-table:: Credit thresholds
   :header-rows: 1
   :widths: 52 16 32

   * - Figure
     - Frames
     - Derivation
   * - Skid depth
     - 16
     - 512 bank-pair entries of 32 per frame
   * - Credit drops when
     - level + 1 >= 6
     - 5 committed, 1 in reception
   * - Room left when credit drops
     - 10
     - 16 - 6
   * - Started before the emulator sees the drop
     - 1
     - credit path below one frame time
   * - Emulator overrun after it sees the drop
     - 8
     - assumed figure
   * - Worst fill
     - 15
     - 6 + 1 + 8, one frame spare
   * - Credit returns when
     - level + 1 <= 4
     - 3 committed frames keep the core busy while the emulator restarts

The credit path runs from a commit in rx_clk to the emulator's sampling of the pair. The
Gray count crosses in up to three core cycles, the comparison and the output flop take two
more, and the LVDS driver, about 5 m of cable (assumed 25 ns) and the emulator's input
synchroniser (assumed 100 ns) follow. That totals about 170 ns, below the 440 ns that the
shortest frame takes on the cable (66 beats at 150 MHz), so at most one more frame starts
before the emulator sees the drop. When credit returns, the 3 committed frames take the
core 960 ns, more than the 170 ns restart latency plus the 440 ns of the next frame, so
the core does not run dry. The 2-frame hysteresis keeps the pair from toggling per frame.

Link monitor
------------

Both loss detectors are timed in core_clk, which always runs.

- Clock window. The cable I/O cell divides rx_clk by 16 in a divider that is never reset
  (9.375 MHz at 150 MHz). The core synchronises it and counts its rising edges in every
  1 us window of core_clk (100 cycles). A 150 MHz clock gives 9 or 10 edges. A count
  outside 8 to 11 means a bad clock (cause 1), so any clock below 112 MHz or above
  192 MHz is caught, a chattering open input included.
- Symbol window. The receiver toggles a flag on every good idle, header and check beat.
  The flag changes at most once in four rx_clk cycles (26.7 ns), and an event in between
  is carried to the next change, because the check beat and the header of a frame sent
  right after it come one rx_clk cycle apart, and two changes inside one core_clk period
  can cancel at the synchroniser. The window is armed when link-status rises. With the port up, no toggle for 2 us of
  core_clk (200 cycles) means the link is lost (cause 2). Inside a frame the longest
  stretch without a toggle is the 64 payload beats (427 ns).
- Frame check. A check failure reported by the receiver takes the port down at once
  (cause 3).

.. list-table:: Detection budget
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Worst time
   * - Symbol window from the last good beat, or one partial and one whole clock window
     - 2.00 us
   * - Toggle or probe synchroniser and edge detect
     - 0.03 us
   * - Port state to rx reset, link-status and credit flops, output buffers
     - 0.04 us
   * - Total, against 10 us
     - 2.07 us

Measured from the fault to link-status low, the times are well inside the budget.

.. list-table:: Measured detection
   :header-rows: 1
   :widths: 30 35 35

   * - Fault
     - Link unit testbench, 40 seeds
     - Cable testbench, at the pin
   * - Stuck symbols or lane
     - 1.62 to 2.03 us
     - 135 to 535 ns
   * - Check failure
     - 0.04 us
     - CRC error 635 to 1,055 ns, cycle jump 615 to 1,005 ns
   * - Stopped clock
     - 0.26 to 1.18 us
     - 115 to 495 ns
   * - Chattering clock
     - 0.27 to 1.76 us
     - 355 ns
   * - Pulled cable
     - 0.20 to 1.23 us
     - 385 ns

When a port goes down, link-status and credit drop, the receiver is held in reset and its
partial frame is discarded. The core goes on coding the frames already committed.
Retraining starts once the clock count has been inside its window for one whole window
and the port's events have been taken. The link monitor then stops the edge clock
(ECLKSYNCB stop), pulses the CLKDIVF reset, starts the edge clock again, releases the
receive reset and enters training. Each of these steps takes 8 core cycles. STATUS shows
the port as training from the first step to the end of training. A port disabled in
CONTROL goes down and stays down until it is enabled again.

Each port has its own queue of two events (one down, one up) in the link monitor. The
port leaves the down state only when the event FIFO has taken both, so no event is ever
dropped, and a port that goes down while the bridge is in reset cannot retrain until the
reset ends. The events are:

- a down event when an up port goes down, with its cause (0 for a disable) and the last
  committed cycle, which is read 32 core cycles after the receive reset asserts so that
  no late commit is missed,
- one down event with cause 4 for every run of failed trainings,
- an up event when training ends.

A clock or check failure during training, or a disable while the port is not up, sends no
event.

Coded format
------------

This is coded-format version 2, which VERSION bits [7:0] report. Every bank of a port
is coded on its own. With signal mask s(c) of the bank in cycle c (a set bit drops the
signal, see Per-signal mask) and prior word p(c), the change mask is
m(c) = (word(c) XOR p(c)) AND NOT s(c). The prior word is then updated to
p(c+1) = (word(c) AND NOT s(c)) OR (p(c) AND s(c)), so a masked signal keeps its last coded
value. After a core reset the prior word counts as 0, and the first coded cycle of every
bank is a literal, whatever its change count, carrying 0 for masked signals.

Codes are appended to the body of the bank's open page. A field of width w and value v is
appended with v[0] first, and stream bit k of the body goes to body word k/32, bit k mod 32.
Body word 0 is page word 6. Every code begins with its 2-bit type.

.. list-table:: Codes
   :header-rows: 1
   :widths: 8 14 38 12 28

   * - Type
     - Name
     - Fields after the type
     - Bits
     - Meaning
   * - 0
     - SHORT_RUN
     - n, 4 bits
     - 6
     - n + 1 idle cycles (1 to 16)
   * - 1
     - LONG_RUN
     - n, 16 bits
     - 18
     - n + 1 idle cycles (17 to 65,536)
   * - 2
     - SPARSE
     - c, 3 bits, then c + 1 positions of 6 bits in ascending order
     - 5 + 6(c + 1)
     - one cycle with c + 1 (1 to 8) changes
   * - 3
     - LITERAL
     - mask, 64 bits
     - 66
     - one cycle, the whole mask

- A cycle with 1 to 8 changes codes as SPARSE, one with 9 to 64 changes (and the forced
  first cycle) as LITERAL. The longest sparse code (53 bits) is shorter than a literal.
- A run of 1 to 16 idle cycles codes as SHORT_RUN, one of 17 to 65,536 as LONG_RUN.
- The coder holds a pending run of 0 to 65,535 idle cycles per bank. An idle cycle adds
  one. When it would reach 65,536, a LONG_RUN of 65,536 is emitted and the pending run
  becomes 0. A cycle with changes emits its pending run, if any, and then its own code.
- The codes emitted in one visit form a group. A group is at most 84 bits (an 18-bit run
  and a literal), or the 18-bit run of 65,536 on its own.

Pages
~~~~~

A page is one half of a bank's page EBR, 256 words of 32 bits. Words 0 to 2, 4 and 5 are
written when the page opens, word 3 when it closes, and the body (words 6 to 255, 8,000
bits) while coding.

.. list-table:: Page header
   :header-rows: 1
   :widths: 8 12 80

   * - Word
     - Bits
     - Contents
   * - 0
     - [5:0]
     - bank
   * -
     - [6]
     - port
   * -
     - [7]
     - 0
   * -
     - [15:8]
     - epoch
   * -
     - [31:16]
     - sequence number
   * - 1
     - [31:0]
     - first cycle [31:0]
   * - 2
     - [15:0]
     - first cycle [47:32]
   * -
     - [16]
     - START, first page of the bank in this epoch
   * -
     - [17]
     - GAP, a gap lies before the first cycle
   * -
     - [31:18]
     - 0
   * - 3
     - [12:0]
     - used bits, the number of code bits in the body (0 to 8,000)
   * -
     - [13]
     - FLUSH, closed by a flush pass
   * -
     - [14]
     - MASK, closed by a mask pass
   * -
     - [31:15]
     - 0
   * - 4
     - [31:0]
     - signal mask [31:0], in force over every cycle of the page
   * - 5
     - [31:0]
     - signal mask [63:32]

- The first cycle of a page is the first cycle covered by its first code. For a group
  that opens a page it is the current cycle minus the pending run. The decoder works out
  the cycles a page covers from its codes.
- Unused bits of the last body word are 0. Words past it are undefined and never sent.
- Every page keeps an 18-bit reserve for a closing run. A group goes into the open page
  only if used + group + 18 <= 8,000. Otherwise the page is closed, the other half opens
  and the group goes at the start of the new page. After every group used <= 7,982, so
  any pending run (one code of at most 18 bits) still fits when a pass closes the page.
- A page closes when full, in a gap pass, in a flush pass or in a mask pass.
- Words 4 and 5 hold the bank's signal mask when the page's header was written. Every
  header write, the gap pass's rewrite of an empty page included, writes words 0 to 2, 4
  and 5 together. A mask pass
  closes every page that holds codes or has a pending run, and rewrites words 4 and 5 of
  an open page whose header is written but which holds nothing, so the mask is the same
  over every cycle that a page covers.
- After a core reset half 0 of every bank is open and half 1 is free. The header of the
  first page is written with its first group, or by a gap pass that rewrites it.
- Sequence numbers are 16 bits per bank, start at 0 in each epoch and step per page. A
  bank's pages leave in sequence order and the ring holds at most 8,192 pages, so the
  wrap at 65,536 can never make two pages of one bank ambiguous.

A full page holds between 7,899 bits (an 84-bit group refused at 7,899) and 7,982 bits of
codes, and a literal-only page holds 120 literals (7,920 bits). Version 1 had a 4-word
header and 8,064 body bits.

Epoch
~~~~~

The epoch is an 8-bit counter in every page header. The all-domain reset clears it, and
it steps at the end of every core reset (the one inside the all-domain reset included, so
the first epoch after power-up is 1). A core reset alone, which the host asks for with
CONTROL RESTART, keeps it and steps it. The host decoder restarts a port's decoding when
the epoch changes, because every bank then starts again with a literal against a zero
word. It keeps a port's epochs in the order in which their first page arrives, since
after 128 to 255 core resets without a page, 8-bit serial order would put the new epoch
first. After 256 core resets without a page the epoch comes back to a value the host
already holds. A START page for a bank that already has a START page in that epoch is
therefore a resend only if its first cycle is the same. Otherwise it begins a new epoch
with the same number, and the host restarts the port there. One bank's START pages in two
epochs always differ in first cycle, because a page in the ring covers only cycles
consumed before the core reset, and cycle numbers never repeat. Among epochs of one
number a page goes to the newest, except for pages resent after a bridge reset, which the
interface specification places by packet number.

Passes
~~~~~~

Passes run at a frame boundary of one port, in stream order, and never touch the other
port. A pass visits all 32 bank pairs of the port like a frame, one pair per core cycle.

- Gap pass, before the first frame committed after a training (gap flag). A bank whose
  page holds codes, or which has a pending run, emits the run into the open page, closes
  it and opens the other half with the post-gap frame's cycle as first cycle and GAP set.
  A bank with an empty page and no run only has its open header rewritten with the same
  first cycle and GAP. The prior-cycle store is kept, so the post-gap frame is coded
  against the last word before the gap.
- Flush pass, asked for by the host (CONTROL flush request). It runs at the first frame
  boundary at which every frame committed to the skid buffer before the request has been
  read, at once if there is none. Frames committed later wait for it. A bank with codes or
  a pending run emits
  the run, closes its page with FLUSH set and opens the other half with first cycle one
  above the last coded cycle. Other banks are left alone. As soon as the last bundles of
  the pass leave the coder, the port sends its own FLUSH_DONE event with the last coded
  cycle (0 if nothing was coded in this epoch).
- Mask pass, when the host applies a new mask to the port (see Per-signal mask). It runs
  at the first frame boundary after the apply reaches admission, at once if no frame is
  being read. A bank with codes or a pending run emits the run, closes its page with MASK
  set and opens the other half with first cycle one above the last coded cycle. A bank
  with an empty page and no run whose header is written only has words 4 and 5 of its
  open page rewritten, and a bank whose header is not yet written is left alone. Every
  visit of the pass already carries the new mask, so the opened and rewritten headers show
  it.
- Several flush requests before a pass starts give one pass and one FLUSH_DONE. A request
  during a pass gives one more pass.
- At one boundary the order follows the commit of the frame with the gap flag. If it was
  committed before the request, which is always so once its gap pass has started, the gap
  pass and that frame come first. Otherwise the flush pass runs first.
- A mask pass that is due goes before a flush pass or a gap pass that has not started, and
  a pass already running finishes first. Either order leaves every page with the mask in
  force over its cycles. A gap pass after a mask pass finds every page empty and rewrites
  its header with GAP, and a mask pass after a gap or flush pass rewrites words 4 and 5 of
  the pages that those opened.
- A pass is admitted for a bank pair only when the other half of both banks is free.

Gap and flush rules worked through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a bank whose open half A holds 7,982 bits, with half B queued for flushing and a
pending run of 40,000 idle cycles when the cable is pulled.

- The gap pass for its pair waits until B is free. It then emits LONG_RUN(40,000), 18
  bits, into A (8,000 bits), closes A and opens B with GAP. Without the reserve, A could
  have held 7,996 bits, the run would have gone into B, and B would have needed closing
  too, leaving no half for the post-gap page.
- Without the wait the pass would have opened B while the flush reader was still copying
  it.
- The wait is bounded by the flush of the queued pages ahead of B. With all 128 banks
  queued it is 128 pages of 264 sram cycles, about 250 us, while the ring has
  room. While the ports go on coding, pages that fill meanwhile share the flush reader,
  so the wait can be longer. It costs throughput only. The port stalls for that time (its credit drops at 6 frames), which costs
  throughput and never data. With the ring full it lasts until the host acknowledges
  pages.

Per-signal mask
---------------

Every signal of both ports has a mask bit, and a masked signal never counts as changed
(see Coded format). The mask is meant for noisy probes that would otherwise code worse than
the bridge can drain.

- Copies. Each change detector keeps two copies of the masks of its 32 banks (2 x 32 x 64
  bits) in distributed RAM, written on reg_clk and read on core_clk. One copy is active
  and the other is the staging copy. The core reads only the active copy and the register
  file writes only the staging copy.
- Selection. Per port the register file keeps a 2-bit selection that moves only along
  00, 01, 11, 01, 11 and so on, one bit per step. 00 means that no mask is in force (every
  signal unmasked, copy 0 nominally active), 01 that copy 1 is active and 11 that copy 0
  is active. The staging copy is the other one. An accepted apply takes the selection one
  step, so the first apply after the all-domain reset brings a mask into force and later
  applies swap the copies. The selection is reset only by the all-domain reset.
- Adoption. The core synchronises the selection with two flops that only the all-domain
  reset clears. When admission sees it differ from the port's own copy, it runs a mask pass
  (see Passes) whose visits, and every visit after them, read the new copy. It returns the
  selection to the register file as an acknowledge once the last visit of the pass has been
  issued. The port's copy and acknowledge registers are reset only by the all-domain
  reset. During a core reset and in its first cycle after, the core follows the selection
  without a pass, so a core reset never makes the staging copy active behind the register
  file. A selection that reaches the core's synchroniser before the reset ends is taken
  this way, and one that arrives later gets a mask pass like any other.
- Apply. An apply is accepted only when the port's apply is not busy and all 128 staging
  words of the port have been written since the last switch. Busy runs from the accepted
  apply until the acknowledge matches the selection in reg_clk. A staging write while busy
  and an apply that is busy or incomplete are refused. Nothing is held, so the register
  bus never waits for a pass, and the refusal sets the port's sticky mask error bit. The
  two ports apply independently.
- Written map. Per port the register file keeps one flag per staging word, set by an
  accepted staging write and cleared by an accepted apply, by a reg reset and while the
  bridge reset reaches reg_clk, and a count of the flags set, which MASK_STAGED shows. An
  apply needs the count at 128, so staging words lost in a bridge reset or refused while
  busy are never applied unseen, a word written again and then lost included.
- Write bus. Only the write enable of the registered write bus takes the reg reset. Its
  port, copy, word and data flops take only the all-domain reset, which also clears the
  selections, so a reg reset arriving next to a write can never move the write to another
  entry.
- Record. Words 4 and 5 of every page hold the mask in force over the page's cycles, so
  pages sent again after a bridge reset still say which signals were masked. The decoder
  reports a masked signal as untraced for the cycles of the page and reconstructs the
  others exactly. A signal unmasked after it changed is coded as a change in its first
  unmasked cycle, because the prior word kept its last coded value.

The detector reads the mask of a visit in the visit's cycle and registers it, so the only
logic that the mask adds behind the prior-cycle store is one LUT per bit for the change
mask and one for the write-back. The raw 64-bit mask travels with the visit through the
compactor to the coder, which writes it into words 4 and 5 when it writes a header.

A mask pass closes up to 64 pages of the port, one per bank with codes or a pending run.
Pages are copied whole, so an apply costs the flush reader up to 64 pages of 264 sram_clk
cycles, about 127 us, shared with the other port's pages. At the hot-bank load (about
12:1) an apply to one port was copied within 133 us and an apply to both within 266 us,
with no stall on either port (tb-top-directed, case r25_mask_cost). A pass waits at each
bank pair whose other half is still queued, so an apply to a port within about 270 us of
its last one stalls that port until those pages are copied, 301 us in that case. This
costs throughput and never data, and a host that wants no stall leaves that time between
applies to one port. Writing the 128 staging words of
a port takes 256 command words, about 3 us of bridge time with the command reads
interleaved.

.. list-table:: Apply timeline, port idle or coding
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time
   * - Apply command executed, selection steps, busy set
     - reg_clk cycle t
   * - Selection seen by admission
     - 2 to 3 core cycles later
   * - Mask pass starts
     - at the next frame boundary, up to 32 core cycles (one frame being read), or
       longer while a pass waits for a free half
   * - Last visit of the pass issued, acknowledge set
     - 32 core cycles after the pass starts, when every bank pair has its other half free
   * - Busy clears
     - 2 to 3 reg_clk cycles after the acknowledge

Board bring-up and self-test
----------------------------

A new board is brought up, and every built board tested, before an emulator is attached,
and the board team needs the link margins once one is. For this each port has a pattern
source that stands in for its cable, each ZBT controller has a memory test, the upload
engine can send TEST packets, and the registers show PLL locks, clock frequencies, lane
figures and training counts. Every command carries a check. The coded format, pins, clocks
and floorplan regions are unchanged. The order of use and the expected figures are in the
"Board bring-up guide", and the registers and host rules in the interface specification.

Pattern source operation
~~~~~~~~~~~~~~~~~~~~~~~~

Each port has a pattern source on core_clk in front of port admission. Once the host
selects it, admission reads bank pairs from the source instead of the skid buffer. The
source makes the 64 bank words of a cycle from a seed, the cycle number and a profile, so
the model reproduces them bit for bit and the host compares its decoded trace with the
model's words, with no emulator attached.

At the switch to the source the core captures the seed S, the profile, the sparse count N,
the divider D and the base B from the source registers. Profiles 5 to 7 act as 0, N above
8 acts as 8, D below 32 acts as 32, and bit 47 of B is always 1. Words are 64 bits, sums
are taken modulo 2^64, and rotl64(v, r) rotates v left by r bits.

- Key. K = {S, S XOR 32'h9E37_79B9}, with S in bits [63:32].
- Background of bank b (0 to 63). R(b) = K XOR {8{2'b00, b[5:0]}}, so every octet of K is
  XORed with b.
- Generator for the 48-bit cycle c and the bank b. Start from
  v = {c[47:0], 10'b0, b[5:0]} XOR K and apply three rounds of
  v = v + (rotl64(v, 32) XOR K) followed by v = v XOR rotl64(v, 13) XOR rotl64(v, 41).
  G(c, b) is the final v.
- Octet pick sel_N(g), for N from 1 to 8. With o = g[2:0], octet t (0 to 7) is chosen when
  (t - o) mod 8 < N, and a chosen octet contributes the one bit 8t + g[3t+5:3t+3]. So
  sel_N(g) has exactly N bits set, each in its own octet.

.. list-table:: Profiles
   :header-rows: 1
   :widths: 20 52 28

   * - Profile
     - Word of bank b in cycle c
     - Changes per bank and cycle
   * - 0 idle
     - R(b)
     - 0
   * - 1 sparse
     - R(b) XOR sel_N(G({c[47:1], 1'b0}, b)) for odd c, R(b) for even c. N = 0 gives
       R(b)
     - N
   * - 2 bank-edge
     - R(b) XOR 64'h8000_0000_0000_0001 for odd c, R(b) for even c
     - 2, signals 0 and 63
   * - 3 all-toggling
     - NOT R(b) for odd c, R(b) for even c
     - 64
   * - 4 random literal
     - G(c, b)
     - about 31, at least 11 in the samples measured (runs/source-profile-20261222)

In the sparse profile the set picked for an odd cycle is applied in that cycle and removed
in the next, so exactly N signals of every bank change in every cycle, and every cycle
codes as one SPARSE code of 5 + 6N bits per bank. Bank-edge cycles code as SPARSE codes of
17 bits, and the last two profiles as literals. The first cycle of an epoch is a literal
in every profile, as always.

.. list-table:: Worked values for S = 1
   :header-rows: 1
   :widths: 45 55

   * - Value
     - Word
   * - K
     - 0x0000_0001_9E37_79B8
   * - R(5)
     - 0x0505_0504_9B32_7CBD
   * - G(0, 0)
     - 0xD031_3009_EAAA_AF96
   * - G(2, 5)
     - 0x217E_F1AF_47B9_BA29
   * - sel_3(G(2, 5)), bits 8, 21 and 27
     - 0x0000_0000_0820_0100
   * - Sparse word, N = 3, bank 5, cycle 3
     - 0x0505_0504_9312_7DBD

The first source frame after a switch has cycle B, and every later frame one more. The
source's cycle counter steps when admission takes the last pair of a frame. The first pair
of a frame is presented once the last pair of the previous frame has been taken and at
least D core cycles have passed since the previous frame's first pair was taken. The first
frame after the switch is presented at once, behind the switch's gap pass. Until that
pass has ended the source presents nothing, so the wait counts neither as held cycles nor
as stall, although the pass can itself wait for free halves, for example while the pages
of an earlier run are still copied. The pairs of a frame are presented back to back as
admission takes them. A frame held at admission does not delay the next: its first pair
is presented in the cycle after the last pair's take, once D cycles have passed. The cycle
counter is 48 bits and wraps from 2^48 - 1 to 0, which leaves the range of source cycles,
so the host chooses a base at least the run's length below 2^48. The source therefore runs at
100 MHz / D frames per second at most, 2 M cycles/s at the reset value D = 50 and
3.125 M cycles/s, admission's own rate, at D = 32. It takes no credit, so it stalls only
where admission stalls, on the room and free-half flags and behind passes (design review,
R42). In the sparse profile with N = 1 every bank codes 11 bits a cycle, so one port at
D = 50 needs 1.41 Gb/s of codes and both ports at D = 68 (1.47 M cycles/s each) need
2.07 Gb/s, both below the no-stall threshold of 2.094 Gb/s (see Compression thresholds).
The top-level runs that must not stall use these settings (R54).

A held cycle is a core cycle in which the source presents a pair that admission does not
take. PORT_SOURCE_HELD counts the held cycles. In source mode PORT_STALL_US counts the 1 us
windows (100 core cycles) with at least one held cycle, and PORT_FRAMES and
PORT_LAST_CYCLE count a source frame when its last pair is taken. Credit is not counted in
source mode.

The link monitor treats the port as disabled, whatever CONTROL says, while the
synchronised select or admission's source state is set, so the port is held down from the
moment the select reaches core_clk until admission is back on the cable. Its credit and
link-status pairs are then low, the cable is held in receive reset, no training runs, and
no loss, gap or event comes from the cable, so an attached emulator sees the port not
ready and waits. flush_frames_due is 0 in source mode, so a flush pass runs at the next
source frame boundary.

Admission keeps its own source state. The host's select reaches core_clk through two
flops that only the all-domain reset clears. When it differs from admission's state,
admission switches at the first frame boundary at which the port is drained, the skid
level is 0 (no committed frame unread and none being read) and no flush, gap or mask pass
is due or running. The link monitor reports the port drained once it has been down with
its receive reset asserted for 32 core cycles, the wait after which a down event reads the
last committed cycle, so a frame whose check passed just before the receive reset has
reached the skid level by then (R46).

- To the source, admission captures the configuration, runs a gap pass with cycle B and
  then presents source frames.
- To the cable, admission stops taking source frames at a frame boundary and owes a gap
  pass, which runs before the first cable frame whatever that frame's gap flag.

No page therefore holds cycles of both sources, and no cable frame committed before a
switch is read after it (R41, R46). At the switch admission sets its acknowledge to its new
state. The acknowledge is reset only by the all-domain reset and returns to reg_clk
through two flops, and STATUS shows it as source selected. Select busy is the written
select differing from the acknowledge. A core reset does not end busy, and the switch
happens after the reset, at the first allowed boundary.

A select request, a SOURCE_CONTROL write whose select differs from the current one, is
accepted only while the port's CONTROL enable bit is 0, its select is not busy and no SRAM
test is busy. A CONTROL write that sets the enable bit of a port whose select is busy has
that bit refused, so it stays 0 (R46). Profile, N, seed, divider and base are written only
while the source is neither selected nor select busy, and a SOURCE_CONTROL write counts as
a write of profile and N only where it changes them. A refused write leaves the register
as it was and sets the port's sticky source error bit, and the clear bit is applied before
the rest of the write. Since the configuration changes only while the core does not use
it, it crosses to core_clk as a quasi-static value captured at the switch. Source cycles
start again at B at every switch, so before each select the host writes a base above every
source cycle that it holds for the port in the epoch (R44). Since bit 47 of B is 1, source
cycles lie from 2^47 to 2^48 - 1, while the emulator's stay below 2^47. A switch from the
cable to the source therefore always steps the port's cycles forward, and the return to
the cable needs a RESTART, whose new epoch the host orders by arrival (R51).

The source registers and the select take only the all-domain reset, and so do the
source's cycle counter, its selection state and the captured configuration, so neither a
reg reset nor a core reset changes a running source. A core reset empties the source's
pipeline and restarts its pacing, and the frame being presented is presented again from
pair 0, as the skid buffer does. A RESTART thus neither loses nor repeats a source cycle,
apart from the cycles in the pages lost with the stager.

SRAM test
~~~~~~~~~

Each ZBT controller has a test engine on sram_clk. Both engines run together, so a test
covers both SRAMs at once, 36 bits a word. It runs March C- over the addresses 0 to
WORDS - 1, with WORDS from SRAM_TEST_WORDS. Up means address 0 first.

.. list-table:: March C-
   :header-rows: 1
   :widths: 12 16 72

   * - Element
     - Order
     - Operations at each address
   * - 0
     - up
     - write D
   * - 1
     - up
     - read D, write NOT D
   * - 2
     - up
     - read NOT D, write D
   * - 3
     - down
     - read D, write NOT D
   * - 4
     - down
     - read NOT D, write D
   * - 5
     - up
     - read D

The background D(a) of the 20-bit address a is 36'h0 (solid), 36'h5_5555_5555 at even and
36'hA_AAAA_AAAA at odd addresses (checkerboard), or {a[15:0], a[19:0]} (address-in-data).
Checkerboard puts opposite values on neighbouring data lines, so it also shows shorts
between them. Address-in-data writes the address into every word, so the word read back
names the address whose write reached the cell. The parity bits are tested like the
others, although the ring writes them as 0.

The engines issue through their controllers with the controllers' bus rule, a cycle every
clock and one idle cycle at each change of direction. Elements 0 and 5 take one cycle per
address and each of elements 1 to 4 takes four (read, idle, write, idle), so a test takes
18 x WORDS sram_clk cycles and a few more for the pipeline, or 141.6 ms for 2^20 words at
133.33 MHz, per background. A read is compared in the input register stage, where the
controller takes its read data. Every mismatching 36-bit word of a device counts one error
in SRAM_TEST_ERRORS, which saturates at 2^32 - 1. The first mismatch is recorded with its
device, address, element, expected and read word. When both devices fail first in the
same cycle, device 0 is recorded.

A start is judged twice. The register file accepts it only when both CONTROL enable bits
are 0, neither port's source is selected or select busy, flush busy and apply busy are
clear and no test is busy. Otherwise it refuses the start with the SRAM test error bit. An
accepted start sets busy and steps the request count, which the register file's start
pulse steps on the reg side of the ring's crossing, and which crosses to sram_clk with the
background and WORDS held beside it. The first sram_clk cycle that sees the new count
stops new pages at the ring writer, and the ring judges the conditions over that cycle
and the next two, so that a page that the writer took in the cycle before is seen. It
judges a request that arrives in the first 15 sram_clk cycles after a sram reset once
they have passed. The ring accepts the
request only when

- the engines are not running,
- the ring writer is idle and its count of pages taken, P, equals W and A, both ZBT write
  FIFOs are empty and no write waits in the stage registers (R47),
- the drain reader is idle, and the flush reader is idle with no queued bank, no page in
  copy and its event FIFOs empty,
- the core reports quiet.

Core quiet is a core_clk level, synchronised into sram_clk by two flops. It is set only
when both link monitors report their ports down and drained, both skid levels are 0, no
source is selected, every bank's other half is free, and both ports' admission has stood
idle at a frame boundary, with no pass due or running, and every other half free, for
64 consecutive core cycles. It is 0 during a core reset and for 64 core cycles after it.
A visit's close can reach the other-half-free flags up to 31 cycles after the visit (the
bundle leaves the coder after 15 and the close follows within 16), which 32 idle cycles
would only just cover, so the level waits 64. They cover the coder latency, the stager's
write slots and the close event, so the pages of the last frame coded have reached the
flush reader's event FIFOs when the level rises (R48). If any condition fails the request is refused. Busy clears, SRAM_TEST_STATUS shows
neither passed, failed nor aborted, and the error bit is set. The second judgement is
needed because flush busy clears when both FLUSH_DONE events are queued, while the flushed
pages may still wait in the stager, in the ring writer or in the write FIFOs, and W counts
a page only after its last word (R43). The engines clear their counts and first failure
only when they accept a start, so after a refusal these still hold the last test's
figures, which are valid only while SRAM_TEST_STATUS shows passed, failed or aborted.

From the accepted start to the end of the test the ring writer and the drain reader are
held, so no page is written to or read from the ring, and the pages that the flush reader
would copy wait in the stager. The ring's counts do not change, and since W = A = S at the
start the ring holds no page after the test. While the engines run, their running level
crosses to core_clk as sram_test_running through two flops that take only the all-domain
reset, and both link monitors treat their ports as disabled while it is set, so no port
trains or codes during a test, whatever CONTROL holds (R48). While the test is busy the
register file refuses the enable and flush bits of a CONTROL write, a select request, an
apply, another start, a SRAM_TEST_WORDS write and a SRAM_TEST_CONTROL write that changes
the background, and sets the error bit. The rest of such a write takes effect. RESTART and
a bridge reset do not affect a running test. A sram reset ends it and the reg side shows
aborted. On the board a sram reset comes only with the all-domain reset, so only the
testbench sees this.

The ring returns the engines' busy, the result (passed, failed, aborted or refused), the
background, the error count, the first failure and the request count of the last request
answered to reg_clk in a handshake snapshot. The register file shows the test busy while
its request count differs from that echo or the snapshot shows the engines running, so a
snapshot taken before the request arrived never clears busy. The request count and the reg
copies of the results take only the all-domain reset, so a reg reset alone keeps busy and
the results, and busy goes on following the engines (R49).

Clock status and frequencies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file measures both rx_clk and bridge_pll_clk against reg_clk. Each of these
clocks has a divide-by-16 square wave from a divider that is never reset: the receiver's
rx_clock_probe for a cable, and a new divider on bridge_pll_clk. The wave is synchronised
into reg_clk by two flops, and its rising edges are counted over a gate of 50,000 reg_clk
cycles (1.000 ms). At the end of every gate 16 times the count goes to the register, the
frequency in kHz with a resolution of 16 kHz. The synchroniser needs every level of the
wave to last a reg_clk cycle, which holds for clocks up to 400 MHz. The gate runs from the
reg reset, and CLOCK_STATUS bit 8 is set once the first gate has ended.

CLOCK_STATUS takes the LOCK outputs of the system and deskew PLLs through two-flop
synchronisers. The bridge clock is present while the clock watch in sram_clk does not
report it absent, synchronised into reg_clk by two flops. A cable clock is present while
the link monitor's last 1 us clock window counted 8 to 11 probe edges, and this bit comes
in the core status snapshot. Two sticky bits keep a loss of the deskew PLL lock or of the
bridge clock until CLOCK_STATUS is read (interface specification, Clock figures, and design
review, R53).

Lane figures and training counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a training ends with alignment, the receiver loads the figures of its 16 lanes into
a holding register on rx_clk and toggles a flag one cycle after the load. Per lane these
are the width of the widest run of stable taps in the eye scan (8 bits), the DELAYF tap
chosen at its centre (7 bits), the deskew delay applied to the lane, 0 to 15 bits
(4 bits), and the rotation of TRAIN seen on it (4 bits). The figures and the load enable
are staged one rx_clk cycle before the holding register in flops that take the receive
reset only synchronously, so a receive reset that asserts next to the end of a training
leaves the holding register wholly old or wholly new. The holding register and the flag
have no asynchronous reset other than the all-domain one. The register file copies the
holding register when it sees the flag change, through a two-flop synchroniser and an
edge detector that have no reset, and sets the valid bits. The copy and its valid bits
take the reg reset, so after a reg reset alone the figures read 0 and invalid until the
port's next training ends, and the untouched synchroniser does not copy them again (R52).
The figures of the last good training survive a pulled cable, a receive reset, a core
reset and the failed trainings after them, and a read never mixes two trainings.

Per port the link monitor counts the trainings started, one per release of the receive
reset into training, and the trainings that end without alignment: a training timeout
(cause 4), or a bad clock (cause 1) or check failure (cause 3) while training. The
receiver's own restarts of the scan inside one training are not counted. It also keeps the
cause of the last link loss, that of the last down event with a cause other than 0, and
the cause of the last failed training. These are core figures, cleared by the core reset,
and they reach reg_clk in the core status snapshot. No training starts in source mode.

TEST packets
~~~~~~~~~~~~

A TEST_CONTROL write passes its count to bridge_pll_clk as a held value with a request
toggle. The upload engine then sends that many TEST packets, with t = 0, 1 and so on in
word 1 and payload word j = rotl32(32'h0000_0001, (4t + j) mod 32), inverted for odd j. It
chooses a TEST packet only when no response, event or page waits, so a page waits at most
one TEST packet (7 words). A new count replaces the burst after the packet in progress, a
count of 0 ends it, and a bridge reset ends it and drops the count. A reg reset neither
starts nor ends a burst, and it clears only the value that TEST_CONTROL reads back. The
upload engine's burst-running level returns to reg_clk through two flops and shows in
TEST_CONTROL [31] (R57). TEST packets never touch the ring's packet numbers or ACK.

Command check
~~~~~~~~~~~~~

The command parser checks every pair of words with the CRC-16 of the interface
specification's command format and, after a failure, pushes an ERROR entry and moves on
by one word. The parser forms a held word's share of the check when it stores the word,
so a pair is judged in the cycle after its second word arrives. Every word read adds at
most one entry to the command FIFO, and the bridge's read room counts every word in flight
and every pair not yet pushed (interface specification, Write and read cycles, and design
review, R50). The register file executes an ERROR entry in command order, counts it in
COMMAND_ERRORS and answers with an ERROR packet through the response FIFO. A stale data
word is executed with a probability of at most 2^-16, even one that carries a valid op,
below the target of 1 in 10,000 (design review, R45).

Units
-----

Port lists are given by group, and the module port lists are those of the RTL. Every unit
has its domain clock and reset. Widths are bits.

Cable receiver
~~~~~~~~~~~~~~

One per cable, on rx_clk, split into the cable I/O cell (all ECP5 primitives) and the
receiver in fabric. It performs training, bit slip, deskew and the frame check described
above, writes committed frames into the skid buffer and toggles the symbol and check flags
for the link monitor.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 48

   * - Port
     - Dir
     - Width
     - Meaning
   * - lane_data
     - in
     - 64
     - IDDRX2F outputs, lane i on 4i to 4i+3, Q0 earliest
   * - delay_load_n, delay_move, delay_direction
     - out
     - 16 each
     - DELAYF controls per lane
   * - delay_cflag
     - in
     - 16
     - DELAYF at the end of its range
   * - rx_clock_probe
     - out
     - 1
     - rx_clk / 16, from a divider that is never reset
   * - skid write side
     - out
     - 
     - beat, beat address, commit, rewind
   * - symbol_toggle, check_fail_toggle
     - out
     - 1 each
     - per good idle, header and check beat but at most once in four rx_clk cycles, at
       the first failure after a receive reset
   * - status_training, status_aligned, status_locked
     - out
     - 1 each
     - levels, training runs, all lanes agree, first idle or header beat seen
   * - lane_figures, figures_toggle
     - out
     - 16 x 24, 1
     - holding register of the last training that ended with alignment, toggled one
       cycle after it is written (see Lane figures and training counts)

Skid buffer
~~~~~~~~~~~

Written on rx_clk, read on core_clk, 4 EBRs per port. Its core side is a valid and ready
stream of bank pairs. The read side has three stages: the EBR output, a register beside
the EBRs and a two-entry FIFO beside port admission. The FIFO is written only while it has
a free entry, so admission's ready reaches only the FIFO's read pointer within a cycle. A
frame counts as consumed when admission takes its last pair, so the at most four pairs in
the read stages still count in the level. A committed frame reaches admission three core
cycles after its count is seen in core_clk.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - pair_valid
     - out
     - 1
     - a bank pair of a committed frame is presented
   * - pair_ready
     - in
     - 1
     - the pair is taken this core cycle
   * - pair_data
     - out
     - 128
     - bank 2k on [63:0], bank 2k + 1 on [127:64]
   * - pair_index
     - out
     - 5
     - k
   * - frame_cycle
     - out
     - 48
     - cycle number of the frame presented
   * - frame_gap
     - out
     - 1
     - gap flag of the frame presented
   * - level
     - out
     - 5
     - committed frames not yet wholly consumed
   * - frame_committed, last_commit_cycle
     - out
     - 1, 48
     - one cycle per commit seen, cycle number of the newest committed frame
   * - flush_mark
     - in
     - 1
     - pulse with the flush request: note the committed count
   * - flush_frames_due
     - out
     - 1
     - the consumed count differs from the last mark; read only while a flush is pending

Port admission
~~~~~~~~~~~~~~

One per port, on core_clk. It reads the skid stream and issues one visit per core cycle
to both lanes of its port in lockstep (lane 0 gets bank 2k, lane 1 bank 2k + 1). A frame
pair is taken only when, for both banks, the open page has room for the largest group and
its reserve (used + 84 + 18 <= 8,000) or the other half is free. A pass pair needs the
other half free for both banks. Admission registers these flags for pair k and pair k + 1
one cycle ahead and decides on the set that matches k, so it sees them one cycle late.
Past admission nothing stalls, so no per-bank state is
read twice within 32 cycles. It inserts a gap pass before a frame with frame_gap, a
flush pass after flush_request, at the first frame boundary with flush_frames_due low,
and a mask pass at the first frame boundary at which the synchronised mask selection
differs from the port's copy, one core cycle after the synchronised selection changes,
since that comparison is registered. While the flush waits, frames go on being admitted, and none
once it may start. pair_ready stays low during a core reset and in the first cycle after
it. During a core reset and in that first cycle, the visit selection and the acknowledge
load the synchronised selection. Admission also makes the switch between the skid
buffer and the pattern source, and in source mode it reads the source's stream, which has
the skid stream's form with frame_gap 0 (see Pattern source operation).

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - skid stream
     - in
     - 
     - as in the skid buffer table
   * - flush_request
     - in
     - 1
     - pulse from the register file, synchronised
   * - flush_frames_due
     - in
     - 1
     - from the skid buffer: a frame committed before the request is still unread
   * - bank_room_ok
     - in
     - 64
     - per bank, the open page has room for 84 + 18 bits
   * - other_half_free
     - in
     - 64
     - per bank, from the stager
   * - visit_valid
     - out
     - 1
     - a visit is issued
   * - mask_selection
     - in
     - 2
     - the register file's selection, synchronised by two flops outside the core reset
   * - mask_acknowledge
     - out
     - 2
     - selection adopted, set when the last visit of a mask pass is issued
   * - visit_kind
     - out
     - 2
     - FRAME, GAP, FLUSH or MASK
   * - visit_selection
     - out
     - 2
     - mask selection of the visit, the new one from the first visit of a mask pass
   * - visit_index
     - out
     - 5
     - k, bank = 2k + lane
   * - visit_word
     - out
     - 2 x 64
     - bank words for lane 0 and lane 1 (FRAME only)
   * - visit_cycle
     - out
     - 48
     - frame's cycle, post-gap cycle for GAP, last coded cycle + 1 for FLUSH and MASK
   * - visit_last
     - out
     - 1
     - k = 31
   * - flush_done, flush_done_cycle
     - out
     - 1, 48
     - flush pass ended, last coded cycle
   * - source stream
     - in
     -
     - from the pattern source, as the skid stream
   * - source_selection
     - in
     - 1
     - the register file's select, synchronised by two flops outside the core reset
   * - source_acknowledge
     - out
     - 1
     - admission's source state, set at the switch, all-domain reset only
   * - source_start
     - out
     - 1
     - pulse at the switch to the source, which captures the configuration and loads the
       cycle counter with B
   * - receive_drained
     - in
     - 1
     - from the link monitor, the port has been down with its receive reset asserted for
       32 core cycles
   * - source_run
     - out
     - 1
     - the port is in source mode, to the source, the link monitor and the credit flow

Change detector
~~~~~~~~~~~~~~~

One per lane. The prior-cycle store holds 32 words of 64 bits in 2 EBRs, with a valid bit
per entry in flops that a core reset clears. The mask copies hold 64 entries of 64 bits,
entry (copy, k), in distributed RAM with its write port on reg_clk. In the visit's cycle
the detector reads entry (copy, k) of the visit's selection, or 0 when the selection is
00, and registers it. It outputs change = (word XOR prior) AND NOT mask, with prior taken
as 0 when invalid, forced_literal = not valid, and the raw mask for the header. FRAME
visits write (word AND NOT mask) OR (prior AND mask) back and set the valid bit. Passes
leave the store alone and output a change of 0.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - visit fields
     - in
     -
     - as admission's visit outputs, with visit_selection
   * - mask_write_enable
     - in
     - 1
     - reg_clk, registered in the register file
   * - mask_write_copy, mask_write_k, mask_write_upper
     - in
     - 1, 5, 1
     - entry and which 32 bits
   * - mask_write_data
     - in
     - 32
     - signals 32 x upper to 32 x upper + 31 of bank 2k + lane
   * - out_change, out_forced_literal
     - out
     - 64, 1
     - to the compactor
   * - out_signal_mask
     - out
     - 64
     - mask of the visit, 0 when no mask is in force, for words 4 and 5

Change compactor
~~~~~~~~~~~~~~~~

One per lane, fully pipelined (five stages, a latency of 5 core cycles), one bank per core
cycle. It counts the changed positions of the mask and lists the lowest eight in ascending
order, also when there are more than eight. Its class follows the mask only, and the
forced first literal is decided by the coder.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - in_valid, in_mask, in_sideband
     - in
     - 1, 64, n
     - mask and the visit fields that travel with it
   * - out_valid, out_mask, out_sideband
     - out
     - 1, 64, n
     - the same, five cycles later
   * - out_count
     - out
     - 7
     - changed positions, 0 to 64
   * - out_class
     - out
     - 2
     - none (0), sparse (2) or literal (3), equal to the code type
   * - out_position
     - out
     - 8 x 6
     - positions in ascending order, valid up to the count

Run-length coder and bit packer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One per lane. Per-bank state (pending run 16, packer residue 31 and fill 5, open half 1,
word address 8, sequence 16, START and header-written flags, 79 bits) sits in 3 EBRs,
read and written once per visit. Valid flops that a core reset clears stand for the
initial state, since the EBRs are not cleared. It chooses the codes of the visit, applies
the page rule and packs the group. The room flags for admission (used + 102 <= 8,000, so
used <= 7,898) are
kept in flops.

A pair taken from the skid buffer in cycle t gives its bundle and room flag in cycle
t + 15. The next visit of the same bank is taken at t + 32 at the earliest, so its state
has been written back and no bypass is needed. Admission registers the flags of that
visit at the end of cycle t + 31, so other_half_free must show a close within 16 cycles of
its bundle. The room flag comes with the bundle.

Per visit the coder emits one bundle to the stager, applied in this order.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Meaning
   * - old_words
     - 0 to 2 body words of the page being closed, with addresses
   * - close
     - half and word 3 value
   * - open
     - half and words 0 to 2 (also used to rewrite an empty page's header in a gap pass)
   * - mask_write
     - words 4 and 5 of the open half, with every open and on a mask pass's rewrite
   * - new_words
     - 0 to 3 body words, with addresses
   * - half_full_crossed
     - the open half reached 4,000 used bits, half the body, in this visit

Addresses are 9 bits, half times 256 plus the word.

Page stager
~~~~~~~~~~~

128 page EBRs (512 x 32), one per bank, written on core_clk and read on sram_clk. Half h
of a bank is words 256h to 256h + 255. The page and header EBRs are DP16KD instances in
the 36-bit pseudo dual port mode, written through port A on core_clk with four byte
enables and read through port B on sram_clk, with REGMODE OUTREG on both halves and
RESETMODE SYNC. Inference would leave REGMODE NOREG, for which nextpnr times the read at
4.1 to 4.3 ns instead of 0.74 ns. The page EBRs hold word 3 and the body. Words 0 to
2, 4 and 5 of every page go to 20 header EBRs, one per lane and header word, at entry
(k, half). The page EBRs never write words 0 to 2, 4 and 5, which read as 0, so the flush
reader gathers a page from both through one OR tree.

Each lane has four write queues and bank k of a lane uses queue k mod 4. A queue writes
one word per core cycle into the EBRs of its 8 banks, which share its data and address
lines, so the write fan-out of a lane stays at 8 EBRs per net. A queue takes the bundle of
its bank at most every four cycles and holds it in four word slots, which are empty again
by the next bundle. The slots take the old words of the closing page, then word 3, then
the new words. A coder bundle carries at most 3 body words in steady coding, and 8 words
on a pass close or 9 on a fill close with the five header words included. Without the
header words at most 4 words reach a queue.

A bank's other half is busy from its close until the flush reader returns it, and
other_half_free goes to admission. Each lane sends events to the flush reader through its
own 16-entry FIFO, at most one per cycle. A close event (bank, half) leaves one cycle
after word 3 has been written. An urgent event leaves when the open half reaches half full
(half_full_crossed) while the other half is still busy.

Flush reader
~~~~~~~~~~~~

One reader on sram_clk, one page at a time. The events go at once into per-bank tables
in flops: the half of the last close, the half of the last page taken, and an urgent mark
that copies the closed half at an urgent event and at a take. A bank has at most one
queued half, because a page closes only when its other half is free. A bank is queued
while its closed and taken halves differ, and urgent while its mark also equals the
closed half. An urgent event for a bank with no queued half marks nothing, so a stale
entry is never copied, and a bank's pages leave in sequence order.

A scan reads the tables of 16 banks per cycle and a whole round in 8 cycles. It keeps the
lowest urgent and the lowest queued bank of the first group that has one, and the reader
takes the urgent one first. A page is taken only when the ring has a free slot. The reader
copies the whole half, 256 words, through a pipelined OR tree of the page and header EBRs,
and returns the half through a 4-entry
free-half FIFO once its last word has left the EBR. A core reset resets the reader, its
tables and both ends of the event and free-half FIFOs.

A word leaves an EBR's output register two sram_clk edges after its address. The tree ORs
4 EBRs of one write queue, the two groups of a queue, a lane and the four lanes in
registered stages, so a word reaches the output queue 8 cycles after its read is issued.
An unselected EBR holds its output register at 0 through RSTB: a page EBR from one take to
the next, a header EBR except in the cycle its word is loaded.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - page_valid, page_ready
     - out, in
     - 1 each
     - page word stream to the ring writer
   * - page_word_index
     - out
     - 8
     - page word
   * - page_data
     - out
     - 32
     - word value
   * - page_last
     - out
     - 1
     - last word of the page
   * - ring_slot_free
     - in
     - 1
     - the ring can take a page

Urgent flushing is needed because a hot bank fills a page in 61 us at one literal per
cycle, while 127 pages queued ahead of its other half take about 250 us to flush. With the
urgent rule the hot bank's queued half waits at most the page in progress and the urgent
entries ahead of it, about 2 us each, against the 30 us it takes the open half to go from
half full to full. Up to about 15 banks crossing half full at the same moment are served
in time. Beyond that the port stalls until the queue clears, which costs throughput only.

Page ring and ZBT page controllers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two SRAMs (1M x 36, 32 bits used) form one ring of 8,192 slots of 256 words. Every
page is striped across both: even page words go to SRAM 0 and odd words to SRAM 1, and
slot s occupies addresses 128s to 128s + 127 in each. The ring keeps three 32-bit counts
in sram_clk: written W, sent S and acknowledged A. W is the packet number of the next page
written, and the level is W - A (at most 8,192).

- The ring writer takes the flush reader's stream, sends even words to controller 0 and
  odd words to controller 1, and counts the page in W after its last word has been written
  to both SRAMs. Every page is written whole, 256 words. The writer discards a page not
  yet counted when the flush reader is reset. It takes the page stream through a
  two-entry stage with a registered ready and registers its words to the controllers, and
  each controller's write FIFO leaves room for three words when it drops ready.
- The drain reader reads words 0 to 5 of slot S, takes used from word 3, reads the rest of
  the first 6 + ceil(used/32) words in word order and pushes them into the drain FIFO
  (sram to bridge) behind its packet number. After page n it sets S = max(S, n + 1). It
  stops when S = W or the FIFO is full. S follows a page, and an ACK, by a few sram_clk
  cycles. A page whose last word entered the drain FIFO within four sram_clk cycles before
  a bridge reset reaches sram_clk does not raise S or H, since the bridge side cannot have
  delivered it whole.
- An ACK of packet number n is taken when n lies from A - 1 to H - 1 (modulo 2^32), where H
  is the highest S reached since the sram reset. Then A = n + 1 and S = max(S, A). Any other
  value is ignored. A slot is free only once acknowledged. If A passes the page being
  read, the drain reader restarts from A.
- A slot is never written while the drain reader reads it. The next page waits for its
  slot until the reader has finished there.
- A bridge reset empties the drain FIFO from both sides and sets S = A, so the drain
  restarts at the oldest unacknowledged page.

Each ZBT controller has a write FIFO (512 x 34 in two EBRs, read through their output registers) and arbitrates between it and the
drain reads in runs of up to 8 accesses in one direction, with one idle data cycle at
each change of direction. Pipelined ZBT timing and the I/O cells are described in the
interface specification. The drain stream to the bridge side carries
{valid, ready, data[31:0], first, last, packet_number[31:0] with first}.

Upload engine, bridge interface and command parser
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On bridge_clk. The upload engine builds packets (header, packet number, payload, CRC-32)
from four sources and chooses between them only between packets, in the order register
responses and ERROR packets, events, pages, TEST packets. Page packets come from the drain
FIFO, events (LINK_EVENT, FLUSH_DONE) from the event FIFO (core to bridge), register
responses from the response FIFO (reg to bridge). The bridge interface drives the FIFO
bridge pins, and the command parser turns the host's two-word commands into entries of the
command FIFO (bridge to reg). An entry is published only when both words are in, so a
command never crosses half made. The event, command and response FIFOs hold 16 entries
each in distributed RAM. The command and response FIFOs are emptied from both sides by a
bridge or a reg reset, the event FIFO by a bridge or a core reset.

The parser checks every pair of words and pushes an ERROR entry for a pair that fails
(see Command check). The upload engine makes TEST packets itself from the burst count
that crosses from the register file (see TEST packets). The bridge side must meet
133.33 MHz out of context on bridge_pll_clk, a third above its 100 MHz, because that clock
had the least margin before the check and the TEST packets were added.

Register file
~~~~~~~~~~~~~

On reg_clk. It executes commands in order, answers reads through the response FIFO and
holds the register map of the interface specification. It keeps each port's mask
selection, written map, staging count, busy and error bits (see Per-signal mask) and
registers staging writes into a write bus to the four detectors (enable, port, copy, word,
data), which changes only in the cycle after an accepted write. Port and ring figures come from
handshake snapshots of core and sram copies, so no access ever waits on a receive clock
or on a port whose cable is pulled. Port enables reach the core through two-flop
synchronisers and the flush request through a pulse synchroniser (a toggle and two flops),
the ACK value reaches the ring by a held value and a request toggle. RESTART
is held for four reg_clk cycles and asserts the core reset through its synchroniser.

It also holds SCRATCH, COMMAND_ERRORS, the TEST burst count, the source registers with
their refusal rules, the SRAM test start with its refusal rules, its request count and the
reg copies of the test results, and it executes ERROR entries. The source registers and
selects take only the all-domain reset. The frequency counters and the lane figure copies
are described under Clock status and lane figures.

Credit flow and link monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One link monitor per port and the credit flow, on core_clk. The link monitor keeps the
port state (down, clock restart, training, up), runs the clock and symbol windows and the
training timeout, drives the receive reset, the CLKDIVF reset pulse and ECLKSYNCB stop,
queues the link events and keeps the counters (frames, check errors, link losses,
microseconds with credit low, trainings, failed trainings and their causes, held source
cycles). The credit flow sets credit high only when the port is up and level + 1 <= 4, low
when the port is not up or level + 1 >= 6. Link-status is high only in the up state. The
link monitor treats the port as disabled while its CONTROL enable is 0, while the
synchronised select or admission's source state is set, and while the synchronised
sram_test_running is set. It reports receive_drained once the port has been down with its
receive reset asserted for 32 core cycles. In source mode credit is low, and the frame,
stall and held counters follow the source (see Pattern source operation).

Pattern source
~~~~~~~~~~~~~~

One per port, on core_clk. It computes the words of two banks per core cycle, one per
generator pipeline, and presents them as bank pairs in the skid stream's form. Its cycle
counter, selection state and captured configuration take only the all-domain reset, and
its pipeline and pacing count take the core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - seed, profile, sparse_count, divider, base
     - in
     - 32, 3, 4, 16, 48
     - from the register file, already limited to values that act as themselves,
       quasi-static
   * - start
     - in
     - 1
     - from admission, capture the configuration and load the cycle counter with the base
   * - run
     - in
     - 1
     - from admission, the source presents frames only while it is high, and low empties
       its pipeline
   * - pair_valid, pair_ready
     - out, in
     - 1 each
     - as in the skid buffer
   * - pair_data, pair_index, frame_cycle
     - out
     - 128, 5, 48
     - as in the skid buffer, frame_gap is 0
   * - held
     - out
     - 1
     - a pair is presented and not taken, to the stall and held counters

SRAM test engine
~~~~~~~~~~~~~~~~

One per ZBT controller, on sram_clk. The two engines start together from the ring's
judgement and run in step, and the ring merges their results, device 0 first.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - test_start
     - in
     - 1
     - pulse, start accepted in sram_clk
   * - test_background, test_words
     - in
     - 2, 21
     - held beside the request count, limited to 0 to 2 and 1 to 2^20
   * - test_busy
     - out
     - 1
     - the test runs, the ring writer and drain are held, and sram_test_running goes to
       the core
   * - access side
     - out
     -
     - read or write, address 20, data 36, into the controller's access path
   * - read side
     - in
     -
     - read data 36 and its valid, from the input register stage
   * - error_count
     - out
     - 32
     - failing word reads of this device, saturating
   * - first failure
     - out
     -
     - valid, address 20, element 3, expected 36, read 36

Clock status and lane figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the register file on reg_clk, with the holding registers in the receivers. It keeps
the frequency counters, the lock and clock present synchronisers and the lane figure
copies described under Board bring-up and self-test.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - system_locked, bridge_locked
     - in
     - 1 each
     - PLL LOCK outputs, asynchronous
   * - bridge_clock_absent
     - in
     - 1
     - sram_clk, from the bridge clock watch
   * - cable_clock_probe
     - in
     - 2
     - rx_clock_probe of each cable, rx_clk / 16
   * - bridge_clock_probe
     - in
     - 1
     - bridge_pll_clk / 16, from a divider that is never reset
   * - cable_clock_present
     - in
     - 2
     - from the core status snapshot
   * - lane_figures, figures_toggle
     - in
     - 2 x 16 x 24, 2
     - rxN, the receivers' holding registers and flags
   * - CLOCK_STATUS, frequencies, LANE_FIGURES
     - out
     -
     - to the register map

Budgets
-------

Rates
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 26 26 18

   * - Path
     - Capacity
     - Load at 2 M cycles/s
     - Margin
   * - Cable, per port
     - 9.6 Gb/s, 150 M beats/s
     - 8.45 Gb/s, 132 M beats/s
     - 12 %, at most 2.27 M frames/s
   * - Skid read and coder lanes, per port
     - 12.8 Gb/s, 3.125 M frames/s
     - 8.19 Gb/s
     - 36 %
   * - Stager write queue
     - 4 words per 4 core cycles
     - at most 3 words
     - 25 %, a close fills all 4 slots
   * - Flush reader
     - 4.27 Gb/s raw, 4.08 Gb/s with 12 idle cycles per 256-word page
     - 3.8 Gb/s of writes
     - 7 %
   * - SRAMs, both
     - 5.97 Gb/s at 70 % of 2 x 4.27 Gb/s
     - 3.8 Gb/s writes, 2.2 Gb/s drain
     - none at 70 %, see below
   * - Bridge
     - about 2.2 Gb/s sustained
     - page packets and 1 % register traffic
     - sets the no-stall threshold

Striping puts half of every page in each SRAM, so each controller sees 1.9 Gb/s of writes
and 1.1 Gb/s of drain reads at the limit, 3.0 Gb/s against its 4.27 Gb/s raw, or 70 % of
its cycles. Runs of 8 accesses with one idle cycle per change of direction cost 1 cycle in
9, so the controller needs 79 % of its cycles, idle cycles included. The 70 % figure thus
holds with room. We still take 3.8 Gb/s of writes as the SRAM limit, the requirements'
figure, although striping would let writes reach the flush reader's 4.14 Gb/s. Pages are
written whole, so the limit counts all 256 words of every page.

Compression thresholds
~~~~~~~~~~~~~~~~~~~~~~

Both ports carry 2 x 4,096 x 2 M = 16.38 Gb/s of probe data. We allow 1 % of the bridge's
time for register traffic and events, which leaves 2.178 Gb/s for page packets. A page
packet carries 6 header words, ceil(used/32) body words and 3 words of packet overhead.
Over the fill range of a full page (7,899 to 7,982 bits) the code share of a packet is
lowest at 7,905 bits, 248 body words, 257 packet words, 96.1 %. In the SRAM a page takes
256 words, and the lowest code share is 7,899 bits in 8,192, 96.4 %. Pages closed early
by passes are rare and left out. Version 1, with 4 header words, gave 96.9 % and 97.2 %.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Threshold
     - Code rate
     - Compression
   * - No stall, bridge limit
     - 2.178 x 0.961 = 2.094 Gb/s
     - 7.83 : 1
   * - SRAM limit
     - 3.8 x 0.964 = 3.664 Gb/s
     - 4.47 : 1

Codes better than 7.83:1 never stall. Between 7.83:1 and 4.47:1 the ring fills. Pages are
written at up to 463,900 per second (3.8 Gb/s of 256-word pages) and drained at 264,800
per second (2.178 Gb/s of 257-word packets), so the 8,192 slots last about 41 ms before
admission stalls at the drain rate. Below 4.47:1 the flush path stalls admission at once.
The stimulus and the bridge model use these two thresholds.

Block RAM
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Use
     - EBRs
     - Derivation
   * - Page stager
     - 128
     - one 512 x 32 EBR per bank, 64 banks x 2 ports
   * - Page headers
     - 20
     - one 512 x 32 EBR per lane and header word, 4 lanes x 5 words
   * - Skid buffers
     - 8
     - 512 entries x 144 bits, 4 per port
   * - Prior-cycle stores
     - 8
     - 32 x 64 bits, two 36-bit-wide EBRs per lane, 4 lanes
   * - Coder state
     - 12
     - 32 x 79 bits, three 36-bit-wide EBRs per lane, 4 lanes
   * - ZBT write FIFOs
     - 4
     - 512 x 34, two 32-bit-wide EBRs per controller, read through the output register
   * - Drain FIFO
     - 2
     - 1,024 x 36 (word and tag), sram to bridge
   * - Total
     - 182
     - of 208, 88 %

The stager's event and free-half FIFOs, the bridge's event, command and response FIFOs and
the skid slot tags and the mask copies are in distributed RAM, and the stager write slots
are flops. The bring-up units use no EBR. The unit table of the requirements gives 154
EBRs. We use 8 more for the coder state (3 per lane instead of 1, design review R2), 2
more for the skid buffers (4 per port instead of 3) and 20 for the page headers (R24,
R30), and 4 fewer in the upload unit, whose small FIFOs are in distributed RAM. A port
needs 88 EBRs, which fit the 96 sites of the smaller die half.

Logic
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 10 20 20

   * - Unit
     - Count
     - LUTs each
     - LUTs
   * - Cable receiver and skid buffer
     - 2
     - 2,000
     - 4,000
   * - Change detector
     - 4
     - 700
     - 2,800
   * - Change compactor
     - 4
     - 4,500
     - 18,000
   * - Run-length coder and bit packer
     - 4
     - 2,800
     - 11,200
   * - Page stager and flush reader
     - 1
     - 6,700
     - 6,700
   * - ZBT page controller and ring
     - 2
     - 1,800
     - 3,600
   * - Upload engine, bridge, registers
     - 1
     - 3,500
     - 3,500
   * - Credit flow, link monitor, counters
     - 1
     - 2,000
     - 2,000
   * - Pattern source
     - 2
     - 1,800
     - 3,600
   * - SRAM test engine
     - 2
     - 300
     - 600
   * - Clock status, lane figures, training counts
     - 1
     - 400
     - 400
   * - Total
     -
     -
     - 56,400 of 83,640, 67 %

No unit uses a multiplier. The other figures are those of the requirements' unit table.
The receive port synthesises to 2,213 LUTs out of context (runs/ooc-rx-core-20261221)
against 2,000 in that table, the two-entry read FIFO included.
The stager alone synthesises to 6,679 LUT4s (synth_ecp5, not placed) against 3,000 in that
table, so we carry it at 6,700 until the placed image gives its figure (design review,
R23). With the mask copies each change detector synthesises to 701 to 706 LUT4, its 64
DPR16X4 counted as four LUTs each (runs/full-mask-20261221), against 600 in that table,
so we carry it at 700 (R36). The copies are in distributed RAM by a ram_style attribute,
since yosys would otherwise put them in two EBRs a lane.

The bring-up units are estimates until they are synthesised. A pattern source, two
generator pipelines of three rounds, each round a 64-bit adder and XORs, with the octet
pick, the pacing and its counters, is carried at about 1,800 LUTs (design review, R55). A
SRAM test engine is an address counter, the background and compare logic of 36 bits and a
small sequencer, about 300. The status row holds the frequency counters and the read path
of the lane figures, about 400, and the lane figures' flops. The command check and the
TEST packets are carried in the upload engine's 3,500.

The unit table of the whole-design synthesis of release 1.2 (runs/release-1.2) gives the
pattern sources 1,552 to 1,576 LUT4 each against 1,800, the SRAM test engines 381 and
656 against 300 each (1,581 for the two with their crossings and 1,742 flip-flops), the
status units 290 against 400, and the upload engine, bridge and registers 4,647 against
3,500. The whole design synthesises to 41,506 LUT4 against the 56,400 of the table.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - Signals
     - Balls
   * - Cables, 2 x (clock, 16 lanes, credit, link-status)
     - 38 pairs
     - 76
   * - SRAMs, 2 x (36 data, 20 address, clock, 5 control, 4 byte writes)
     - 132
     - 132
   * - Bridge (clock, 32 data, 4 byte enables, 2 inputs, 5 outputs)
     - 44
     - 44
   * - Oscillator, board reset, 4 LEDs
     - 6
     - 6
   * - Total
     -
     - 258 of 365

Two more balls beside the PLL input pins are kept free. The placement is in the "Pin and
bank plan".

Resets
------

Every domain has its own reset, asserted asynchronously and released in its own clock.
A RESTART alone asserts the core reset on a core_clk edge, and a domain takes another
domain's reset through a copy that asserts on its own clock edge (see below).
The sources are in the "Clock and reset plan". The host resets the core domain alone with
CONTROL RESTART. A crossing FIFO is emptied only with both of its sides in reset, and its
read side sees it empty from its own copy's assertion, two or three of its clock cycles
after the write side's reset, until that reset ends.
No port accepts a transfer while the logic behind it is in reset. Every valid and ready
port holds ready low, a FIFO holds its write side full and its read side empty, the
bridge pins stay idle and the SRAMs are deselected. Every port takes a transfer in the
first cycle after its reset ends.

A reset reaches its flops over a spread of arrival times, so flops that take it, or a
change that it causes, as data can take different values at an edge inside that spread.
Every such flop is reset by the same reset as well, or sees the term change only on its
own clock edge. So the logic that a reset keeps (for example the ring writer beside the
flush reader, or the register file beside the command FIFO) takes the other domain's
reset through a copy whose first flop is set at once and whose output follows two
synchroniser flops, and a FIFO side shows its valid and ready gated by its own reset.
The all-domain reset, which clears that logic too, asserts every copy at once. The
first flop of a synchroniser is exempt, and so is a flop without a reset when the reset
also clears every reset flop on its clock. The receive side keeps the exceptions that
the reset domain check lists with their reasons, since its reset must act while rx_clk
is stopped.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Domain
     - A reset of this domain alone
     - Kept
   * - rx0, rx1
     - The receiver loses alignment and its partial frame is discarded. The symbol flags
       stop, so the link monitor takes the port down within the symbol window (cause 2)
       and retrains it. The first frame committed after retraining carries the gap flag.
       The other port is not touched. A port in source mode is already held in receive
       reset and is not affected.
     - committed and consumed counts and their synchronisers, committed frames, the clock
       divider, the lane figures' holding register and flag
   * - core
     - Admission, detectors (valid bits cleared), compactors, coders, stager half states
       and write slots, link monitors, credit flow and counters are reset, and so are the
       flush reader with its tables, both ends of the stager's event and free-half FIFOs
       and both ends of the event FIFO. The skid buffer presents the frame being read
       again from pair 0. The ring writer drops the page it had not finished. Both ports
       go down and retrain. Pages still in the stager are lost. The epoch steps at the
       end, and every bank starts again with a START page and a literal. A mask pass due
       or running is dropped, the port's copy follows the register file's selection
       during the reset, and the acknowledge with it, so a pending apply ends without a
       pass and the new epoch's pages carry the new mask. The pattern source's pipeline is
       emptied and its pacing restarts, and the frame being presented is presented again
       from pair 0. A source switch that is due waits until the reset ends. The training
       counts, causes and held source cycles are cleared. Core quiet is 0 during the reset
       and for 64 core cycles after it.
     - epoch, skid contents, counts and level, ring contents and pointers, pages already
       in the ring (still drained), mask copies, mask selection and its synchroniser,
       source registers, the source's cycle counter, selection, captured configuration and
       acknowledge, a running SRAM test and the synchroniser of its running level (so the
       ports stay down), a TEST burst, the lane figures
   * - sram
     - Ring pointers, ring writer, drain reader, ZBT controllers and both sides of the
       drain FIFO are reset, and the upload engine drops a page packet in progress (the
       host sees it truncated). The ring's pages are lost, so a sram reset always brings
       a core reset with it and the host restarts at the new epoch. Packet numbers restart
       at 0. A running SRAM test ends, and the reg side shows it aborted. The running
       level falls and no longer holds the ports down.
     - nothing of the ring. The source runs on after the core reset that comes with it
   * - bridge
     - Bridge interface, upload engine and command parser are reset, and so are both
       sides of the drain, command, response and event FIFOs. Commands, responses and
       events in flight are lost. Then S = A, and pages sent but not acknowledged are sent
       again with their old packet numbers. The host drops them as duplicates. A port
       that goes down during the reset stays down until it ends. Staging writes in flight
       are lost, and the written maps and staging counts are cleared as the reset reaches
       reg_clk, so an apply is refused until every staging word is written again. A TEST
       burst ends and its count is dropped, and a first word held by the parser is lost.
     - ring, ACK value, counters, coding, mask copies, selections, busy and error bits,
       the source and its registers, a running SRAM test, TEST_CONTROL [23:0] as written
   * - reg
     - The register file, its snapshots, the reg side of the ACK crossing and both sides
       of the command and response FIFOs are reset. CONTROL returns to 0x3 and is sent to
       the core again, so a port disabled by the host is enabled and trains once any SRAM
       test has ended. An ACK or flush request not yet across is lost, and the host
       repeats it. The written maps, staging counts and mask error bits are cleared, so
       every staging word must be written again before the next apply. SCRATCH,
       TEST_CONTROL [23:0], COMMAND_ERRORS, SRAM_TEST_CONTROL, SRAM_TEST_WORDS, the source
       and SRAM test error bits, CLOCK_STATUS bits 9 and 10, the frequency figures and the
       lane figure copies are cleared.
     - counters, ring, coding, epoch, mask copies, mask selection and the acknowledge's
       synchroniser (all-domain reset only), so busy and an apply under way carry on. The
       source registers, select and acknowledge (all-domain reset only), so a running
       source carries on. A running SRAM test, its request count and the reg copies of its
       results (all-domain reset only), so busy and the results carry on. A TEST burst

A staging write is accepted during a core reset, since nothing behind it is in the core
domain: it goes into the staging copy, which the core never reads, and into the written
map, which is kept in reg_clk. An apply during a core reset is accepted too, and the core
takes it without a pass as the reset ends. After the all-domain reset every selection is
00, so no mask is in force until the first apply, and no RAM has to be cleared. A
staging write in the first reg_clk cycle after any reset ends is kept, unless its port's
apply is busy, which a reg or bridge reset alone does not end.

Protocol models
---------------

Two Murphi models in model/murphi/ are checked with rumur before the link and page RTL is
written. They run at the smallest size at which requests collide, and any message that a
state does not expect is an error.

- The link model covers one cable. It has frames with a small cycle modulus, the credit
  level with the 16-frame skid and the 8-frame overrun, link-status, training, a pulled
  cable, a dead clock and bad check beats. It checks that the skid never overflows, that
  overrun happens only with credit low, that every cycle reaches the core once and in
  order or lies inside a marked gap, and that a port always retrains once the fault is
  cleared. It leaves out frame contents, the CRC, lane skew and bit timing, and it treats
  the credit path as shorter than one frame.
- The page model covers one port with two banks, followed cycle by cycle through
  admission, the coder state read and write-back, the page halves, the normal and urgent
  flush queues, a small ring, the drain, bridge resets and host acknowledges. It checks
  that a half is never written while queued or being flushed, that each bank's pages
  leave in sequence order, that a slot is reused only after its acknowledge, and that no
  state deadlocks. It leaves out code contents, page sizes beyond a few groups and the
  full 8,192 slots.
- The page model also covers the mask apply of its port. The selection steps one bit at a
  time and crosses through two flops, so a sample holds the old or the new value. The mask
  pass runs at the next boundary ahead of a gap or flush pass that has not started, and
  the acknowledge is set at its last visit and crosses back. Apply busy refuses staging
  writes and applies, and a core reset loads the copy and the acknowledge from the
  selection. It checks that every cycle a page covers was coded with the mask in its words
  4 and 5, that no staging write lands in a copy the core can read, that busy is clear only
  while the port codes with the selected mask, and that busy can always clear while the
  host acknowledges. A frame and a mask pass are one visit each, so it leaves out the rest
  of the frame in progress at an apply, the wait inside a pass, the written map, the error
  bits and mask contents.

Model findings
~~~~~~~~~~~~~~

Both models were run with ``make model-link model-page model-murphi-selftest`` (rumur
2025.02.02, 12 threads), each within five minutes.

- The link model passes at the real figures (skid of 16 frames, credit low at level + 1 >= 6
  and high at <= 4, overrun of 8) with safety, deadlock and liveness checks, in 1.08 M states.
  The margin is two frames: credit dropping at 9, or an overrun of 11, overflows the skid.
- The page model found that the flush queues as first written have no depth bound. A page
  flushed through the urgent queue leaves its normal entry behind, and stale entries pile up
  behind urgent work; with two banks the urgent queue overflows at one entry per bank. The
  modelled fix keeps at most one entry per bank in each queue (a membership bit) and
  flushes whatever half the bank has queued, dropping an entry whose bank has none. With it
  the model passes (41.6 M states with one core reset). The flush reader as built goes
  further and picks pages from per-bank tables, which are bounded by construction.
- The page model also showed that a host which keeps only each bank's latest epoch can take
  an old-epoch page, re-sent after a bridge reset, for an epoch change. The host therefore
  treats a page packet numbered at or below its last in-order packet as a duplicate.
- The drain liveness check runs on a smaller configuration (no core reset, sequence numbers
  modulo 2), because at full size it did not finish within five minutes.
- The mask apply as specified passes. The full combination did not fit in five minutes, so
  the page model runs in four configurations. The full size without applies reaches 41.6 M
  states in 81 s. The mask run, with any number of applies, one ring slot and sequence
  numbers modulo 2, reaches 30.5 M states in 63 s. The drain liveness run reaches 4.1 M
  states in 57 s. The apply liveness run, with one apply, a core reset, one ring slot and
  masks told apart only by their selection, reaches 11.1 M states in 90 s.
- Planted faults show what the apply rules guard against. A core reset that clears the
  port's copy lets busy clear while the port codes without the mask. One that keeps the
  acknowledge leaves busy set for good, because the copy then matches the selection and no
  pass is ever due. An acknowledge set when the selection arrives clears busy while the old
  copy is still in use, and a staging write accepted while busy lands in the copy that the
  core reads. A mask pass that does not rewrite an empty page's words 4 and 5, or whose
  visits read the old copy, leaves a page whose mask differs from the one its cycles were
  coded with. Each trace is kept in ``tests/cases/murphi``.
- Choices made in the mask model: a frame and a mask pass are one visit each, the
  detector reads the copy in the admission cycle, and a staging write writes the whole
  copy in one step. A mask identity names a copy rather than its contents. With
  one bank pair the model cannot tell an acknowledge at the first visit of a pass from one
  at its last.

What the models leave out: the second port, more than one bank pair, write queues shared by
8 banks with real word counts, code contents and packet layout, skid addresses and Gray codes,
sram-domain resets, register traffic and the detection timers, the frame in progress at an
apply and the wait inside a mask pass, the written map and the mask error bits, and a
second apply in the liveness run. Each counterexample is kept
in ``tests/cases/murphi`` and re-run by the self-test.

Verification plan
-----------------

The units have their RTL and a unit testbench each, and the board top joins them (the
pin-level image is built from the same top with placeholder logic). The top-level
testbench has a scenario for most rows below. The state column says what exists, not what
has passed.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Test or run
     - Where
     - State
   * - Model unit tests (codes, CRC, pages, passes, decoder, round trip, repeated epochs)
     - model-test, model-selftest
     - present
   * - Murphi link and page models, each planted fault caught
     - model-link, model-page, model-murphi-selftest
     - present
   * - Compactor unit testbench against the model's class and positions
     - unit-compactor
     - present
   * - Receive port with emulated lanes, skew, jitter and drifting clocks
     - unit-rx
     - present
   * - Link monitors and credit flow, each fault timed and its event checked
     - unit-link
     - present
   * - Coder port against the model, with gaps, flushes, core resets and a slow stager
     - unit-coder
     - present
   * - Page stager against a bank model, with hot banks, passes and core resets
     - unit-stager
     - present
   * - Page ring with two ZBT models at both corners, ACK rules and resets
     - unit-ring
     - present
   * - Clock-crossing library, a pulse crossing with either side reset alone
     - unit-lib
     - present
   * - Bridge clock watch, stops below and above 2 us, short and long counts caught
     - unit-clock-watch
     - present
   * - Bridge, upload engine, command parser and register file
     - unit-bridge
     - present
   * - Top level, idle, sparse, all-toggling and bank-edge activity
     - tb-top-smoke, runs idle, sparse, toggle, edge and file
     - present
   * - Top level, stalls from a slow bridge
     - tb-top-smoke, run stall
     - present
   * - Top level, just above and below each threshold
     - tb-top-full, runs rate_no_stall, rate_past_threshold, sram_limit, sram_limit_high
       and sram_past_limit
     - present. All pass in the release run: 8.1:1 with no credit drop, demand a little
       above the bridge's rate, and SRAM writes of 3.54, 3.68 and 3.84 Gb/s with no stall.
       The runs past a threshold are 5 ms long, inside what the ring absorbs
   * - Top level, pulled cable mid-frame and mid-training, each cable alone
     - tb-top-smoke, runs pull and pull_chatter; tb-top-directed, cases r5_pull_training
       and pull_each
     - present
   * - Top level, dead clock and chattering clock, detection inside 10 us
     - tb-top-smoke, runs dead_clock, chatter and stuck
     - present
   * - Top level, CRC error and cycle jump, then a completed retrain
     - tb-top-smoke, runs crc and jump
     - present
   * - Top level, each domain reset alone in mid-traffic, and an access in the first
       cycle after each reset ends
     - tb-top-smoke, runs reset_rx0, reset_rx1, reset_core, reset_sram, reset_bridge and
       reset_reg
     - present
   * - Top level, bridge reset with unacknowledged pages, bridge clock stopped inside a
       page packet, register reads of a port whose cable is pulled
     - tb-top-smoke, run bridge_unacked; tb-top-directed, cases r8_bridge_stop and
       r9_pulled_reads
     - present
   * - Top level, flush pass, gap pass with a queued half, urgent flush, hot bank at 12:1
     - tb-top-smoke (a flush pass ends every run, and FLUSH_DONE must carry the last
       committed cycle); tb-top-directed, cases r12_gap_queued, r18_urgent_copy,
       flush_due, r17_gap_all, r15_urgent_burst, r15_urgent_burst_off (expected to stall)
       and r25_mask_cost; tb-top-full, cases r15_hot_bank, r18_urgent and r25_gap_cost
     - present
   * - Top level, the long runs of every scenario, the full ring (R19 to R21)
     - tb-top-full
     - present. All 50 long runs pass in release 1.2 (runs/release-1.2), among them the
       SRAM test over every word of both devices clean and with a planted stuck cell,
       bringup_full with a TEST burst of 100,000 packets at 2.200 Gb/s, and the five
       source_profile runs of 10,000 frames a port. The first release run, on the earlier
       flush rule, failed toggle (R26)
   * - Line coverage of the RTL, at least 90 %
     - tb-top-coverage
     - 94.7 % over the env, smoke and directed runs in the release run, every missed line
       with a reason
   * - Smoke test on the synthesized netlist, and a planted netlist caught
     - tb-top-netlist, tb-top-netlist-plant
     - present. Sparse, pull, a mask apply in traffic, all-toggling, a pattern-source run
       checked from pins and registers alone (source_registers) and the SRAM test clean,
       with a stuck cell and with an open address line all pass on the netlist of commit
       61f9d51, and the planted netlist fails. The mask passes are placed from the pages'
       MASK flag there, since the netlist has no probes; the other mask cases need a pass
       that closes no page or a probe, and run on the RTL only
   * - Four-state run in Icarus, no unknown control output after reset, and an unreset
       flop caught
     - fourstate, fourstate-plant
     - present
   * - Sampled lane model against the pin-level lane model
     - tb-top-full, run lanes_compare
     - present
   * - Hold on every seed, with planted cases
     - full-record, hold-selftest
     - present
   * - Planted-bug check
     - plant-check
     - present
   * - Per-signal mask in the model and decoder: detector rule, version 2 pages, masked
       signals untraced for exactly their pages' cycles, a signal unmasked after changing
     - model-test (15 mask tests and two planted ones), model-selftest
     - present. Each mask test fails on at least one of 20 faults planted in a copy of
       the model, among them a store that takes the word for masked bits and a version 1
       page reader
   * - Mask copies, selection, mask pass and header words in the coder port and stager
     - unit-coder, unit-stager
     - present. 17 faults planted in copies of the coder port and 5 in the stager, each
       caught
   * - Register window, apply, written map, refusals and error bits
     - unit-bridge, unit-ring
     - present. 22 faults planted in copies of the register file and upload engine and 3
       in the drain reader, each caught
   * - Top level, applies in full-rate traffic on both ports, unmask after change, all
       signals masked, no signal masked, apply to a disabled or down port, during a flush,
       with the ring full, after RESTART, after lost staging words, core and reg resets
       with an apply pending and a staging write in the first cycle after each reset
     - tb-top-directed, cases mask_apply, mask_unmask, mask_all, m2_mask_disabled,
       mask_down, mask_flush, m1_mask_restart, m3_mask_lost_words, m5_mask_reset_core and
       m5_mask_reset_reg; tb-top-full, case m2_mask_ring_full
     - present. Every decoded cycle is checked with the mask in force, masked signals
       untraced and unmasked ones equal to the stimulus, and every pass is replayed in the
       model from the order in which admission started it
   * - Top level, noisy probes at 2 M cycles/s a port, stalling without the mask and
       running 10,000 frames a port without a credit drop with it
     - tb-top-full, runs noisy_unmasked and noisy_masked
     - present
   * - Pattern source against the model's words for every profile, the worked values, the
       acts-as limits, pacing with and without held frames, run low, core and all-domain
       resets
     - unit-source, unit-source-plant
     - present. 27 faults planted in copies of the source, each caught
   * - Admission's switch between cable and source: drained boundary, gap pass at each
       switch, late commits, deselects right after a switch, over eight seeds (R41, R46)
     - unit-admission, unit-admission-plant
     - present. 9 faults planted in copies of admission, each caught
   * - SRAM test engine on a full-size device: every address for each background, run time,
       the pin sequence of March C- and the bus rule, the first failure of a stuck cell,
       shorted and open address lines and shorted data lines against the testbench's own
       March reference
     - unit-sram-test (clean backgrounds and one fault at full size), unit-sram-test-full
       (every fault at full size, outside CI), unit-sram-test-plant
     - present. 13 faults planted in copies of the engine and controller, each caught
   * - Page ring with the SRAM test: clean tests, starts refused for the writer, P, W, A,
       the flush reader and core quiet, a start swept around a page, a start while running,
       a sram reset mid-test and the all-domain reset (R43, R47, R49)
     - unit-ring, unit-ring-plant (outside CI)
     - present. 16 faults planted, each caught; a fault that removes the drain's hold is
       not caught, since with W = A = S at the start the drain has nothing to read
   * - Register file's bring-up registers: addresses, reset values and domains, refusals
       and sticky error bits, request count and echo, held cycles, TEST_CONTROL [31]
       (R46, R49, R51, R53, R54, R57)
     - unit-register, unit-register-plant
     - present. 1,597 checks; 53 faults planted in copies of the register file, each caught
   * - Clock status, frequency gates and lane-figure copies, with the receiver's holding
       register (R52, R53)
     - unit-status, unit-status-plant, unit-rx-plant
     - present. 10 faults planted in the status units and 9 in the receiver, each caught
   * - Command check: good pairs, every single-bit error, stale data words, an ERROR entry
       for each failing pair in the cycle after its second word (R45)
     - unit-command-check, unit-command-check-plant
     - present. 7 faults planted in copies of the parser, each caught
   * - Bridge with TEST bursts, ERROR packets, the stale word after a bridge reset and
       failing words behind a full response FIFO (R45, R50, R57)
     - unit-bridge, unit-bridge-plant (outside CI)
     - present. 24 faults planted, each caught. The bridge out of context reaches 150.1 MHz
       or more on bridge_pll_clk (runs/ooc-bridge-20261222)
   * - Event FIFO through bridge clock stops under 2.06 us, a RESTART at six points of the
       stops and new events after it: no new event taken before the clock runs again, at
       most two from before the RESTART taken from the FIFO after the stop, every new one
       sent once and in order, no event sent twice and no packet broken
     - unit-bridge, unit-bridge-plant (outside CI)
     - present. The upload unit of commit 9549f82, whose core side wrote during the stop,
       fails it with new events sent twice and out of order
   * - Top level, the bring-up sequence of the "Board bring-up guide" as one case: clock
       figures, SCRATCH, a TEST burst, the SRAM test with each background, the source on
       both ports with the host compare, RESTART, then the cable with its lane figures
     - tb-top-directed, case bringup_sequence
     - present. Passes on commit 6f9c4d3
   * - Top level, source selected with frames committed and a flush requested, then back
       to the cable, every decoded cycle checked (R41)
     - tb-top-directed, case r41_source_committed
     - present. Passes on commit 6f9c4d3
   * - Top level, source sparse with N = 1 and no stall, on one port at D = 50 and on both
       at D = 68, and all-toggling with the stall and held figures reported (R42, R54)
     - tb-top-full, case r42_source_rate
     - present. r42_source_rate and the five source_profile runs (10,000 cycles a port on
       each profile) pass in release 1.2 (runs/release-1.2)
   * - Top level, SRAM test started right after a flush with pages still queued, refused
       or waiting, and every page decoded (R43)
     - tb-top-directed, case r43_sram_test_after_flush
     - present. Passes on commit 6f9c4d3
   * - Top level, a cable run, a source run from a base above it and a cable run again,
       with no repeated or backward cycle (R44)
     - tb-top-directed, case r44_source_base
     - present. Passes on commit 6f9c4d3
   * - Top level, the R40 sequence after a bridge reset, the stale word refused and
       counted, and random misaligned pairs in the unit testbench with the measured pass
       rate (R45)
     - tb-top-directed, case r45_stale_command; unit-bridge
     - present. Passes on commit 6f9c4d3
   * - Top level, a disable and a select in consecutive commands swept over the frame
       phase, and an enable written while select is busy: no cable frame coded after the
       switch (R46)
     - tb-top-directed, case r46_source_late_commit
     - present. Passes on commit 7689c2b
   * - Top level, a SRAM test start swept over every sram cycle from a page's last word to
       W stepping, each start refused or run with the page decoded intact (R47)
     - tb-top-directed, case r47_sram_test_write_fifo
     - present. Passes on commit 7689c2b
   * - Top level, a SRAM test start swept over the cycles after the last take and the drain
       after a disable, a reg reset alone during a test, a start after a source run (R48)
     - tb-top-directed, case r48_sram_test_quiet
     - present. Passes on commit 7689c2b
   * - Top level, a start with a snapshot in flight, a reg reset alone during a test
       followed by CONTROL and a start, WORDS and background written during a test (R49)
     - tb-top-directed, case r49_sram_test_status
     - present. Passes on commit 7689c2b
   * - Failing words behind a full response FIFO, none lost and each answered, and the
       bridge out of context at 133.33 MHz (R50)
     - unit-bridge; the bridge's out-of-context run
     - present. None lost, every word answered, with the command FIFO at 0 free; 150.1 MHz
       or more on bridge_pll_clk out of context
   * - Top level, cable, source, RESTART and cable again, resuming one above the last
       cable cycle, no number used twice (R51)
     - tb-top-directed, case r51_cable_after_source
     - present. Passes on commit 7689c2b
   * - Receive reset at every offset around the end of a training, the holding register
       wholly old or wholly new; a reg reset alone after one and after two trainings (R52)
     - unit-rx; tb-top-directed, case r52_lane_figures_reset
     - present. Passes on commit 7689c2b
   * - Top level, CLOCK_STATUS bits 9 and 10 after a deskew PLL unlock and a bridge clock
       stop, cleared by the read; cable frequency while disabled and while training fails
       (R53)
     - tb-top-directed, case r53_clock_sticky
     - present. Passes on commit 7689c2b
   * - Top level, PORT_SOURCE_HELD and PORT_STALL_US in a sparse run with a flush and in an
       all-toggling run (R54)
     - tb-top-directed, case r54_source_stall
     - present. Passes on commit 6f9c4d3
   * - Pattern source and whole design against the logic table (R55), every crossing of
       the clock and reset plan found and bounded, rx with reg included (R56)
     - full-synth unit table; full-record crossing check
     - present. In release 1.2 (commit 6e7f769) the unit table counts each unit and the crossing check passes on all four seeds (runs/release-1.2)
   * - Top level, a reg reset alone and a bridge reset during a TEST burst, and a write
       right after a bridge reset, TEST_CONTROL [31] checked (R57)
     - tb-top-directed, case r57_test_burst_reset
     - present. Passes on commit 7689c2b
   * - Top level, SRAM test with each background on a clean SRAM model and with a planted
       cell, data-line and address-line fault, each first failure as the "Board bring-up
       guide" reads it
     - tb-top-directed, cases sram_test_clean and sram_test_planted
     - present. Passes on commit 6f9c4d3
   * - Top level, each domain reset alone during a source run, a SRAM test and a TEST
       burst, and an access to the new registers in the first cycle after each reset
       ends
     - tb-top-directed, cases source_resets, sram_test_resets and test_burst_resets
     - present. Passes on commit 6f9c4d3
   * - Top level, a cable pulled while its port is in source mode: no loss, gap or event,
       the other port not affected
     - tb-top-directed, case source_pull
     - present. Passes on commit 6f9c4d3
   * - Top level, lane figures through a pulled cable and a reg reset
     - tb-top-directed, case lane_figures
     - present. Passes on commit 6f9c4d3
   * - Structural check of the register file: only the write enable of the staging write
       bus takes the reg reset, and a copy whose bus flops take it fails (R39)
     - r39-write-bus-reset
     - present
   * - Structural check of the whole design: every flop that takes an asynchronously
       asserted reset, or a change that it causes, as data is reset by it too or sees it
       change on its own clock edge, with the receive side's listed exceptions, and a copy
       whose write pointer takes the bridge reset fails
     - reset-domain-check
     - present
   * - Top level, frames sent back to back in runs of eight at every phase of the cable
       clock against core_clk, the port staying up (R58)
     - tb-top-directed, case back_to_back
     - present
   * - Top level, board_reset_n low for 3 us in traffic, and cen_n low at every SRAM clock
       edge in every run (R60)
     - tb-top-directed, case board_reset; the SRAM model's check in every run
     - present
   * - Top level, cable pulled 20 to 120 ns after a frame's last bit and at each commit
       stage, the down event's cycle the last cycle coded before the gap (R61)
     - tb-top-directed, case pull_commit
     - present
   * - Top level, RESTART swept over every cycle of a mask pass
     - tb-top-directed, case restart_mask_sweep (five visits); tb-top-full, run
       restart_mask_sweep_all (all 32)
     - present. restart_mask_sweep passes on commit 6f9c4d3; restart_mask_sweep_all passes
       on the RTL of commit 9e542a7
   * - Top level, an apply in the reg_clk cycle right after the 128th staging write (R35)
     - tb-top-directed, case apply_after_last_word
     - present. Passes on commit 6f9c4d3
   * - Top level, a run between 7.83:1 and 7.9:1 with no credit drop (R37)
     - tb-top-full, run rate_between
     - present. rate_between and rate_below pass on the RTL of commit 9e542a7

The top-level testbench drives both cables from emulator models (lane skew up to 2 UI,
drifting clocks, the 8-frame overrun, pulled cables), a ZBT SRAM model run at the minimum
and maximum delays of the interface budget, and a bridge model that throttles to the
bridge rate and can reset. It checks each bank's code stream against the model bit for bit
(the stream depends only on frames, gaps and flushes, never on stall timing) and the
decoded traces against the stimulus, outside marked gaps. Every counterexample the models
find becomes a test case. The planted-bug check copies the design, applies faults drawn
by a script from a fixed list of operators (at least three, one in constraints or flow
settings) and fails unless the checks catch each. Its table is committed before any run.
