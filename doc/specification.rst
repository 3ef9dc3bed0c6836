Specification
=============

The uploader takes the probe words of two emulator boards, one 4,096-signal word per
emulated cycle on each of two cables, and streams a coded trace of both to a host. Each
cable brings 16 LVDS lanes at 600 Mb/s and a forwarded clock. We XOR every word with the
previous cycle's word of the same port, cut the change mask into 64 banks of 64 signals,
and code every bank on its own as an idle run, a short list of changed positions or a
literal mask. The codes of a bank fill a double-buffered page in its own block RAM. Full
pages go to a ring in two ZBT SRAMs and are drained to the host through a 32-bit USB FIFO
bridge, which also carries the register bus. When the coders or the drain fall behind, a
credit pair on each cable stops the emulator, so no cycle is lost or repeated. A pulled
cable or a dead clock leaves a marked gap in the trace of its own port, and the port
retrains without reconfiguration.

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
     - core
     - prior-cycle store and XOR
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
     - 128 page EBRs, write queues, half states, flush queues
   * - Flush reader
     - 1
     - sram
     - copies queued pages out of the page EBRs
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
     - register map, snapshots, acknowledge
   * - Credit flow and link monitor
     - 2
     - core
     - credit and link-status levels, link-loss detection, counters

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
that it may start up to 8 more frames after it sees credit drop (an assumed figure). It
sends at most 2 M frames per second.

Link training
-------------

The receiver gears every lane 1:4 in an IDDRX2F (Q0 is the earliest bit) and delays it in
its own DELAYF. Training runs only while the port is in the training state, with the
link-status pair low.

1. Eye centring. For every lane the receiver steps the DELAYF through its whole range and
   at each setting watches 16 beats for a stable rotation of TRAIN. The lane's delay is
   set to the middle of its longest stable run of settings.
2. Bit slip and beat offset. The rotation seen on a lane gives its bit slip (0 to 3), done
   in fabric, and its beat offset within the 4-beat block.
3. Deskew. Lanes may arrive up to 2 UI apart. The receiver delays every lane in fabric to
   line up with the latest one. Since TRAIN repeats every 16 UI, a skew up to 8 UI would
   still be found without ambiguity.
4. The receiver reports training done, the link monitor raises link-status, and the
   receiver waits for idle beats and the first header.

With 128 delay settings and 16 beats at each, a scan takes about 14 us. Training has its
own timeout of 100 us, counted in core_clk, which ends a training that finds no pattern
(cause 4). The 2 us symbol window is not armed during training.

Once the port is up, the receiver checks every beat between frames (it must be the idle
pattern or a header with sync 8'hD2) and every frame (sync, CRC, check marker, and a cycle
number one above the last committed frame). The continuity check is armed only when the
first header after training is found, and that header's cycle number is the new base. A
frame enters the skid buffer only when its check beat passes. The first frame committed
after every training carries the gap flag, so the core runs a gap pass before it. After
the first training of a core epoch the pages are still empty, and the pass only rewrites
their open headers.

Skid buffer and credit
----------------------

The skid buffer is an asynchronous FIFO of 16 frames. The receiver writes a frame's 64
payload beats alternately into an even and an odd bank, each 512 entries of 72 bits (two
EBRs), and the core reads one bank pair (128 bits) per core cycle. The spare 8 bits of
each beat carry the frame's cycle number and gap flag. The write side publishes a Gray
count of committed frames, which steps by one per commit, and the read side returns a
Gray count of consumed frames. Beat addresses are derived from these counts, never
synchronised on their own. A frame not yet committed is discarded by rewinding the write
address to the last commit. The committed count and its synchronisers stay outside the
receive reset.

The core reads at 3.125 M frames/s (32 core cycles per frame) against at most 2 M frames/s
from the cable, so the skid stays nearly empty unless admission stalls. The credit level
counts the committed frames not yet consumed (level) plus one frame always taken to be in
reception.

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
  With the port up, no toggle for 2 us of core_clk (200 cycles) means the link is lost
  (cause 2). Inside a frame the longest stretch without a toggle is the 64 payload beats
  (427 ns).
- Frame check. A failed check, or a beat between frames that is neither idle nor a
  header, takes the port down at once (cause 3).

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

When a port goes down, link-status and credit drop, the receiver is held in reset and its
partial frame is discarded. The core goes on coding the frames already committed. A
LINK_EVENT (down, with the cause and the last committed cycle) is queued for the host.
Retraining starts once the clock count has been inside its window for one whole window.
The link monitor then stops and restarts the edge clock (ECLKSYNCB stop), pulses the
CLKDIVF reset, releases the receive reset and enters training. An up event is queued when
training ends. A port is held down while the event FIFO has fewer than two free entries,
so events are never dropped. A port disabled in CONTROL goes down with cause 0 and stays
down until it is enabled again.

