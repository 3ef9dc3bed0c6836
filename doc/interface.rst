Interface specification
=======================

The uploader has three external interfaces besides its clock and reset pins and its four
LEDs: two emulator cables, two ZBT SRAMs and one USB FIFO bridge. The host sees the design
only through the bridge, as a stream of packets upstream and of commands downstream. Pin
names, balls and I/O standards are in the "Pin and bank plan", clocks and resets in the
"Clock and reset plan". The frame layout on the cable, the coded format and the page
layout are in the specification. Figures marked (assumed) are not taken from a data sheet
of a chosen part and must be checked when the parts are chosen.

Cable
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 54

   * - Port
     - Dir
     - Standard
     - Meaning
   * - cableN_clk
     - in
     - LVDS
     - forwarded clock, 300 MHz, data at both edges
   * - cableN_lane[15:0]
     - in
     - LVDS
     - 600 Mb/s per lane, lane i carries beat bits 4i to 4i+3, bit 4i first
   * - cableN_credit
     - out
     - LVDS
     - level, high while the emulator may start frames
   * - cableN_link
     - out
     - LVDS
     - level, high while the port is up and accepting frames

Emulator to board
~~~~~~~~~~~~~~~~~

- While link-status is low the emulator sends the training pattern on every lane and no
  frames. It abandons a frame in progress as soon as it sees link-status drop.
- While link-status is high it sends idle beats and frames. A frame is never split.
- It starts a frame only while it sees credit high. After it sees credit drop it may still
  start up to 8 frames (assumed). The board never relies on a smaller number.
- Cycle numbers step by one between frames. After link-status rises again the first frame
  may carry any cycle number above all numbers sent before, and the board takes it as the
  new base. Cycle numbers stay below 2^47, which the pattern source's cycles lie above
  (2.2 years at 2 M cycles/s).
- Lane skew is at most 2 UI (assumed). The eye position of each lane is found in training,
  so the clock to data phase is free.
- The emulator sends at most 2 M frames per second on average, and may send any number of
  frames with no idle beat between them. The cable allows 2.27 M.

Board to emulator
~~~~~~~~~~~~~~~~~

Both pairs are levels driven from core_clk flops. The emulator samples them
asynchronously.

- Credit drops when the committed frames not yet consumed plus one reach 6, and returns
  when they fall to 4. It is also low while the port is not up.
- From the commit that takes the count to 6 to the credit pin going low takes at most
  5 core cycles (50 ns). With the cable (assumed 25 ns) and the emulator's input
  synchroniser (assumed 100 ns), the emulator sees the drop within one frame time
  (440 ns), so at most 15 of the 16 skid frames are ever in use.
- Link-status is high only in the up state. It drops within 2.1 us of a pulled cable, a
  dead or chattering clock or a failed frame check, and within 50 ns of a CONTROL write
  that disables the port reaching the core.
- When link-status rises, the first beats the board expects are idle beats or a header.

SRAM
----

Each SRAM is a pipelined ZBT (NoBL) synchronous SRAM of 1M x 36, run at sram_clk
(133.33 MHz, 7.5 ns). The pins belong to the ring's ZBT controllers. Every SRAM pin is in
an I/O cell clocked by sram_clk.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Meaning
   * - sramN_clk
     - out
     - sram_clk forwarded through an output DDR cell (D0 = 0, D1 = 1), so it rises at the
       SRAM half a cycle after the launch edge of the other pins
   * - sramN_address[19:0]
     - out
     - word address
   * - sramN_data[35:0]
     - inout
     - [31:0] page word, [35:32] parity, driven 0 on page writes and ignored on page reads.
       The SRAM test writes and compares all 36 bits. Byte lane i is data[8i+7:8i] with
       parity data[32+i]
   * - sramN_cen_n
     - out
     - clock enable, low in every cycle, in reset too, so that a write launched in one of
       the two cycles before a reset has its data cycle during the reset with its data
       driven
   * - sramN_ce_n
     - out
     - chip enable, low for a read or write cycle, high for an idle cycle and in reset
   * - sramN_we_n
     - out
     - low for a write cycle
   * - sramN_adv_ld
     - out
     - low, every cycle loads a new address (no bursts)
   * - sramN_oe_n
     - out
     - low from R2 to R4 of every read (see Cycles), high otherwise and in reset
   * - sramN_bw_n[3:0]
     - out
     - byte write of lane i on bw_n[i], all low on writes (whole words)

The board ties the SRAM's other chip enables active, MODE to linear burst and ZZ low.

Addressing
~~~~~~~~~~

The ring has 8,192 slots of 256 page words. Word w of slot s is in SRAM w mod 2 at address
128s + floor(w/2), so slot s fills addresses 128s to 128s + 127 of each SRAM and the 13
slot bits are address [19:7]. Every page is written whole, 256 words, and the drain reads
back its first 6 + ceil(used/32) words.

Cycles
~~~~~~

A cycle's address and controls leave the FPGA's pad registers at a rising edge R0 of
sram_clk. The SRAM samples them at its own clock edge half a cycle after R0, since its
clock is sram_clk inverted (see sramN_clk). For a write the FPGA drives the data from R2,
so the SRAM takes it at its clock edge two cycles after the address. For a read the SRAM
drives the data after the second of its clock edges that follow the address, and the FPGA
samples it in the input register at the rising edge R4, behind an input delay of 1.6 ns
(DELAYG, 64 taps of 25 ps, assumed). The read latency is thus four
sram_clk cycles from the pad address register to the input register. R3 would be too
early, since the data reaches the input register at least 8.45 ns after R2. The
controller leaves one idle data cycle (ce_n high) at every change of direction, unless
the bus was idle already, and otherwise issues a cycle every clock.

Timing budget at 133.33 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Assumed figures
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Min
     - Max
   * - FPGA output, clock to pad (LVCMOS33, 8 mA, fast), assumed
     - 1.5 ns
     - 4.5 ns
   * - Skew between the forwarded clock and the other outputs of one bank, assumed
     - 
     - 0.5 ns
   * - Board flight time, each way, assumed
     - 0.3 ns
     - 0.5 ns
   * - SRAM input setup and hold (200 MHz grade), assumed
     - 1.4 ns, 0.4 ns
     - 
   * - SRAM clock to output, output hold, assumed
     - 1.0 ns
     - 3.2 ns
   * - SRAM output to high impedance after the clock, assumed
     - 
     - 3.2 ns
   * - FPGA input register setup and hold at the pad after the input delay, assumed
     - 0.5 ns, 0.5 ns
     - 
   * - FPGA clock insertion, equal for launch and capture (cancels), assumed
     - 
     - 

.. list-table:: Budget
   :header-rows: 1
   :widths: 40 40 20

   * - Path
     - Arithmetic
     - Slack
   * - Address, control and write data setup at the SRAM
     - 3.75 - 0.5 skew - 1.4
     - 1.85 ns
   * - Address, control and write data hold at the SRAM
     - 3.75 - 0.5 skew - 0.4
     - 2.85 ns
   * - Read data setup at R4 (30.0 ns)
     - 3.75 + 15 + 4.5 + 0.5 + 3.2 + 0.5 + 1.6 = 29.05, against 30.0 - 0.5
     - 0.45 ns
   * - Read data hold at R4
     - 3.75 + 22.5 + 1.5 + 0.3 + 1.0 + 0.3 + 1.6 = 30.95, against 30.0 + 0.5
     - 0.45 ns
   * - Bus release, read then write with one idle cycle
     - SRAM off 3.2 ns after its edge, FPGA on 3.25 ns after the same edge
     - 0.05 ns

