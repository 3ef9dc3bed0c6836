Board bring-up guide
====================

We bring up a new board, and test every built board, in the steps below. Each step relies
only on the ones before it, so the first step that shows a wrong figure names the part of
the board to look at. The steps need the USB bridge and a host. The emulator is attached
only for the last two.

Registers are reached with command format 2 of the interface specification, which has two
words per command and a CRC-16 check over the op, address and data. Addresses below are
word addresses, and port p's registers are at 0x010 + 16p + r, so the tables give port
0's. The example commands of the interface specification (Commands) are the first thing to
check host code against. Throughout, the host keeps reading packets and acknowledging
every page packet in ACK (0x004). The figures given are those that the specification sets
or that follow from it. What a board measures comes from its own run.

Clocks and locks
----------------

Power the board with the bridge connected and no cable attached, and read the registers
below. Read CLOCK_STATUS twice, since bits 9 and 10 record any loss of the deskew PLL lock
or of the bridge clock since the reset and the first read clears them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Register
     - Address
     - Expected
   * - ID
     - 0x000
     - 0x5754_5531
   * - VERSION
     - 0x001
     - 0x0000_0202
   * - CLOCK_STATUS
     - 0x00A
     - 0x0000_0107 in the second read: both PLLs locked, bridge clock present, no cable
       clock, figures valid, no loss since the first read
   * - BRIDGE_FREQUENCY
     - 0x00D
     - 100,000 (0x0001_86A0), to within 16 and the tolerance of the two oscillators
   * - CABLE0_FREQUENCY, CABLE1_FREQUENCY
     - 0x00B, 0x00C
     - 0, or a varying figure if an open cable input chatters
   * - COMMAND_ERRORS
     - 0x00F
     - 0

A wrong figure points to:

- No answer and no packet at all. Nothing reaches the register file. With led[0] dark the
  system PLL is unlocked and the design is held in reset (oscillator, its pin, supplies,
  configuration). With led[1] dark the bridge chip does not clock ``bridge_clk``, for
  example because it is not set to its synchronous FIFO mode. With both lit, look at the
  bridge control pins (txe_n, rxf_n, rd_n, wr_n, oe_n) and the host driver.
- ERROR packets (type 6) instead of answers. The host's command words are wrong, or a data
  line is. Payload word 1 of an ERROR packet is the first word as the FPGA received it, and
  a bit that differs from the word sent names a data line (see SCRATCH and the TEST burst).
- BRIDGE_FREQUENCY off by a whole ratio, such as 80,000. Every frequency is counted against
  reg_clk, which comes from ``osc_clk``, so the board oscillator runs at the wrong
  frequency (125 MHz in this example). A few tens of kHz off is the two oscillators'
  tolerance, and more than that is the bridge chip's clock setting.
- CLOCK_STATUS bit 8 clear more than 1 ms after the reset, or bit 2 clear while commands
  are answered. The counters or the clock watch do not work, which is a design fault.
- CLOCK_STATUS bit 9 or 10 set in a later read. The deskew PLL lost its lock (bit 9), or
  the bridge chip stopped its clock for more than 2 us (bit 10), since the previous read,
  and the commands and answers in flight then were lost. Bit 9 points to the PLL's input
  clock or supply, bit 10 alone to the bridge chip or a USB suspend.

LEDs
----

With the board as above, led[0] and led[1] are lit and steady, and led[2] and led[3] are
dark. In later steps led[0] blinks at about 3 Hz while the ring is full or after a failed
SRAM test, and led[2] and led[3] blink while their port's source is selected and are lit
while their port is up. An LED that stays dark while CLOCK_STATUS shows its lock bit,
or that is lit when it should be dark, points to the LED, its resistor or its polarity.

SCRATCH
-------

Write SCRATCH (0x009) and read it back with 0x0000_0000, 0xFFFF_FFFF, 0x5555_5555,
0xAAAA_AAAA and a walking one (bit k alone, k = 0 to 31). Every read returns the value
written, every packet passes its CRC-32, and COMMAND_ERRORS stays 0. The bridge data pins
are bidirectional, so these patterns drive every data line both ways.

- ERROR packets for some patterns only point to a data line that is wrong downstream. Both
  words of a command are checked, so a wrong line never gives a wrong register value.