Coded format
------------

Every bank of a port is coded on its own. Its change mask in cycle c is
m(c) = word(c) XOR word(c-1). After a core reset the previous word counts as 0, and the
first coded cycle of every bank is a literal, whatever its change count.

Codes are appended to the body of the bank's open page. A field of width w and value v is
appended with v[0] first, and stream bit k of the body goes to body word k/32, bit k mod 32.
Body word 0 is page word 4. Every code begins with its 2-bit type.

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

A page is one half of a bank's page EBR, 256 words of 32 bits. Words 0 to 2 are written
when the page opens, word 3 when it closes, and the body (words 4 to 255, 8,064 bits)
while coding.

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
     - used bits, the number of code bits in the body (0 to 8,064)
   * -
     - [13]
     - FLUSH, closed by a flush pass
   * -
     - [31:14]
     - 0

- The first cycle of a page is the first cycle covered by its first code. For a group
  that opens a page it is the current cycle minus the pending run. The decoder works out
  the cycles a page covers from its codes.
- Unused bits of the last body word are 0. Words past it are undefined and never sent.
- Every page keeps an 18-bit reserve for a closing run. A group goes into the open page
  only if used + group + 18 <= 8,064. Otherwise the page is closed, the other half opens
  and the group goes at the start of the new page. After every group used <= 8,046, so
  any pending run (one code of at most 18 bits) still fits when a pass closes the page.
- A page closes when full, in a gap pass or in a flush pass.
- Sequence numbers are 16 bits per bank, start at 0 in each epoch and step per page. A
  bank's pages leave in sequence order and the ring holds at most 8,192 pages, so the
  wrap at 65,536 can never make two pages of one bank ambiguous.

A full page holds between 7,963 bits (an 84-bit group refused at 7,963) and 8,046 bits of
codes, and a literal-only page holds 121 literals (7,986 bits).

Epoch
~~~~~

The epoch is an 8-bit counter in every page header. The all-domain reset clears it, and
it steps at the end of every core reset (the one inside the all-domain reset included, so
the first epoch after power-up is 1). A core reset alone keeps it. The host decoder
restarts a port's decoding when the epoch changes, because every bank then starts again
with a literal against a zero word. Two pages of one port could only be mistaken for the
same epoch after 256 core resets between them.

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
- Flush pass, asked for by the host (CONTROL flush request). It runs at the port's next
  frame boundary, at once if no frame is waiting. A bank with codes or a pending run emits
  the run, closes its page with FLUSH set and opens the other half with first cycle one
  above the last coded cycle. Other banks are left alone. When both ports have finished
  their passes, one FLUSH_DONE event per port carries the last coded cycle (0 if none in
  this epoch).
- A flush pass that is due at the same boundary as a gap pass runs first.
- A pass is admitted for a bank pair only when the other half of both banks is free.

Gap and flush rules worked through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a bank whose open half A holds 8,046 bits, with half B queued for flushing and a
pending run of 40,000 idle cycles when the cable is pulled.

- The gap pass for its pair waits until B is free. It then emits LONG_RUN(40,000), 18
  bits, into A (8,064 bits), closes A and opens B with GAP. Without the reserve, A could
  have held 8,060 bits, the run would have gone into B, and B would have needed closing
  too, leaving no half for the post-gap page.
- Without the wait the pass would have opened B while the flush reader was still copying
  it.
- The wait is bounded by the flush of the queued pages ahead of B. With all 128 banks
  queued it is 128 pages of at most 262 sram cycles, about 250 us, while the ring has
  room. The port stalls for that time (its credit drops at 6 frames), which costs
  throughput and never data. With the ring full it lasts until the host acknowledges
  pages.

Units
-----

Port lists are given by group. Every unit has its domain clock and reset. Widths are bits.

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
     - per good beat between frames, per failed check
   * - trained
     - out
     - 1
     - training done, level
   * - frame_count, check_errors
     - out
     - 32 each
     - Gray counts for the counters

Skid buffer
~~~~~~~~~~~

Written on rx_clk, read on core_clk, 4 EBRs per port. Its core side is a valid and ready
stream of bank pairs.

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
     - first frame committed after a training
   * - level
     - out
     - 5
     - committed frames not yet wholly consumed

Port admission
~~~~~~~~~~~~~~