The capture edge is R4, the rising edge. The falling edge before it (26.25 ns) comes
before the latest data (27.45 ns at the pad) and the next falling edge (33.75 ns) would
need an input delay of 4.9 ns, beyond the delay cell's range. The read eye at the pad is
only 2.3 ns with these figures, because the FPGA output spread counts twice, so the
testbench runs the SRAM model at both corners. The bus release margin is the tightest
figure and depends on the SRAM part chosen.

Bridge
------

The bridge is a 32-bit synchronous FIFO bridge at 100 MHz. Its clock comes from the
bridge chip through the deskew PLL, so the I/O registers see the clock as it is at the
pin. All pins are in I/O cells clocked by that clock, and data is launched and captured on
the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Port
     - Dir
     - Meaning
   * - bridge_clk
     - in
     - 100 MHz from the bridge chip
   * - bridge_data[31:0]
     - inout
     - word, byte 0 on [7:0]
   * - bridge_be[3:0]
     - inout
     - byte enables, driven 4'hF on writes, must be 4'hF on reads
   * - bridge_txe_n
     - in
     - low while the chip can take a word
   * - bridge_rxf_n
     - in
     - low while the chip has a word for the FPGA
   * - bridge_wr_n
     - out
     - low on write cycles
   * - bridge_rd_n
     - out
     - low on read cycles
   * - bridge_oe_n
     - out
     - low while the chip drives data and be
   * - bridge_siwu_n
     - out
     - held high, unused
   * - bridge_reset_n
     - out
     - from a reg_clk register, low during the all-domain reset, high otherwise

Write and read cycles
~~~~~~~~~~~~~~~~~~~~~

- A word is written at a rising edge where wr_n and txe_n are both low. The FPGA sees
  txe_n one cycle late through its input register. It therefore keeps up to four words
  until the chip has taken them, and when a word meets txe_n high it drives that word and
  the ones after it again, in order. This relies on txe_n staying high for at least two
  cycles once it rises (assumed), so that the word after a refused one is refused too.
- A word is read at a rising edge where oe_n, rd_n and rxf_n are all low. The FPGA keeps
  the captured word only if the rxf_n captured at the same edge was low. It holds rd_n
  low only while the command FIFO has at least three free entries besides one for each
  pair that the parser has formed and not yet pushed. Up to three words are in flight
  behind rd_n and each word can add one entry (see Commands), the check judges a pair
  one cycle after its second word, and the room flag is registered, so the room reaches
  five free entries when both pairs are pending. A word with be other than 4'hF is
  dropped.
- Turnaround, write to read. After the last write cycle the FPGA releases data and be,
  drives oe_n low one cycle later and rd_n low the cycle after, so two cycles carry no
  data.
- Turnaround, read to write. The FPGA raises rd_n and oe_n together and drives data one
  cycle later, after the chip has released the bus.
- With rxf_n low and read room, the interface turns to reading after at most 64 written
  words, or at once when no upstream word waits or txe_n blocks writes. It reads until
  rxf_n goes high or the room runs out. After a reset the interface starts in the turn to
  reading, so a command that is waiting is read before any upstream word.
- Reads may come in the middle of an upstream packet, which then continues. The upstream
  word stream is unchanged by this.

Bridge clock stop
~~~~~~~~~~~~~~~~~

The bridge chip may stop ``bridge_clk``, for example in a USB suspend. A watch in sram_clk
samples the ``bridge_clk`` pin as data and counts the clock absent after 275 sram_clk
cycles (2.06 us) without a change of the sampled level, so a stop shorter than 2.06 us
never resets the bridge domain by itself. The absent flag asserts the bridge reset. Once
the clock is back, the watch lets the bridge reset go after 48 changes of the sampled
level (about 0.72 us), and the reset synchroniser releases it at the second rising edge of
``bridge_pll_clk`` after that. The unit testbench measures 2.07 to 2.09 us from the last
edge to the reset and 0.71 to 0.74 us from the first edge back to the release. The clock
and reset plan gives the reasons for watching the pin. The deskew PLL losing lock also
holds the bridge reset, whatever the length of the stop. A bridge reset from either source
has the effects given under Collisions and order.

Timing budget at 100 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Assumed figures
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Min
     - Max
   * - Bridge chip output valid after its clock (data, be, txe_n, rxf_n), assumed
     - 1.0 ns
     - 7.0 ns
   * - Bridge chip input setup and hold, assumed
     - 1.0 ns, 0.0 ns
     - 
   * - FPGA output, clock to pad, assumed
     - 1.5 ns
     - 4.5 ns
   * - FPGA input register setup and hold at the pad, assumed
     - 1.0 ns, 0.3 ns
     - 
   * - Deskew PLL phase error at the I/O registers, assumed
     - -0.3 ns
     - 0.3 ns
   * - Bridge chip txe_n high time once it rises, assumed
     - 2 cycles
     - 
   * - Board flight time, assumed
     - 0.3 ns
     - 0.5 ns

.. list-table:: Budget
   :header-rows: 1
   :widths: 40 40 20

   * - Path
     - Arithmetic
     - Slack
   * - FPGA to chip, setup
     - 10 - (4.5 + 0.5 + 0.3) - 1.0
     - 3.7 ns
   * - FPGA to chip, hold
     - 1.5 + 0.3 - 0.3 - 0.0
     - 1.5 ns
   * - Chip to FPGA, setup
     - 10 - (7.0 + 0.5 + 0.3) - 1.0
     - 1.2 ns
   * - Chip to FPGA, hold
     - 1.0 + 0.3 - 0.3 - 0.3
     - 0.7 ns

Upstream packets
~~~~~~~~~~~~~~~~