- A REGISTER packet that fails its CRC points to an upstream fault. The TEST burst tells
  which line.
- A wrong value in a packet with a good CRC and no ERROR packet is a design fault, since
  the write and the answer were both checked.

TEST burst
----------

Write CONTROL (0x002) = 0x0000_0000 so that no port can send pages, then TEST_CONTROL
(0x00E) = 1,000,000 (0x000F_4240). TEST_CONTROL reads 0x800F_4240 while the burst runs and
0x000F_4240 once it has ended.

The host receives 1,000,000 TEST packets (type 5) with sequence numbers 0 to 999,999 in
word 1, each 7 words, 28,000,000 bytes in all, with every CRC good and every payload as
the interface specification gives it (Upstream packets). It measures the rate from the
bytes and the time between the first and the last packet. The bridge sustains about
2.2 Gb/s, so the burst takes about 0.1 s.

The host compares the payload of every packet, those that fail their CRC included, with
the walking patterns:

- A payload bit that never changes points to that data line stuck at the level read,
  because it is open, unsoldered or shorted to a supply.
- Two payload bits that always read alike point to those two lines shorted together.
- Occasional wrong bits that move between lines point to the bridge timing (the interface
  budget at 100 MHz, the deskew PLL's phase) or to signal integrity.
- Missing sequence numbers between good packets point to words lost between the bridge
  chip and the host.
- A rate well below 2.2 Gb/s points to the host not emptying the chip (txe_n high), since
  the FPGA offers TEST packets at 7 words in 9 bridge cycles (2.49 Gb/s), above the
  bridge's rate.

SRAM test
---------

The test runs March C- over both SRAMs at once and overwrites them. Prepare and run it
with these accesses:

.. list-table::
   :header-rows: 1
   :widths: 32 14 20 34

   * - Access
     - Address
     - Value
     - Expected
   * - Write CONTROL
     - 0x002
     - 0x0000_0000
     - both ports disabled
   * - Read STATUS
     - 0x003
     -
     - bit 5 set (ring empty), bits 22 to 29 clear
   * - Write SRAM_TEST_WORDS
     - 0x031
     - 0x0010_0000
     - the whole device, the reset value
   * - Write SRAM_TEST_CONTROL
     - 0x030
     - 0x0000_0001, 0x0000_0011, 0x0000_0021
     - start with background 0 (solid), 1 (checkerboard), 2 (address-in-data)
   * - Read SRAM_TEST_STATUS until bit 0 clears
     - 0x032
     -
     - about 141.6 ms, then 0x0000_0002, 0x0000_0012 and 0x0000_0022 (passed)
   * - Read SRAM_TEST_ERRORS
     - 0x033
     -
     - 0

Each background is a start of its own, after the previous test has ended. A test that
fails leaves led[0] blinking. If STATUS bit 29 is set and SRAM_TEST_STATUS shows neither
passed, failed nor aborted, the start was refused because a port was enabled, a source
selected, a flush or apply busy or the ring not empty. Clear the bit with
SRAM_TEST_CONTROL = 0x0000_0100 and start again.

On a failure, read SRAM_TEST_ADDRESS (0x034) for the address, the device (bit 24) and the
element (bits 30:28), and SRAM_TEST_EXPECTED, SRAM_TEST_READ and SRAM_TEST_PARITY (0x035
to 0x037) for the word. Expected XOR read gives the wrong bits, and data bit i is
``sramN_data[i]`` of that device. The signature points to the fault:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Signature
     - Points to
   * - One to three errors, at one address, one bit wrong
     - a faulty cell of that device
   * - One bit wrong at nearly every address in every background, 2 to 3 x WORDS errors,
       the first failure at or near address 0 in element 1 or 2
     - that data line stuck or open
   * - Solid passes, checkerboard fails with one bit wrong at nearly every address
     - that data line shorted to a neighbour
   * - Solid fails first in element 1 at address 2^k with every bit wrong, 2 x WORDS errors
     - address line k stuck or open, or the lower of two shorted address lines
   * - Address-in-data fails first in element 1 at address 0, with expected XOR read in
       bits [19:0] equal to 2^j
     - address line j stuck or open, or the higher of two shorted lines
   * - Every read of one device wrong
     - that device's clock, ce_n, oe_n or we_n, or its supply
   * - Failures that move from run to run
     - read timing at the edge of the interface budget, or supply noise

Setting SRAM_TEST_WORDS to 2^k tests only address lines 0 to k - 1, which separates two
shorted address lines or confirms the line found.

Pattern source
--------------

The pattern source runs the whole path from admission to the host with known words and
no emulator. Both ports stay disabled. For port 0:

.. list-table::
   :header-rows: 1
   :widths: 32 14 20 34

   * - Access
     - Address
     - Value
     - Expected
   * - Write SOURCE_SEED
     - 0x018
     - S, for example 0x0000_0001
     -
   * - Write SOURCE_DIVIDER
     - 0x019
     - 50
     - 2 M cycles/s, the reset value
   * - Write SOURCE_BASE_LO, SOURCE_BASE_HI
     - 0x01A, 0x01B
     - B
     - above every source cycle held for the port in this epoch, any value after a
       RESTART. Bit 47 of B is 1 whatever is written
   * - Write SOURCE_CONTROL
     - 0x017
     - 0x0000_0111
     - select, sparse profile, N = 1
   * - Read STATUS until bit 22 clears
     - 0x003
     -
     - bit 26 set, bits 24 and 29 clear, led[2] blinking
   * - Read PORT_FRAMES, PORT_SOURCE_HELD twice, 1 s apart
     - 0x010, 0x01F
     -
     - frames up by 2,000,000, held count unchanged
   * - Write SOURCE_CONTROL
     - 0x017
     - 0x0000_0110
     - deselect with the same profile and N
   * - Read STATUS until bit 22 clears
     - 0x003
     -
     - bit 26 clear
   * - Write CONTROL
     - 0x002
     - 0x0000_0010
     - flush, both ports still disabled. Port 0's FLUSH_DONE follows

The host decodes port 0's pages and compares every cycle from B to the cycle in FLUSH_DONE
with the model's words for the seed, profile and N. The first pages carry GAP, from the
gap pass at the switch. PORT_LAST_CYCLE (0x014, 0x015) equals the FLUSH_DONE cycle, and
PORT_LINK_LOSSES and PORT_CHECK_ERRORS stay 0. Port 1 is run the same way at 0x027 to
0x02B, and then both ports together.

The bridge and the SRAMs have passed their own tests by now, so a decoded cycle that
differs from the model's, with every packet's CRC good, points to the design or to the
SRAM timing under traffic rather than to a faulty part.

The profiles load the path differently. At 2 M cycles/s the bridge carries about
2.094 Gb/s of codes, which is 16.4 bits a bank and cycle for one port and 8.2 for two, and
the SRAM limit of 3.664 Gb/s is 28.6 and 14.3 bits. The figures below follow from these and
the page format. While a port stalls, PORT_SOURCE_HELD counts the core cycles in which the
source is held, and PORT_STALL_US rises in most microseconds.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 27 27

   * - Profile
     - SOURCE_CONTROL
     - Code bits a bank and cycle
     - Port 0 alone
     - Both ports
   * - idle
     - 0x0000_0001
     - runs only
     - no stall
     - no stall
   * - sparse, N = 1
     - 0x0000_0111
     - 11
     - no stall
     - the ring fills in about 90 ms, then about 1.49 M cycles/s a port. No stall at
       D = 68 (1.47 M cycles/s a port)
   * - sparse N = 2, or bank-edge
     - 0x0000_0211, 0x0000_0021
     - 17
     - the ring fills in about 0.8 s, then about 1.93 M cycles/s
     - stalls from the start, about 1.70 M cycles/s a port for about 41 ms, then about
       0.96 M
   * - all-toggling, or random literal
     - 0x0000_0031, 0x0000_0041
     - 66
     - stalls from the start, about 870 k cycles/s for about 41 ms, then about 497 k
     - stalls from the start, about 435 k cycles/s a port for about 41 ms, then about
       248 k

Each run is decoded and compared like the first. A stall changes the rate and never the
decoded words.

RESTART
-------

Source cycles lie above 2^47 and the emulator's below, so a cable run after a source run
would step the port's cycles back. End the source runs with a RESTART before a cable run.
Wait until every bank's decoded pages reach the FLUSH_DONE cycle, since a RESTART loses the
pages still in the stager, then write CONTROL (0x002) = 0x0000_0100. The epoch in STATUS
bits 15:8 steps by one and the port counters read 0. A source run after a cable run needs
no RESTART, since its cycles step forward.

Cable
-----

Attach the emulator to cable 0 and let it send the training pattern. CLOCK_STATUS bit 3 is
set and CABLE0_FREQUENCY reads 150,000, to within 16 and the tolerance of the emulator's
and the board's oscillators. Read it with the port disabled, as here, since the clock
restarts of a port that keeps failing its training lower the figure. Then write
CONTROL = 0x0000_0001. STATUS shows port 0 training (bit 2) and then up (bit 0), and
led[2] is lit. A training takes about 29 us.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Register
     - Address
     - Expected
   * - PORT_TRAININGS
     - 0x01C
     - 1
   * - PORT_TRAINING_FAILURES
     - 0x01D
     - 0
   * - PORT_CAUSES
     - 0x01E
     - 0
   * - LANE_FIGURES of lanes 0 to 15
     - 0x040 to 0x04F
     - bit 31 set in every lane

Read the lane figures against the cable's expected eye and skew:

- Eye width in taps. A tap is about 25 ps, so a UI of 1.667 ns is about 67 taps, and the
  width over 67 is the open share of the UI. Training needs 8 taps. A lane much narrower
  than the others of its cable points to its pair, for example its termination, a stub,
  crosstalk or a damaged cable.
- Skew. A lane's data is delayed by its tap (25 ps each) and by its deskew delay (1.667 ns
  a bit), and the sum is largest for the lane that arrives first. The sum of a lane less
  the smallest sum of the cable is the lane's lead over the latest lane, which must stay
  within the assumed 2 UI (3.3 ns). A larger lead points to the lane's routing on the
  board or in the cable.