One per port, on core_clk. It reads the skid stream and issues one visit per core cycle
to both lanes of its port in lockstep (lane 0 gets bank 2k, lane 1 bank 2k + 1). A frame
pair is taken only when, for both banks, the open page has room for the largest group and
its reserve (used + 84 + 18 <= 8,064) or the other half is free. A pass pair needs the
other half free for both banks. Past admission nothing stalls, so no per-bank state is
read twice within 32 cycles. It inserts a gap pass before a frame with frame_gap and a
flush pass at the next frame boundary after flush_request.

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
   * - visit_kind
     - out
     - 2
     - FRAME, GAP or FLUSH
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
     - frame's cycle, post-gap cycle for GAP, last coded cycle + 1 for FLUSH
   * - visit_last
     - out
     - 1
     - k = 31
   * - flush_done, flush_done_cycle
     - out
     - 1, 48
     - flush pass ended, last coded cycle

Change detector
~~~~~~~~~~~~~~~

One per lane. The prior-cycle store holds 32 words of 64 bits in 2 EBRs, with a valid bit
per entry in flops that a core reset clears. It outputs mask = word XOR prior (prior taken
as 0 when invalid) and forced_literal = not valid. FRAME visits write the word back and
set the valid bit. Passes leave the store alone.

Change compactor
~~~~~~~~~~~~~~~~

One per lane, fully pipelined (five stages), one bank per core cycle. It counts the
changed positions of the mask and lists the lowest eight in ascending order.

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
word address 8, sequence 16, flags, about 80 bits) sits in 3 EBRs, read and written once
per visit. It chooses the codes of the visit, applies the page rule and packs the group.
The room flags for admission (used + 102 <= 8,064) are kept in flops. Per visit it emits
one bundle to the stager, applied in this order.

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
   * - new_words
     - 0 to 3 body words, with addresses
   * - half_full_crossed
     - the open half reached 4,032 used bits in this visit

Addresses are 9 bits, half times 256 plus the word.

Page stager
~~~~~~~~~~~

128 page EBRs (512 x 32), one per bank, written on core_clk and read on sram_clk. Half h
of a bank is words 256h to 256h + 255. Each lane has four write queues and bank k of a
lane uses queue k mod 4. A queue takes the bundle of its bank every four cycles and writes
one word per core cycle into the EBRs of its 8 banks, which share its data and address
lines. This keeps the write fan-out of a lane at 8 EBRs per net. A page-close marker
travels through the same queue, so the page's descriptor (bank, half) leaves only after
its last word is written.

A queue gets at most 3 words per 4 cycles in steady coding (84 bits and a 31-bit residue),
a load of 75 %. A page close adds up to 7 words in one visit (old word, word 3, words 0 to
2, two new words). If all 8 banks of a queue close in one frame, 56 words arrive against
32 written, a backlog of 24 words, which clears within three frames, since a bank cannot
close again for at least 95 groups. We size every queue at 32 entries. This write path is
new and its review is pending (design review, R17).

Each half is free, open, queued or flushing. other_half_free goes to admission. A closed
half enters the normal descriptor FIFO. A bank enters the urgent FIFO when its open half
reaches half full (half_full_crossed) while its other half is still queued.

Flush reader
~~~~~~~~~~~~

One reader on sram_clk, one page at a time. It serves the urgent FIFO first and the
normal FIFO otherwise, and skips a normal entry whose page was already flushed as urgent.
A bank has at most one queued half, because a page closes only when its other half is
free, so a bank's pages leave in sequence order. The reader reads the page EBRs through a
pipelined 128-input OR tree (unselected EBRs hold their outputs at 0) and sends words 0 to
3 and the used body words (4 + ceil(used/32) words) to the page ring once the ring has a
free slot. It returns the half through the free-half FIFO after the page's last word is
read. A core reset resets the reader and both ends of the descriptor, urgent and free-half
FIFOs.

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
  to both SRAMs. It discards a page not yet counted when the flush reader is reset.
- The drain reader reads slot S from both SRAMs in word order, trims it to
  4 + ceil(used/32) words and pushes it into the drain FIFO (sram to bridge) with its
  packet number, then steps S. It stops when S = W or the FIFO is full.
- An ACK of packet number n is taken when n lies from A - 1 to H - 1 (modulo 2^32), where H
  is the highest S reached since the sram reset. Then A = n + 1 and S = max(S, A). Any other
  value is ignored. A slot is free only once acknowledged.
- A bridge reset empties the drain FIFO from both sides and sets S = A, so the drain
  restarts at the oldest unacknowledged page.