Every packet is P + 3 words, sent without gaps in the upstream word stream, and packets
never interleave. A packet of P + 3 words takes P + 5 bridge cycles, two idle cycles
coming before its CRC word.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Contents
   * - 0
     - [31:24] sync 8'hA5, [23:20] type, [19:16] 0, [15:0] payload word count P
   * - 1
     - packet number, 32 bits, of a PAGE packet, TEST sequence number of a TEST packet, 0
       for other types
   * - 2 to P + 1
     - payload
   * - P + 2
     - CRC-32 (zlib) over words 0 to P + 1, each word as 4 bytes, least significant first

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Type
     - Name
     - P
     - Payload
   * - 1
     - PAGE
     - 6 + ceil(used/32)
     - page words 0 to 5, then body words 0 to ceil(used/32) - 1
   * - 2
     - REGISTER
     - 2
     - {[31:16] 0, [15:0] address}, data
   * - 3
     - LINK_EVENT
     - 3
     - {[31:24] 0, [23:16] cause, [15:8] event, [7:1] 0, [0] port},
       cycle [31:0], {[31:16] 0, [15:0] cycle [47:32]}
   * - 4
     - FLUSH_DONE
     - 3
     - {[31:1] 0, [0] port}, cycle [31:0], {[31:16] 0, [15:0] cycle [47:32]}
   * - 5
     - TEST
     - 4
     - word j (0 to 3) is rotl32(32'h0000_0001, (4t + j) mod 32), inverted for odd j,
       where t is the TEST sequence number
   * - 6
     - ERROR
     - 2
     - {[31:8] 0, [7:0] command-format version 2}, the rejected first word

- The packet number of a page is its ring sequence number, which counts every page written
  to the ring since the last sram reset, from 0, and wraps at 2^32.
- LINK_EVENT event 1 is down, 2 is up. Cause 0 is none (port disabled, or an up event),
  1 a bad clock, 2 the symbol timeout, 3 a frame check failure, 4 the training timeout.
  The first detector to fire gives the cause, so a pulled cable or a dead or chattering
  clock can give cause 1, 2 or 3. A down event carries the last committed cycle, an up event 0.
- FLUSH_DONE carries the last coded cycle of the port, 0 if none in this epoch. It is
  sent when the port's flush pass leaves the coder, so it arrives ahead of the pages that
  the pass closed. The pass waits until every frame committed before the request has been
  coded. Without a core reset between the host's PORT_LAST_CYCLE read and the pass, the
  cycle is therefore at least the value read. After a core reset it counts only frames
  coded in the new epoch, and is 0 if there are none.
- TEST packets are numbered from 0 within their burst (see TEST bursts). Over eight packets
  a one walks through zeros over the even data lines in payload words 0 and 2, and a zero
  walks through ones over the odd lines in words 1 and 3. Every line thus carries both
  levels in every packet, and each line is the one line apart from the rest in one word of
  every eight packets, which is enough to tell a stuck line and a short between any two. Packet 1, for example, carries 0x0000_0010,
  0xFFFF_FFDF, 0x0000_0040 and 0xFFFF_FF7F. TEST packets never touch the ring's packet
  numbers or ACK.
- An ERROR packet answers a command that failed its check (see Commands), in command order
  with the register responses.
- At a packet boundary the order of choice is a register response or ERROR packet (the
  response FIFO, in command order), then an event, then a page, then a TEST packet. A TEST
  burst therefore delays a page by at most one TEST packet (7 words).
- A read's answer therefore waits for the command to be read, which happens after at most
  64 upstream words (see Write and read cycles), for the register file (a few reg_clk
  cycles, or longer behind a full response FIFO), and then for at most the rest of one
  page packet, 259 words, before its own 5 words go out. At the host it arrives after the
  words that the bridge chip already holds: for example, behind a full 4,096-byte chip
  buffer that the host empties at a tenth of the bridge's rate, about 135 us in all.

The host keeps the last page packet number it received in order and writes it to ACK. It
drops a packet with a bad sync or CRC and looks for the next sync word after the failed
header. It drops a page it already holds (same port, bank, epoch and sequence number),
orders each bank's pages by sequence number and restarts a port's decoding when the epoch
changes. It keeps a port's epochs in the order in which their first page arrives, never in
8-bit serial order, in which an epoch 255 core resets later looks older. A page with packet
number 0 that follows any number other than 2^32 - 1 shows a sram reset, after which the
host's in-order count restarts.

The 8-bit epoch comes back to the same value after 256 core resets with no page between
them, so a port can have several epochs of one number, and the host can meet a START page
of an epoch number that it already holds.

- A page goes to the newest epoch of its number. A bridge reset can still resend pages of
  the older epoch of that number after pages of the newer one, so a page numbered at or
  below the last packet received in the older epoch goes to the older epoch. Of the pages
  numbered between that and the first packet received in the newer epoch, a START page
  goes to the one of the two epochs that has not started its bank, and any other page goes
  to the older epoch only if its first cycle lies below every page received in the newer
  epoch.
- A START page for a bank that already has a START page in that epoch is a resend, and
  dropped, if it has the same first cycle. Otherwise it begins a new epoch with the same
  number, and the host restarts the port's decoding there as at any epoch change. Cycle
  numbers never repeat, so the START pages of one bank in two epochs always differ in
  their first cycle.

While a flush is busy the host goes on reading packets and writing ACK, because the
flushed pages may need ring slots that only its acknowledges free.

Commands
~~~~~~~~

A command is two words downstream, in command-format version 2, which VERSION reports.
Version 1 began every command with the sync byte 8'h5A and had no check.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Contents
   * - 0
     - [31:16] check, [15:12] op (1 write, 2 read), [11:0] address
   * - 1
     - data (ignored for a read, but always sent)

The check is the CRC-16/CCITT-FALSE, also called CRC-16/IBM-3740: polynomial 0x1021,
initial value 0xFFFF, no reflection and no final XOR. It is taken over the 48 bits
{word0[15:0], word1[31:0]} most significant bit first, that is over the bytes word0[15:8],
word0[7:0], word1[31:24], word1[23:16], word1[15:8] and word1[7:0]. The ASCII bytes
"123456789" give 0x29B1.

.. list-table:: Example commands
   :header-rows: 1
   :widths: 40 30 30

   * - Command
     - Word 0
     - Word 1
   * - Read ID
     - 0x3B18_2000
     - 0x0000_0000
   * - Read VERSION
     - 0x9149_2001
     - 0x0000_0000
   * - Write 0x1234_5678 to SCRATCH
     - 0x08C4_1009
     - 0x1234_5678

A read is answered by one REGISTER packet. A write has no answer.

The parser holds at most one first word. A word that arrives while none is held becomes
the held first word. With the next word the pair is a command if its check matches and
its op is 1 or 2. The command then goes to the command FIFO and nothing is held. Otherwise
the pair has failed. An ERROR entry carrying the held first word goes to the command FIFO,
and the new word becomes the held first word, so the parser moves on by one word. A failed
command is never executed. The register file executes an ERROR entry in its place among
the commands, counts it in COMMAND_ERRORS and answers with an ERROR packet through the
response FIFO. Every word read adds at most one entry to the command FIFO, which the read
room counts (see Write and read cycles).

A data word taken as a first word is executed only if the pair that it forms with the next
word passes. For a fixed first word and any upper half of the next word, the lower 16 bits
of the next word map one to one onto the check, so with a uniformly random next word the
check matches with probability 2^-16 (1.5 x 10^-5). That is the worst case, a stale word
whose op field holds 1 or 2. A random pair passes with 2^-16 x 2/16 = 1.9 x 10^-6.

A host of format 1 gets ERROR packets, each carrying the command-format version, in answer
to its commands. Its first words always fail, since their bits [15:12] are address bits, 0
at every address of the map, and a data word that the parser takes as a first word passes
at most with the probability above.

A bridge reset that falls between the two words of a command loses the first word, which
was held in the parser, and leaves the data word in the chip. After the reset the parser
takes that word as a first word. Its pair with the first word of the next command fails
the check, except with the probability above, so the stale word is answered by an ERROR
packet and never executed, and the next command is taken whole one word later. The
interrupted command is lost, like every command in flight at a bridge reset, and the host
sends it again. Purging the chip's downstream buffer after a USB reset saves the ERROR
packet, but the design no longer relies on it.

LEDs
----

The four LEDs need no register access, so they are the first thing to look at on a new
board. A high output lights its LED (assumed board wiring).

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - LED
     - Lit while
     - Blinks while
   * - led[0]
     - the system PLL is locked, straight from its LOCK output
     - the ring is full (STATUS bit 4) or the last SRAM test failed
   * - led[1]
     - the deskew PLL is locked
     - never
   * - led[2]
     - port 0 is up
     - port 0's source is selected (STATUS bit 26), whatever the port state
   * - led[3]
     - port 1 is up
     - port 1's source is selected (STATUS bit 27)

A blinking LED follows bit 23 of a free-running reg_clk counter, 2^24 cycles a period at
50 MHz, so it blinks at about 3 Hz. The lock outputs drive the LEDs without a register,
because a register on reg_clk could not show the loss of the clock it runs on. While the
system PLL is unlocked the whole design is held in the all-domain reset and led[0] is dark.

Registers
---------

Word addresses, 32-bit registers, on reg_clk. A read of an address not in the table
returns 0. A write to a read-only or unused address is ignored. Counters are 32 bits and
wrap.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5754_5531
     - design identifier
   * - 0x001
     - VERSION
     - RO
     - 0x0000_0202
     - [7:0] coded-format version 2, [15:8] command-format version 2
   * - 0x002
     - CONTROL
     - RW
     - 0x0000_0003
     - [0] port 0 enable, [1] port 1 enable, [4] flush request (write 1, reads 0),
       [8] RESTART, resets the core domain and starts a new epoch (write 1, reads 0)
   * - 0x003
     - STATUS
     - RO
     -
     - [0] port 0 up, [1] port 1 up, [2] port 0 training, [3] port 1 training (clock
       restart steps included), [4] ring full (W - A = 8,192), [5] ring empty (W = A),
       [6] flush busy, [15:8] epoch, [16] port 0 apply busy, [17] port 1 apply busy,
       [18] port 0 mask error, [19] port 1 mask error, [20] port 0 mask in force,
       [21] port 1 mask in force (an apply has been accepted since the all-domain reset;
       the switch itself shows when apply busy clears), [22] port 0 select busy, [23] port
       1 select busy, [24] port 0 source error, [25] port 1 source error, [26] port 0
       source selected (in force), [27] port 1 source selected, [28] SRAM test busy,
       [29] SRAM test error
   * - 0x004
     - ACK
     - RW
     - 0xFFFF_FFFF
     - write, packet number of the last page packet received in order. Read, A - 1 from
       the latest ring snapshot
   * - 0x005
     - RING_WRITTEN
     - RO
     - 0
     - W, pages written to the ring
   * - 0x006
     - RING_SENT
     - RO
     - 0
     - S, next packet number to send
   * - 0x007
     - RING_LEVEL
     - RO
     - 0
     - W - A, slots in use
   * - 0x008
     - MASK_CONTROL
     - WO
     - 
     - [0] apply port 0, [1] apply port 1, [8] clear port 0 mask error, [9] clear port 1
       mask error, each on a write of 1. Reads 0
   * - 0x009
     - SCRATCH
     - RW
     - 0
     - any value, read back as written
   * - 0x00A
     - CLOCK_STATUS
     - RO
     -
     - [0] system PLL locked, [1] deskew PLL locked, [2] bridge clock present, [3] cable 0
       clock present, [4] cable 1 clock present, [8] frequency figures valid (a whole
       gate has ended since the reg reset), [9] deskew PLL lock lost, [10] bridge clock
       lost (9 and 10 sticky, cleared by a read of CLOCK_STATUS), see Clock figures
   * - 0x00B
     - CABLE0_FREQUENCY
     - RO
     - 0
     - cable 0's rx_clk (half its forwarded clock) in kHz, see Clock figures
   * - 0x00C
     - CABLE1_FREQUENCY
     - RO
     - 0
     - the same for cable 1
   * - 0x00D
     - BRIDGE_FREQUENCY
     - RO
     - 0
     - bridge_pll_clk in kHz
   * - 0x00E
     - TEST_CONTROL
     - RW
     - 0
     - write, [23:0] number of TEST packets to send now, 0 ends a burst. Read, [23:0] the
       last value written, [31] a burst is running (the bridge's level, a few reg_clk
       cycles late)
   * - 0x00F
     - COMMAND_ERRORS
     - RO
     - 0
     - commands that failed their check (ERROR entries executed)
   * - 0x010 + 16p
     - PORT_FRAMES
     - RO
     - 0
     - frames committed, port p. In source mode, source frames whose last pair was taken
   * - 0x011 + 16p
     - PORT_CHECK_ERRORS
     - RO
     - 0
     - check failures reported by the receiver, at most one per training
   * - 0x012 + 16p
     - PORT_LINK_LOSSES
     - RO
     - 0
     - down events with a cause other than 0
   * - 0x013 + 16p
     - PORT_STALL_US
     - RO
     - 0
     - microseconds with credit low, the port down included. In source mode,
       microseconds with a held cycle
   * - 0x014 + 16p
     - PORT_LAST_CYCLE_LO
     - RO
     - 0
     - last committed cycle [31:0], in source mode the last source cycle taken
   * - 0x015 + 16p
     - PORT_LAST_CYCLE_HI
     - RO
     - 0
     - [15:0] last committed cycle [47:32], from the snapshot of the last LO read
   * - 0x016 + 16p
     - MASK_STAGED
     - RO
     - 0
     - [7:0] staging words of port p written since the last switch, each counted once
       (0 to 128)
   * - 0x017 + 16p
     - SOURCE_CONTROL
     - RW
     - 0 (all-domain)
     - write, [0] select, [6:4] profile (0 idle, 1 sparse, 2 bank-edge, 3 all-toggling,
       4 random literal, 5 to 7 act as 0), [11:8] sparse count N (1 to 8, 0 gives idle
       words, 9 to 15 act as 8), [16] clear source error (reads 0). Read, [0] select as
       written, [6:4], [11:8]
   * - 0x018 + 16p
     - SOURCE_SEED
     - RW
     - 0 (all-domain)
     - seed S
   * - 0x019 + 16p
     - SOURCE_DIVIDER
     - RW
     - 50 (all-domain)
     - [15:0] D, least core cycles from one source frame's start to the next, below 32
       acts as 32
   * - 0x01A + 16p
     - SOURCE_BASE_LO
     - RW
     - 0 (all-domain)
     - first source cycle B [31:0]
   * - 0x01B + 16p
     - SOURCE_BASE_HI
     - RW
     - 0x0000_8000 (all-domain)
     - [15:0] first source cycle B [47:32]. Bit 15 (B [47]) reads 1 and is 1 in the base
       whatever is written
   * - 0x01C + 16p
     - PORT_TRAININGS
     - RO
     - 0
     - trainings started
   * - 0x01D + 16p
     - PORT_TRAINING_FAILURES
     - RO
     - 0
     - trainings ended without alignment (training timeout, or a bad clock or check
       failure while training)
   * - 0x01E + 16p
     - PORT_CAUSES
     - RO
     - 0
     - [2:0] cause of the last link loss (1 to 4, as in LINK_EVENT), [10:8] cause of the
       last failed training (1 bad clock, 3 check failure, 4 timeout)
   * - 0x01F + 16p
     - PORT_SOURCE_HELD
     - RO
     - 0
     - core cycles in which the source presented a pair that admission did not take
   * - 0x030
     - SRAM_TEST_CONTROL
     - RW
     - 0
     - write, [0] start (reads 0), [5:4] background (0 solid, 1 checkerboard, 2
       address-in-data, 3 acts as 0), [8] clear SRAM test error (reads 0). Read, [5:4]
   * - 0x031
     - SRAM_TEST_WORDS
     - RW
     - 0x0010_0000
     - [20:0] WORDS, addresses tested from 0 (1 to 2^20, 0 and values above 2^20 act as
       2^20)
   * - 0x032
     - SRAM_TEST_STATUS
     - RO
     - 0 (all-domain)
     - [0] busy, [1] passed, [2] failed, [3] aborted, [5:4] background of the last test,
       [8] device of the first failure
   * - 0x033
     - SRAM_TEST_ERRORS
     - RO
     - 0 (all-domain)
     - failing word reads of both devices, saturating at 2^32 - 1
   * - 0x034
     - SRAM_TEST_ADDRESS
     - RO
     - 0 (all-domain)
     - first failure, [19:0] address, [24] device, [30:28] March element (0 to 5)
   * - 0x035
     - SRAM_TEST_EXPECTED
     - RO
     - 0 (all-domain)
     - first failure, expected word [31:0]
   * - 0x036
     - SRAM_TEST_READ
     - RO
     - 0 (all-domain)
     - first failure, word read [31:0]
   * - 0x037
     - SRAM_TEST_PARITY
     - RO
     - 0 (all-domain)
     - first failure, [3:0] expected [35:32], [19:16] read [35:32]
   * - 0x040 + 16p + i
     - LANE_FIGURES
     - RO
     - 0
     - lane i (0 to 15) of port p in the last training that ended with alignment: [7:0]
       eye width in taps, [14:8] chosen DELAYF tap, [19:16] deskew delay in bits, [23:20]
       rotation of TRAIN seen, [31] valid
   * - 0x100 + 128p + w
     - MASK_STAGING
     - WO
     - 
     - word w (0 to 127) of port p's staging mask, bit j masks signal 32w + j (bank w/2).
       Reads 0

- Ring registers are reset by the sram reset, port counters by the core reset, CONTROL,
  MASK_STAGED and the mask error bits by the reg reset. The epoch, the mask selection
  (apply busy and mask in force) and the mask copies are reset only by the all-domain
  reset.
- The source registers (SOURCE_CONTROL to SOURCE_BASE_HI) and the source state that
  STATUS shows as selected are reset only by the all-domain reset, so a reg reset never
  changes a running source. The source error bits take the reg reset.
- PORT_TRAININGS, PORT_TRAINING_FAILURES, PORT_CAUSES, PORT_SOURCE_HELD and the cable
  clock present bits are core figures, reset by the core reset. SCRATCH, TEST_CONTROL
  [23:0], COMMAND_ERRORS, SRAM_TEST_CONTROL, SRAM_TEST_WORDS, the SRAM test error bit,
  CLOCK_STATUS bits 9 and 10, the frequency figures and the lane figures are reset by the
  reg reset. SRAM_TEST_STATUS to SRAM_TEST_PARITY are reg copies of the engines' results,
  reset only by the all-domain reset, so a reg reset keeps busy and the results. The SRAM
  test itself is reset only by the sram reset.
- Flush busy is set by the write that requests the flush and cleared when both ports'
  FLUSH_DONE events are queued, or when a core reset ends.
- Every read is answered at once from the reg_clk copies of the core and sram figures,
  which handshake snapshots keep up to date. No read waits on a receive clock.

Per-signal masks
~~~~~~~~~~~~~~~~

A set mask bit drops its signal before coding. The host writes all 128 MASK_STAGING words
of a port, checks that MASK_STAGED reads 128 if it wants to, and writes the port's apply
bit in MASK_CONTROL. The port then switches to the new mask at a frame boundary, and
apply busy clears once it has. The rule for the host is:

- Write every word of the staging mask before each apply, because an apply is accepted
  only with all 128 written since the last switch. The staging copy is the one that was
  active before the last switch, so a word not written again would carry an old mask.
- Keep reading packets and writing ACK while apply busy is set, as while a flush is busy,
  since the pass may need ring slots that only acknowledges free.
- Wait for apply busy to clear before writing the next staging word of that port. Writes
  and applies while busy are refused.
- Write all 128 staging words again after a bridge reset, which clears the written map.
- Read STATUS after an apply. A refused staging write or apply sets the port's mask error
  bit, which stays set until MASK_CONTROL clears it, and a refused apply leaves the old
  mask in force. Recover by clearing the error and writing all 128 words and the apply
  again.

Pages carry the mask in force over their cycles (words 4 and 5), so the decoder needs no
other record of when a mask changed. The first cycle coded with a new mask is the first
cycle of the pages opened by its mask pass.

Clock figures
~~~~~~~~~~~~~

CABLE0_FREQUENCY, CABLE1_FREQUENCY and BRIDGE_FREQUENCY each count the rising edges of a
divide-by-16 square wave of their clock, from a divider that is never reset, over a gate
of 50,000 reg_clk cycles (1.000 ms at 50 MHz). At the end of every gate the register takes
16 times the count, which is the frequency in kHz with a resolution of 16 kHz. A cable's
figure is that of its rx_clk, half the forwarded clock, so a 150 MHz rx_clk reads
150,000 (+-16) and bridge_pll_clk at 100 MHz reads 100,000 (+-16). The gate is counted on
reg_clk, which the system PLL makes from the board oscillator, so the figures are only as
accurate as that oscillator. After a reg reset the figures read 0 and CLOCK_STATUS bit 8
is clear until the first gate has ended, 1 ms later. A stopped clock reads 0 from the end
of the first gate that it spends wholly stopped. A cable's figure holds to 16 kHz only
while its link monitor does not stop the edge clock, that is for a port that is up,
disabled or in source mode. The clock restart before every training stops the edge clock
for some core cycles, so a port that keeps failing training reads below its clock.

A cable clock counts as present while the link monitor's last 1 us clock window counted 8
to 11 probe edges, the same window that takes a port down for a bad clock. The bridge
clock counts as present while the bridge clock watch does not report it absent. The lock
bits are the PLLs' LOCK outputs through two-flop synchronisers. Bit 0 reads 1 whenever a
read is answered at all, since the design is held in reset while the system PLL is
unlocked. Bits 1 and 2 read 1 in nearly every answered read as well, because a deskew PLL
out of lock or an absent bridge clock holds the bridge reset, which loses the answer of a
read executed meanwhile. Bits 9 and 10 therefore record a loss. Bit 9 is set when the
synchronised deskew PLL lock falls, and bit 10 when the bridge clock present level falls.
A read of CLOCK_STATUS returns them and clears them, and a fall in the reg_clk cycle of
that read sets its bit again for the next read.

LANE_FIGURES show, per lane, what the port's last training that ended with alignment
found: the width of the widest run of stable taps in the eye scan, the tap chosen at its
centre, the deskew delay of 0 to 15 bits applied to the lane, and the rotation of TRAIN
seen on it, which gives the lane's bit slip and beat offset. A tap is about 25 ps
(assumed), so one UI of 1.667 ns is about 67 taps. The figures of a port's 16 lanes are
copied together when a training ends with alignment, so a read never mixes two trainings.
They stay through a pulled cable, a receive reset, a core reset and the failed trainings
that follow, and a reg reset clears them, valid bits included, until the port's next
training ends.

Pattern source
~~~~~~~~~~~~~~

Each port has a pattern source that can stand in for its cable, so that the whole path from
admission to the host runs with known words and no emulator (see the specification, Board
bring-up and self-test). The rules for the host are:

- Disable the port in CONTROL first. A select request, a SOURCE_CONTROL write whose select
  differs from the current one, is accepted only while the port's enable bit is 0, its
  select is not busy and no SRAM test is busy.
- Write SOURCE_SEED, SOURCE_DIVIDER, SOURCE_BASE_LO and SOURCE_BASE_HI before the select.
  Profile and N may go in the selecting write. These writes are refused while the source
  is selected or select busy. A SOURCE_CONTROL write that leaves profile and N as they are
  does not count as a write of them, so a deselect is written with the same profile and N.
- Before every select, write a base above every source cycle held for the port in the
  current epoch, because the source starts again at the base at every switch. Bit 47 of
  the base is always 1, so source cycles lie above every emulator cycle and a switch from
  the cable to the source always steps the port's cycles forward. Put a RESTART between a
  source run and a later cable run, since the emulator's cycles would step back (design
  review, R44 and R51).