- Rotation. The rotation of TRAIN seen on a lane depends on its phase and has no expected
  value, but it is the same from one training to the next on a settled cable.

Pull and reattach the cable, or disable and enable the port, a few times. The lane figures
of every good training should agree to a few taps, and PORT_TRAININGS counts each
training. A failed training counts in PORT_TRAINING_FAILURES, and PORT_CAUSES [10:8] says
why:

- 1, bad clock. rx_clk left its window of 112 to 192 MHz (224 to 384 MHz of forwarded
  clock), or chattered. CABLE0_FREQUENCY shows the frequency, and a chattering clock points
  to the clock pair or its termination.
- 3, check failure while training. The first beats after alignment were neither idle
  beats nor a good header and frame.
- 4, timeout. No alignment within 100 us. A lane with its pair swapped never matches a
  rotation of TRAIN, and an open lane has no eye, so either times out, as does a skew
  beyond 8 bits or an emulator that does not switch to idle beats once it sees
  link-status rise (the link pair).

PORT_CAUSES [2:0] gives the cause of the last link loss once a port has been up, with the
same numbers and 2 for the symbol timeout. Cable 1 is brought up the same way, with
CLOCK_STATUS bit 4, CABLE1_FREQUENCY (0x00C), CONTROL = 0x0000_0002, STATUS bits 3 and 1,
its counts at 0x02C to 0x02E and its lanes at 0x050 to 0x05F.

Run from the emulator
---------------------

Enable both ports (CONTROL = 0x0000_0003) and let the emulator run a stimulus that it
records, at 2 M cycles/s a port. PORT_FRAMES (0x010, 0x020) rises by 2,000 a millisecond on
each port, PORT_CHECK_ERRORS (0x011, 0x021) and PORT_LINK_LOSSES (0x012, 0x022) stay 0, and
each port sends one LINK_EVENT up event at the start. With activity that codes better than
7.83:1, PORT_STALL_US (0x013, 0x023) stays unchanged. End the run with a flush
(CONTROL = 0x0000_0013) and compare every decoded cycle up to each port's FLUSH_DONE cycle
with the emulator's record. A pulled cable during the run must leave a marked gap in that
port's trace only, with a down event and PORT_LINK_LOSSES up by one, and the port retrains
once the cable is back.