Each ZBT controller has a write FIFO (512 x 36, one EBR) and arbitrates between it and the
drain reads in runs of up to 8 accesses in one direction, with one idle data cycle at
each change of direction. Pipelined ZBT timing and the I/O cells are described in the
interface specification. The drain stream to the bridge side carries
{valid, ready, data[31:0], first, last, packet_number[31:0] with first}.

Upload engine, bridge interface and command parser
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On bridge_clk. The upload engine builds packets (header, packet number, payload, CRC-32)
from three sources and chooses between them only between packets, in the order register
responses, events, pages. Page packets come from the drain FIFO, events (LINK_EVENT,
FLUSH_DONE) from the event FIFO (core to bridge, 16 entries in distributed RAM), register
responses from the response FIFO (reg to bridge). The bridge interface drives the FIFO
bridge pins, and the command parser turns the host's two-word commands into entries of
the command FIFO (bridge to reg). An entry is published only when both words are in, so a
command never crosses half made.

Register file
~~~~~~~~~~~~~

On reg_clk. It executes commands in order, answers reads through the response FIFO and
holds the register map of the interface specification. Port and ring figures come from
handshake snapshots of core and sram copies, so no access ever waits on a receive clock
or on a port whose cable is pulled. Port enables and the flush request reach the core by
handshake, the ACK value reaches the ring by a held value and a request toggle.

Credit flow and link monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One link monitor per port and the credit flow, on core_clk. The link monitor keeps the
port state (down, training, up), runs the clock and symbol windows and the training
timeout, drives the receive reset, the CLKDIVF reset pulse and ECLKSYNCB stop, queues the
link events and keeps the counters (frames, check errors, link losses, microseconds with
credit low). The credit flow sets credit high only when the port is up and level + 1 <= 4,
low when the port is not up or level + 1 >= 6. Link-status is high only in the up state.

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
     - 25 %, closes absorbed by depth
   * - Flush reader
     - 4.27 Gb/s raw, 4.14 Gb/s with 8 idle cycles per page
     - 3.8 Gb/s of writes
     - 9 %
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
figure, although striping would let writes reach the flush reader's 4.14 Gb/s.

Compression thresholds
~~~~~~~~~~~~~~~~~~~~~~

Both ports carry 2 x 4,096 x 2 M = 16.38 Gb/s of probe data. We allow 1 % of the bridge's
time for register traffic and events, which leaves 2.178 Gb/s for page packets. A page
packet carries 4 header words, ceil(used/32) body words and 3 words of packet overhead.
Over the fill range of a full page (7,963 to 8,046 bits) the code share of a packet is
lowest at 7,969 bits, 250 body words, 257 packet words, 96.9 %. In the SRAM a page takes
4 + ceil(used/32) words, and the lowest code share is 7,969 in 254 words, 98.0 %. Pages
closed early by passes are rare and left out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Threshold
     - Code rate
     - Compression
   * - No stall, bridge limit
     - 2.178 x 0.969 = 2.110 Gb/s
     - 7.8 : 1
   * - SRAM limit
     - 3.8 x 0.980 = 3.725 Gb/s
     - 4.4 : 1

Codes better than 7.8:1 never stall. Between 7.8:1 and 4.4:1 the ring fills. Pages are
written at up to 467,500 per second (3.8 Gb/s of 254-word pages) and drained at 264,800
per second (2.178 Gb/s of 257-word packets), so the 8,192 slots last about 40 ms before
admission stalls at the drain rate. Below 4.4:1 the flush path stalls admission at once.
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
   * - Skid buffers
     - 8
     - 512 entries x 144 bits, 4 per port
   * - Prior-cycle stores
     - 8
     - 32 x 64 bits, two 36-bit-wide EBRs per lane, 4 lanes
   * - Coder state
     - 12
     - 32 x 80 bits, three 36-bit-wide EBRs per lane, 4 lanes
   * - ZBT write FIFOs
     - 2
     - 512 x 36, one per controller
   * - Drain FIFO
     - 2
     - 1,024 x 36 (word and tag), sram to bridge
   * - Command and response FIFOs
     - 2
     - 512 x 36 each, bridge and reg
   * - Total
     - 162
     - of 208, 78 %

The descriptor, urgent and free-half FIFOs (128 x 8 each), the event FIFO and the 16
stager write queues are in distributed RAM. The unit table of the requirements gives 154
EBRs. The difference is the coder state (3 EBRs per lane instead of 1, design review R2)
and the skid buffers (4 per port instead of 3).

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
     - 600
     - 2,400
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
     - 3,000
     - 3,000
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
   * - Total
     -
     -
     - 47,700 of 83,640, 57 %