- Wait for select busy to clear (STATUS bits 22 and 23) and keep reading packets and
  writing ACK meanwhile. The port is held down from the select on, and the switch waits
  until its receive reset has been held for 32 core cycles, the frames committed before
  it have been coded and every pass that is due has run, and these may need ring slots.
- Read STATUS after the writes. A refused write sets the port's source error bit, which
  stays set until SOURCE_CONTROL bit 16 clears it. The clear is applied before the rest of
  the write.
- Leave the enable bit at 0 while the source is selected or select busy. While select is
  busy an enable is refused and sets the source error bit. Once the source is in force an
  enable is kept and ignored, but a deselect is refused while it is set.
- End a source run by deselecting, waiting for busy to clear and flushing. FLUSH_DONE
  carries the last source cycle coded. Wait until every bank's pages reach that cycle
  before a RESTART, which would lose the pages still in the stager.

While the source runs, PORT_FRAMES counts its frames, PORT_SOURCE_HELD the core cycles in
which admission held it and PORT_STALL_US the microseconds that contain such a cycle, so
the host reads the rate and the share of stalls. It decodes the port's pages and compares
every cycle from the base on with the model's words for the seed, profile and N.

SRAM test
~~~~~~~~~

The SRAM test runs March C- over both SRAMs at once (see the specification). The rules for
the host are:

- Before a start, write both enable bits 0, deselect both sources and wait for select busy
  to clear, and let any flush or apply finish. Then read and acknowledge pages until STATUS
  shows the ring empty (bit 5). After a flush this means every page up to the FLUSH_DONE
  cycle, so that nothing is left in the stager either.
- Write SRAM_TEST_WORDS if less than the whole device is to be tested, then
  SRAM_TEST_CONTROL with the background and the start bit. Poll SRAM_TEST_STATUS until busy
  clears, after 18 x WORDS sram_clk cycles, 141.6 ms for 2^20 words.
- A start that the register file refuses sets the SRAM test error bit and leaves
  SRAM_TEST_STATUS as it was. A start refused in sram_clk, because a page was still on its
  way to the ring or the core was not quiet, sets the error bit too, and SRAM_TEST_STATUS
  then shows neither passed, failed nor aborted. Clear the error bit (SRAM_TEST_CONTROL
  bit 8) and start again once the ring is empty. SRAM_TEST_ERRORS and the first failure
  are those of the last test that ran, and are valid only while SRAM_TEST_STATUS shows
  passed, failed or aborted.
- While the test is busy, do not enable a port, flush, select a source, apply a mask,
  write SRAM_TEST_WORDS or another background, or start again. Each is refused and sets
  the error bit. RESTART is taken and does not disturb the test.