No unit uses a multiplier. The stager's OR tree alone takes about 1,400 LUTs (43 LUT4s
per bit, 32 bits), and the 16 write queues add about 1,600, so the stager estimate is
exceeded unless the queues map well into distributed RAM. This is part of the pending
review of the write path.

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
The sources are in the "Clock and reset plan". A crossing FIFO is emptied only with both
of its sides in reset, and its read side sees it empty while its write side is in reset.
No port accepts a transfer while the logic behind it is in reset. Every valid and ready
port holds ready low, a FIFO holds its write side full and its read side empty, the
bridge pins stay idle and the SRAMs are deselected. Every port takes a transfer in the
first cycle after its reset ends.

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
       The other port is not touched.
     - committed count and its synchronisers, committed frames, the clock divider
   * - core
     - Admission, detectors (valid bits cleared), compactors, coders, stager half states
       and write queues, link monitors, credit flow and counters are reset, and so are the
       flush reader and both ends of its descriptor, urgent and free-half FIFOs, both
       sides of the skid buffers and of the event FIFO. The ring writer drops the page it
       had not finished. Both ports go down and retrain. Pages still in the stager are
       lost. The epoch steps at the end, and every bank starts again with a START page
       and a literal.
     - epoch, ring contents and pointers, pages already in the ring (still drained)
   * - sram
     - Ring pointers, ring writer, drain reader, ZBT controllers and both sides of the
       drain FIFO are reset, and the upload engine drops a page packet in progress (the
       host sees it truncated). The ring's pages are lost, so a sram reset always brings
       a core reset with it and the host restarts at the new epoch. Packet numbers restart
       at 0.
     - nothing of the ring
   * - bridge
     - Bridge interface, upload engine and command parser are reset, and so are both
       sides of the drain, command, response and event FIFOs. Commands, responses and
       events in flight are lost. Then S = A, and pages sent but not acknowledged are sent
       again with their old packet numbers. The host drops them as duplicates.
     - ring, ACK value, counters, coding
   * - reg
     - The register file, its snapshots, the reg side of the ACK crossing and both sides
       of the command and response FIFOs are reset. CONTROL returns to 0x3 and is sent to
       the core again, so a port disabled by the host is enabled. An ACK or flush request
       not yet across is lost, and the host repeats it.
     - counters, ring, coding, epoch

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

Model findings
~~~~~~~~~~~~~~

Results are entered when the models have run.

Verification plan
-----------------

At present none of the core data path RTL exists. The pin-level image, the C++ model and
decoder and the Murphi models are being built, and the change compactor and the cable
receiver are in progress. Everything else below is planned.

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - Test or run
     - Where
     - State
   * - Model unit tests (codes, CRC, pages, passes, decoder, round trip)
     - make test
     - in progress
   * - Murphi link and page models
     - make model
     - in progress
   * - Compactor unit testbench against the model's class and positions
     - make test
     - planned, with the compactor (in progress)
   * - Top level, idle, sparse, all-toggling and bank-edge activity
     - make test
     - planned
   * - Top level, stalls from a slow bridge, just above and below each threshold
     - make test, make full
     - planned
   * - Top level, pulled cable mid-frame and mid-training
     - make test
     - planned
   * - Top level, dead clock and chattering clock, detection inside 10 us
     - make test
     - planned
   * - Top level, CRC error and cycle jump, then a completed retrain
     - make test
     - planned
   * - Top level, each domain reset alone in mid-traffic, and an access in the first
       cycle after each reset ends
     - make test
     - planned
   * - Top level, bridge reset with unacknowledged pages
     - make test
     - planned
   * - Top level, flush pass, gap pass with a queued half, urgent flush
     - make test
     - planned
   * - Line coverage of the RTL, at least 90 %
     - make full
     - planned
   * - Smoke test on the synthesized netlist
     - make full
     - planned
   * - Four-state run in Icarus, no unknown control output after reset
     - make test
     - planned
   * - Planted-bug check
     - make test
     - planned

The top-level testbench drives both cables from emulator models (lane skew up to 2 UI,
drifting clocks, the 8-frame overrun, pulled cables), a ZBT SRAM model run at the minimum
and maximum delays of the interface budget, and a bridge model that throttles to the
bridge rate and can reset. It checks each bank's code stream against the model bit for bit
(the stream depends only on frames, gaps and flushes, never on stall timing) and the
decoded traces against the stimulus, outside marked gaps. Every counterexample the models
find becomes a test case. The planted-bug check copies the design, applies faults drawn
by a script from a fixed list of operators (at least three, one in constraints or flow
settings) and fails unless the checks catch each. Its table is committed before any run.