- The test overwrites the tested words of both SRAMs. The ring holds no page after it and
  its counts are unchanged, so traffic can start again at once.

TEST bursts
~~~~~~~~~~~

A TEST_CONTROL write of N starts a burst of N TEST packets at once, replacing a burst in
progress, and their sequence numbers start again from 0. A write of 0 ends a burst. TEST
packets are sent only when no register response, ERROR packet, event or page waits, so with
the ring empty and little register traffic they fill the bridge. The host measures the
rate from the words received and the time between the first and the last packet of the
burst. A packet is 7 words (28 bytes), so 1,000,000 packets take about 0.1 s at 2.2 Gb/s.
TEST packets are not acknowledged and their numbers are apart from the page packet numbers.
A bridge reset ends a burst and cuts short the packet in progress, which the host drops,
and the host writes TEST_CONTROL again to go on. TEST_CONTROL [31] shows whether a burst is
running, so the host sees there the end of a burst, whatever ended it.

Collisions and order
--------------------

Where two requests meet on one address or resource, the outcome is as follows. Times in
reg_clk cycles count from the cycle in which the register file executes the command.

.. list-table:: Registers
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two commands back to back
     - Executed in order. Answers come in command order, and a read after a write of the
       same register returns the written value (CONTROL bit 4 reads 0).
   * - Read while the response FIFO is full
     - The read waits at the head of the command FIFO, and every later command waits
       behind it, writes included. Once the read room runs out (see Write and read
       cycles) the bridge stops reading, so further commands wait in the bridge chip.
       Nothing is dropped.
   * - Read in the reg_clk cycle in which a new snapshot lands
     - Returns the previous snapshot. A read never mixes two core snapshots or two ring
       snapshots, but STATUS bits 4 and 5 and the ring registers come from the ring
       snapshot and the other fields from the core snapshot, which are taken separately.
   * - CONTROL flush request in the reg_clk cycle in which the completion arrives
     - Flush busy is the one register bit that both a command and the hardware change.
       With busy set, the request is ignored and busy clears. With busy clear, the request
       is taken and busy is set. A completion can then come only from a core reset, and
       the request is dropped as in a core reset (see Flush and restart).
   * - PORT_LAST_CYCLE_HI without a LO read of the same port before it
     - Returns the upper bits latched at that port's last LO read, 0 after a reg reset.
   * - Access while the reg domain is in reset
     - No command is executed. Commands in the command FIFO and answers in the response
       FIFO are lost. Commands still in the bridge chip are read after the reset, and the
       first is executed in the first reg_clk cycles after it.
   * - Access while the core domain is in reset
     - Reads are answered at once from the last core snapshot taken before the reset, so
       the counters, STATUS bits 0 to 3 and the epoch keep their old values. The first
       snapshot after the reset lands within 0.1 us of its end with the counters cleared
       but the old epoch, because it is taken in the cycle in which the epoch steps. The
       new epoch shows from the second, within 0.4 us of the end. Writes take effect, and
       CONTROL bits 0 and 1 reach the core as a level when its reset ends.
   * - Access while the bridge domain is in reset
     - No word is read from or written to the bridge chip. Commands, answers and events
       already inside the FPGA are lost, and the register file keeps its state. A command
       waiting in the chip is read in the first cycles after the reset.
   * - Access during a sram or receive reset
     - A sram reset comes only with the all-domain reset, which resets the reg domain too.
       A receive reset changes nothing for the registers, which read the core copies.

.. list-table:: Acknowledges and the ring
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - ACK of a packet number never sent (beyond the highest S since the sram reset)
     - Ignored, A and S unchanged.
   * - ACK going backwards (below A - 1)
     - Ignored. ACK equal to A - 1 changes nothing.
   * - ACK writes less than one round trip of the crossing apart (about 6 reg_clk
       cycles)
     - A value that has not started to cross is replaced by the next one, so the ring may
       see only the first and the last. ACK is cumulative, so the result is that of the
       last write.
   * - ACK read right after an ACK write
     - Returns A - 1 from the latest ring snapshot, so it may still show the old value.
       An ignored ACK never shows.
   * - ACK of a page that the drain reader is reading, or that waits in the drain FIFO or
       is being sent
     - Taken (the host may not do this). A and S move past it. The reader finishes the
       page it is reading, so that page and those in the drain FIFO are still sent, and
       the host drops them as duplicates. The reader then goes on from A. A slot is
       written again only after the reader has left it.
   * - ACK write during a bridge reset
     - A command already in the command FIFO can still execute in the two or three reg_clk
       cycles before the reg side's copy of the reset asserts, and none arrives after that
       until the reset ends. An ACK already crossing to the ring is taken
       before or after S = A, and the order is free, since S = max(S, A) gives the same
       result.
   * - ACK or flush request during a reg reset
     - Lost if not yet across, and the host repeats it. ACK is cumulative, so a repeat is
       harmless.
   * - New page for the ring while the ring is full
     - The flush reader waits for a slot, which only an ACK frees. The stager's halves stay
       queued meanwhile, so the coders stall and credit drops.

.. list-table:: Flush and restart
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Flush request while a flush runs (flush busy)
     - Ignored, no second FLUSH_DONE. The host requests again after busy clears.
   * - Flush request with the ring full
     - A pass is admitted to a bank pair only when the other half of both banks is free,
       and a half queued for the ring is freed only once its page has a slot. The pass,
       its FLUSH_DONE and the end of flush busy therefore wait until the host acknowledges
       pages, which it must go on doing while busy is set. With no half queued, the pass
       runs once the frames committed before the request have been coded, and its pages
       wait in the stager.
   * - Flush request during a core reset, or in the same CONTROL write as RESTART
     - Dropped. Flush busy clears while the core reset is held, and no FLUSH_DONE
       follows.
   * - Flush request and a gap pass due at the same frame boundary
     - The order follows the commit of the frame with the gap flag. If it was committed
       before the request, which is always so once its gap pass has started, the gap pass
       and that frame come first. Otherwise the flush pass runs first.
   * - Flush request with committed frames still waiting in the skid buffer
     - The pass waits until they have been coded, up to 16 frames, so it covers every
       frame committed before the request. Frames committed after the request are coded
       after the pass. If the coder is stalled, because the stager's halves wait for ring
       slots, the pass waits with it.
   * - Flush request with a port down or disabled
     - That port's pass runs once the frames committed before the request have been
       coded, at once if there are none.
   * - RESTART write
     - A core reset. Both ports go down and retrain, the pages still in the stager are
       lost, the epoch steps, and the committed frames are coded in the new epoch. Pages
       already in the ring are still sent. Events waiting in the core or in the event FIFO
       are lost, and a port that was up sends no down event. Its next event is an up event
       of the new epoch.
   * - RESTART during a flush
     - The flush ends without FLUSH_DONE and flush busy clears while the core reset is
       held. Pages that the pass closed and that reached the ring are sent, the others are
       lost with the stager.
   * - Two RESTART writes
     - A RESTART executed up to four reg_clk cycles after another extends the same core
       reset, and the epoch steps once. Six or more cycles apart, each gives its own core
       reset and epoch step. At five cycles either can happen.

.. list-table:: Masks
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Staging write or apply while that port's apply is busy
     - Refused, and the port's mask error bit is set. The staging copy, the written map
       and the selection are unchanged. The other port is not affected.
   * - Apply with fewer than 128 staging words written since the last switch
     - Refused, and the mask error bit is set. The map is kept, so the missing words can
       be written and the apply repeated.
   * - Apply and clear of the error bit in one MASK_CONTROL write
     - The clear comes first, so a refused apply leaves the error bit set.
   * - Apply of both ports in one write
     - Each port is judged alone. Their passes run independently.
   * - Apply while a flush pass is waiting or running
     - A flush pass already running finishes first. Otherwise the mask pass goes first at
       the next frame boundary and the flush pass follows. FLUSH_DONE carries the last
       coded cycle as always.
   * - Apply while a gap pass is due
     - A gap pass already running finishes first, and the mask pass then rewrites words 4
       and 5 of the pages that it opened. Otherwise the mask pass goes first and the gap
       pass rewrites the headers of the empty pages with GAP.
   * - Apply to a port that is disabled, down or training
     - The mask pass runs at the next frame boundary, at once if no frame is being read,
       and ahead of committed frames still waiting. It waits at every bank pair whose
       other half is queued, so busy lasts up to about 250 us with room in the ring and
       until acknowledges free slots with the ring full. The pages that it opens start one
       above the last coded cycle, and the gap pass of the first frame after retraining
       rewrites them.
   * - Apply with the ring full
     - The pass waits at each bank pair whose other half is queued, so busy stays set
       until the host acknowledges pages. Frames wait behind the pass and credit drops.
   * - Apply, then RESTART before busy clears
     - The core reset drops the pass, the core adopts the new selection during the reset
       and busy clears. The new epoch's pages carry the new mask. Pages closed before the
       reset carry the old one.
   * - RESTART, then a new staging mask and an apply
     - The mask in force across the RESTART is the last one applied. The staging copy is
       the other copy, as before the reset, and the next apply switches to it with a pass.
   * - Apply or staging write during a core reset
     - Accepted. A selection that reaches the core before its reset ends is taken without
       a pass, and one that arrives in the last cycles of the reset or after it gets a
       mask pass. Either way every page carries the mask in force over its cycles.
   * - Staging write or apply in the reg_clk cycle in which busy clears
     - Judged by busy in the cycle in which the command executes: refused if the
       acknowledge has not yet arrived in that cycle, accepted otherwise.
   * - Staging writes lost in a bridge reset
     - The bridge reset clears the written maps when it reaches reg_clk, so MASK_STAGED
       reads 0 after it and an apply is refused with the error bit set until all 128 words
       are written again.
   * - Bridge reset with an apply busy
     - The selection, the pass and the acknowledge are not in the bridge domain, so the
       pass runs and busy clears as without the reset. The written maps are cleared, and
       STATUS can be read again once the reset ends.
   * - Reg reset with an apply busy
     - The selection and the acknowledge's synchroniser are kept, so the pass runs and busy
       clears as without the reset. The written map, MASK_STAGED and the error bits are
       cleared. A staging write in the first reg_clk cycle after the reset is kept.
   * - Staging write in the first cycle after a core, reg or bridge reset ends
     - Kept, unless the port's apply is busy (an apply accepted before a reg or bridge
       reset stays busy through it). No reset makes the register file walk or clear the
       mask RAM.

.. list-table:: Ports, events and packets
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Register read of a port whose cable is pulled
     - Answered at once from the core copies (counters frozen, STATUS down or training).
   * - PORT_LAST_CYCLE_LO then HI
     - HI returns the upper bits of the LO read's snapshot, so the pair never tears.
   * - CONTROL write that disables a port mid-frame
     - The port goes down within 50 ns of the write reaching the core, the partial frame
       is discarded, committed frames are still coded, and a down event with cause 0 is
       sent if the port was up. Enabling it again trains the port, and the first frame
       committed after that carries the gap flag.
   * - Credit drop while a frame is on the cable
     - The frame completes and is committed if it passes its check.
   * - Link-status drop while a frame is on the cable
     - The frame is discarded, and its cycle lies in the marked gap.
   * - Receive clock stopping after a frame's check beat
     - A frame is committed at the fourth rx_clk edge after its check beat enters the frame
       check. If the clock stops before that edge, the receive reset clears the waiting
       commit as it asserts, so the frame is discarded with the partial frame, its cycle
       lies in the gap and the down event carries the cycle before it. A frame committed
       before the clock stops is in the down event's cycle.
   * - Link events of both ports due together
     - They enter the event FIFO one at a time, alternating, starting with the port not
       served last.
   * - Link event and FLUSH_DONE due together
     - The link event enters the event FIFO first. Port 0's FLUSH_DONE goes before port
       1's when both are due.
   * - Event FIFO full (upstream stalled)
     - Events wait in the core and none is dropped. A port that has gone down stays down
       until its down event is queued, and FLUSH_DONE and the end of flush busy wait too.
   * - Bridge reset in the middle of a packet, whether from the all-domain reset, the
       deskew PLL losing lock or the bridge clock watch
     - The packet is cut short and the host drops it. Pages are sent again from A,
       register answers and events in flight are lost. A port that goes down during the
       reset stays down until it ends, except that a down event queued in the two or three
       core cycles before the core side's copy of the reset asserts is lost with the events
       in flight.
   * - Bridge clock stopped for less than 2.06 us
     - No bridge reset from the watch. If the deskew PLL keeps its lock, the bridge domain
       stops with its clock and goes on where it stopped. A RESTART during the stop reaches
       the event FIFO's bridge side when the clock runs again, and up to two events waiting
       there from before the RESTART can still be sent first. The core holds its new events
       until the bridge side has been reset.
   * - Event and page ready at one packet boundary
     - The event goes first, the page follows.

.. list-table:: Bring-up and self-test
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Select request with committed frames in the skid buffer
     - Accepted, since the port is disabled. The port is held down from the synchronised
       select on. Admission goes on coding the committed frames and switches at the first
       frame boundary at which the port has been drained, the skid level is 0 and no pass
       is due or running. The gap pass with cycle B runs there, so no page holds cycles of
       both sources and no cable frame is read after the switch (design review, R41).
       Select busy stays set until then, for up to 16 frames, or longer while the coder
       waits for ring slots.
   * - Disable and select request in consecutive commands, with a frame passing its check
       as the receive reset asserts
     - The frame's commit reaches the skid level within the link monitor's 32-cycle drain,
       before admission may switch, so it is coded as a cable frame ahead of the gap pass
       (R46).
   * - Select or deselect request while a flush or an apply is busy
     - Accepted. The switch waits until the flush or mask pass has run, and a flush pass
       waits for the frames committed before its request as always. FLUSH_DONE therefore
       carries the last cycle of the old source.
   * - Flush request or apply while the source runs
     - The pass runs at the next source frame boundary, since no skid frame can be due.
       FLUSH_DONE carries the last source cycle coded.
   * - Select request with the port enabled, its select busy or a SRAM test busy
     - Refused. The select is unchanged and the port's source error bit is set. During a
       SRAM test the SRAM test error bit is set too.
   * - CONTROL write that sets the enable of a port whose select is busy
     - That enable bit is refused. It stays 0 and the port's source error bit is set, and
       the rest of the write takes effect (R46).
   * - CONTROL write that sets the enable of a port whose source is in force
     - Kept, and ignored while the port is in source mode. A deselect is refused until the
       enable is written 0 again.
   * - Profile, N, seed, divider or base written while the source is selected or select
       busy
     - Refused. The register is unchanged and the source error bit is set. The core keeps
       the configuration that it captured at the switch.
   * - Select request in the reg_clk cycle in which select busy clears
     - Judged by busy in the cycle in which the command executes: refused if the
       acknowledge has not yet arrived in that cycle, accepted otherwise.
   * - RESTART while the source runs
     - A core reset. The source's cycle counter, selection and captured configuration are
       kept. The frame being presented is presented again from pair 0 as soon as the reset
       ends, and the new epoch begins with it. Only the cycles of the pages lost with the
       stager are missing. The port stays in source mode and sends no event, the other port
       retrains, and the port counters start again from 0.
   * - RESTART while select busy
     - Busy stays set through the core reset, and the switch happens at the first allowed
       frame boundary after it.
   * - RESTART while the SRAM test runs
     - Taken. The test runs on and reports as usual, since the writer and drain stay held
       and the flush reader, which the core reset resets, has nothing to hand over. Both
       ports stay down, since the running level's synchroniser outlives the core reset.
       The epoch steps.
   * - SRAM test start while a flushed page is still on its way to the ring
     - Flush busy has cleared, because it clears when FLUSH_DONE is queued, so the register
       file accepts the start. In sram_clk the flush reader is not idle, the ring writer is
       not idle, its count of pages taken differs from W or A, or a word waits in a write
       FIFO or stage register, so the test is refused. Busy clears, SRAM_TEST_STATUS shows
       neither passed, failed nor aborted, and the SRAM test error bit is set. The page is
       written and sent as usual (design review, R43 and R47).
   * - SRAM test start with pages in the ring not yet acknowledged
     - Refused in sram_clk (W differs from A), as above.
   * - SRAM test request that reaches sram_clk while the engines run
     - Answered as refused, and the running test goes on. The register file's busy
       follows the engines through a reg reset, so it never sends such a request itself.
   * - Cable pulled while its port is in source mode
     - The link monitor sees the port disabled and the cable held in receive reset, so no
       link loss is counted, no gap pass, event or change of PORT_CAUSES follows, and the
       source runs on. CLOCK_STATUS shows the cable clock absent, its frequency reads 0
       from the next whole gate, and the lane figures are kept. The other port is not
       affected.
   * - Pulled cable or receive reset of a port in cable mode
     - LANE_FIGURES keep the last training that ended with alignment until the next one
       does. PORT_TRAININGS counts every training started, and PORT_TRAINING_FAILURES and
       PORT_CAUSES the trainings that fail.
   * - CONTROL enable or flush, select request, apply, SRAM test start, SRAM_TEST_WORDS
       write or change of background while the SRAM test is busy
     - That part of the write is refused and sets the SRAM test error bit. Refused enable
       bits are left 0, and the rest of the write (a disable, RESTART, a clear) takes
       effect. A SRAM_TEST_CONTROL write counts as a change of background only where it
       changes it. The test uses the background and WORDS sent with its request.
   * - Reg reset during a SRAM test
     - The test runs on, and SRAM_TEST_STATUS to SRAM_TEST_PARITY, busy included, keep
       their values (R49). The error bit, SRAM_TEST_WORDS and the background return to
       their reset values. CONTROL returns to 0x3, but the link monitors hold both ports
       down while the test runs, so the ports train only once it has ended (R48).
   * - Reg reset while the source runs
     - The source registers, the select and the acknowledge are kept, so the source runs on
       and select busy is unchanged. The source error bits are cleared. CONTROL returns to
       0x3, which the port ignores in source mode, but a deselect is refused until the
       host writes the port's enable bit 0 again.
   * - Bridge reset during a TEST burst
     - The burst ends and its count is dropped, and the packet in progress is cut short
       (the host drops it). No TEST packet follows until TEST_CONTROL is written again.
       TEST_CONTROL [23:0] still reads the value written and [31] clears (R57).
   * - TEST_CONTROL write whose request reaches the bridge side during a bridge reset
     - The order is free. The burst starts after the reset or not at all, and
       TEST_CONTROL [31] shows which.
   * - Reg reset during a TEST burst
     - The burst runs on. TEST_CONTROL [23:0] reads 0 and [31] stays set until the burst
       ends.
   * - TEST_CONTROL write during a burst
     - The packet in progress is finished, and the new burst follows it, numbered from 0.
       Two writes in consecutive reg_clk cycles may merge into one burst with the later
       count.
   * - Page, event or answer waiting during a TEST burst
     - It goes after the TEST packet in progress, at most 7 words later.
   * - Bridge reset between the two words of a command
     - The stale data word is answered by an ERROR packet and counted in COMMAND_ERRORS,
       and the next command is executed (see Commands). The interrupted command is lost.
   * - Access in the first cycle after a core reset ends
     - Source register writes and select requests are judged as at any time, and a switch
       that is due happens at the first allowed frame boundary. PORT_TRAININGS,
       PORT_TRAINING_FAILURES and PORT_CAUSES read the last snapshot before the reset until
       the first one after it lands, within 0.1 us, and then count from 0.
   * - Access in the first cycle after a reg reset ends
     - A SCRATCH, TEST_CONTROL or source register write is kept, and the source registers
       and the SRAM test registers read as before the reset. A SRAM test start is refused,
       because CONTROL is 0x3. LANE_FIGURES read 0, and the frequency figures 0 with
       CLOCK_STATUS bit 8 clear until the first gate has ended.
   * - CLOCK_STATUS read in the reg_clk cycle in which bit 1 or 2 falls
     - The read returns bit 9 or 10 as it was, and the loss sets it for the next read.
   * - Access in the first cycle after a bridge reset ends
     - The parser holds no word, so the first command read is taken whole unless a stale
       data word comes first. A TEST_CONTROL write starts a burst numbered from 0.
   * - Sram reset during a SRAM test (testbench only, since on the board a sram reset
       comes with the all-domain reset)
     - The test ends and SRAM_TEST_STATUS shows aborted. A start after the reset is judged
       as any other.
