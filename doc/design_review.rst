Design review
=============

The plan was reviewed before any design work against the requirements, by working
concrete cases through it and recomputing its budgets. Findings R1 to R11 come from the
first reading and R12 to R16 from a second reading of the amended plan. R17 is a later
change of the architecture, the stager write path, and R18 to R25 come from its review
together with the other changes that the specification made to the plan (urgent queue,
striping, acknowledged freeing, epoch, pass admission, flush pass, trimmed pages). Rows
marked RTL are faults of the RTL in progress against the specification, not of the
architecture. The state column says where the fix stands (in the specification, in the
RTL) and the state of the covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 25 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - A skid write pointer counted in bank pairs and published per frame jumps by 32, so
       two Gray bits change at once. A core sample decodes as 63, the core reads a frame
       still arriving, and every later frame is read one pair off without an error.
     - critical
     - Publish a Gray count of committed frames that steps by one, return a Gray count of
       consumed frames, derive beat addresses from the counts.
     - Drifting-clock run with an assertion that the synchronised count steps by 0 or 1,
       and the bit-exact stream compare.
     - planned, with the skid buffer and the top-level testbench
   * - R2
     - The per-bank coder state (run 16, residue 31, fill 5, half 1, word address 8,
       sequence 16 bits) is about 80 bits against a 36-bit EBR word. Padding every code
       to a word instead makes sparse traffic 2.7 times larger.
     - major
     - Three EBRs per lane, first cycle written into the page at open. The EBR total
       becomes 162.
     - Model compare across page boundaries with one-change codes, synthesis utilisation.
     - planned, with the coder RTL and the image
   * - R3
     - SRAM read data was to be captured on a phase-shifted clock, but an ECP5 I/O cell has
       one clock, so one direction lands in fabric flops with untimed pad routes and an
       unlisted 36-bit crossing.
     - major
     - Every SRAM pin on sram_clk, capture on the rising edge four cycles after the
       address with a fixed input delay. No capture clock.
     - ZBT timing budget in the interface specification, SRAM model at the minimum and
       maximum delays.
     - budget present, model run planned with the ZBT controller
   * - R4
     - With two flush readers, both halves of one hot bank can be read at once through
       one EBR read port, mixing two pages. Two 128-to-1 trees of 32 bits also need 5,400
       to 8,100 LUTs against 3,000 for the stager.
     - major
     - One flush reader, one page at a time, reading the page EBRs on sram_clk through an
       OR tree of zeroed outputs. 4.27 Gb/s against 3.8 Gb/s of writes.
     - Page model with both halves queued, full ring released with one hot bank, full-length
       run at 3.8 Gb/s of writes.
     - planned, with the page model, the stager and the full runs
   * - R5
     - A pulled cable resets the receiver with half a frame in the skid. The Gray pointer
       drops to 0, the core reads a torn frame and later believes 17 frames are held, or
       the retrained writer finds the FIFO full and never commits.
     - critical
     - Committed count and its synchronisers outside the receive reset, rewind only the
       uncommitted address, empty a crossing FIFO only from both sides, gap flag on the
       first frame after retraining.
     - Pulled cable mid-frame and mid-training, decoded traces equal to the stimulus
       outside one marked gap.
     - planned, with the receiver and the top-level testbench
   * - R6
     - After a lost frame the first frame after training fails the continuity check and
       the port goes down again without end. The 2 us symbol window also cuts off a delay
       scan that takes several microseconds.
     - critical
     - Arm the continuity check and the symbol window only once the port is up and its
       first header is found, that header is the new base, and training has its own
       100 us timeout.
     - CRC error and cycle jump followed by a completed retrain, cable plugged back in.
     - planned, with the link model, the receiver and the link monitor
   * - R7
     - A chattering open clock input at 10 MHz gives rx_clk at 5 MHz, which keeps an edge
       detector in that clock quiet and stretches a symbol timer to 60 us. A divider held
       in the receive reset never restarts after a dead clock.
     - critical
     - Both detectors in core_clk, a frequency window of 8 to 11 probe edges per
       microsecond, a divider that is never reset, CLKDIVF reset pulsed once the clock is
       good.
     - Chattering clock, stopped clock and stuck lanes, each caught within 10 us in the
       testbench (2.07 us by the budget).
     - planned, with the link monitor and the top-level testbench
   * - R8
     - A USB suspend stops the bridge clock mid-packet and resets the bridge side of the
       drain FIFO alone. Stale words go out as page data, the pages already read are lost
       without a mark, and every later cycle of those banks decodes wrong.
     - critical
     - Reset both sides of the drain FIFO together, ring pointers in the sram domain,
       resend from the oldest unacknowledged slot, host drops truncated packets and
       duplicate pages (see R14 for the freeing rule).
     - Bridge clock stopped mid-packet and bridge reset alone in mid-traffic, decoded
       traces equal to the stimulus.
     - planned, with the page ring, the upload engine and the page model
   * - R9
     - With cable 0 pulled, a register read of port 0 waits for an acknowledge in rx0_clk
       and blocks every later access, port 1 included. After the reset, stale handshake
       state replays.
     - major
     - Receive status only through core-domain copies, receive settings quasi-static and
       changed only while the port is down.
     - Reads and writes of both ports with cable 0 pulled, an access in the first cycle
       after each reset ends.
     - planned, with the register file and the top-level testbench
   * - R10
     - 16.4 / 2.2 = 7.45, so a 7.5:1 threshold holds no overhead. Page headers, packet
       words and padding take about 3 % of the bridge, and register traffic shares it.
       At 7.5:1 the ring fills and the emulator stalls.
     - major
     - Thresholds derived from the page format with 1 % of bridge time for registers,
       7.8:1 without stalls and 4.4:1 at the SRAM limit.
     - Full-length Verilator runs just above and below each threshold.
     - planned, with the full runs
   * - R11
     - The EBR sites split about 112 and 96 between the die halves, not 104 each.
     - minor
     - Floorplan from the device's real sites. A port needs 78 (64 page, 4 skid, 4 prior,
       6 coder state).
     - Floorplan report of the placed design.
     - planned, with the floorplan
   * - R12
     - A gap pass opens the other half of a bank while that half is still queued, so the
       flush reader copies a page being rewritten. A page at 8,060 bits with a pending run
       needs a third half, since the closing run goes into a new page that must close too.
     - critical
     - Gap and flush passes only when the other half of both banks is free. Every page
       keeps an 18-bit reserve, so any pending run fits (used <= 8,046 after every group).
       A pass can stall the port for about 250 us.
     - Gap pass with a queued half, gap pass on pages filled to the reserve, page model.
     - in the specification and the RTL. Coder side in unit-coder (late half release,
       groups steered to the reserve), page model planned
   * - R13
     - With whole pages in alternate SRAMs, the flush writes one SRAM while the drain reads
       the other, and the two fall into lockstep that limits writes to about 2.2 Gb/s
       instead of 3.8 Gb/s.
     - major
     - Stripe every page over both SRAMs (even words in SRAM 0, odd in SRAM 1) with a
       write FIFO per controller. Each SRAM then sees 1.9 Gb/s of writes and 1.1 Gb/s of
       reads, 79 % of its cycles with turnarounds.
     - Full-length run at 3.8 Gb/s of writes with the drain running.
     - in the specification and the RTL. Run planned with the full runs
   * - R14
     - Ring slots are freed when the bridge takes a page, before the host has it. A USB
       reset then loses the pages in the chip's buffers, and the resend cannot reach them.
     - critical
     - Free a slot only when the host acknowledges it through ACK. After a bridge reset
       the drain restarts at the oldest unacknowledged slot.
     - Bridge reset with unacknowledged pages, ACK going backwards and beyond the pages
       sent, page model.
     - in the specification and the RTL. Host side (duplicates after a resend) in
       model-test, ring side and page model planned
   * - R15
     - Flushing in close order stalls a port when one hot bank waits behind 127 pages. At
       one literal per cycle the hot bank fills a page in 61 us, while the pages ahead take
       about 250 us, so the port stalls even at a mean compression near 12:1.
     - major
     - A normal and an urgent queue. A bank whose open half passes half full while its
       other half is queued is served next. About 15 banks crossing at once are served in
       time, more stall briefly. The queues are now per-bank tables (R19).
     - Urgent flush with one hot bank behind a full queue, page model.
     - in the specification and the RTL. Tests planned, with the stager and the page
       model
   * - R16
     - A core reset alone leaves stale descriptors in the core to sram FIFOs and restarts
       the sequence numbers, so the host cannot tell old pages from new ones and decodes
       new codes against old words.
     - critical
     - An 8-bit epoch kept through a core reset in every page header, the decoder
       restarts on a change, and a core reset also resets the flush reader and both ends
       of its FIFOs.
     - Core reset alone in mid-traffic, decoder test with an epoch change.
     - in the specification and the RTL. Decoder tests in model-test, reset test planned
       with the top-level testbench
   * - R17
     - Stager write path with four write queues per lane, each writing the EBRs of 8
       banks, added after the review. Reviewed: a queue gets at most 7 words per visit
       every 4 cycles. All 8 banks closing in one frame give a peak of 28 of 32 entries,
       a gap pass closing all 8 gives 20 (6 words each). All-toggling load with page
       headers is 2.10 words per 4 cycles (53 %). Word 3 precedes the close marker.
     - sound
     - None for the write path itself. Faults of the other changes are R18 to R25. The
       RTL holds a bundle in 4 slots per queue instead of 32 entries, since the header
       words go to their own EBRs (R24) and at most 4 words reach a queue.
     - Stager unit testbench, top level with all banks closing in one frame and a gap
       pass.
     - slots in the specification and the RTL. Tests planned, with the stager
   * - R18
     - An urgent entry is pushed for a half that the reader has already taken from the
       normal queue, and only normal entries are skipped. A hot bank (one literal per
       cycle) closes B at 0 us, B waits behind 15 pages, is taken at 29.7 us and copied
       until 31.7 us, and the open half passes 4,032 bits at 31 us, so (bank, B) enters
       the urgent queue. B is copied again. With the ring full the copy waits past 61 us,
       B is reopened and read while written, and the host keeps that torn page and drops
       the real one.
     - critical
     - The reader keeps per bank the closed half and the taken half, and drops every
       entry, urgent or normal, of a bank that has no queued half.
     - Page model with the queues as written (stale entries, planted fault 5), urgent
       event while the half is being copied.
     - in the specification and the RTL. Tests planned, with the page model and the
       stager
   * - R19
     - Stale normal entries overflow the 128-entry descriptor FIFO. Both ports all-toggling
       from a new epoch with the host paused: after the ring fills, all 128 banks hold a
       queued half (128 normal entries) and an open half past 4,032 bits (128 urgent). An
       ACK frees one slot, the reader serves urgent bank 0, bank 0 closes and pushes a
       129th entry while its stale one waits behind 127 urgent entries. The descriptor is
       lost or the stager must stall past admission.
     - major
     - Close and urgent events go at once into per-bank tables in the sram domain, and
       the reader picks the next page from the tables, urgent first. The event FIFOs
       (16 entries per lane) only cover the crossing and are always read.
     - Page model at full queues, top level with a paused host and all-toggling activity.
     - in the specification and the RTL. Tests planned, with the page model and the
       top-level testbench
   * - R20
     - The ring rules allow reuse of a slot that the drain reader is reading. Ring full,
       A = 100, bridge reset sets S = 100 and the drain re-reads slot 100. A late ACK of
       105 sets A = 106 and S = 106, the level W - A allows packet 8,292 into slot 100,
       and packet 100 goes out torn. If the drain then steps S to 107, packet 106 is never
       sent and ACK stops at 105 until the ring stalls.
     - major
     - A slot is never written while the drain reader reads it. After page n the drain
       reader sets S = max(S, n + 1), and it restarts from A once A has passed it.
     - Ring testbench, ACK beyond the page being read after a bridge reset with a full
       ring.
     - in the specification and the RTL. Test planned, with the page ring
   * - R21
     - A flush pass with the ring full waits for the host. Ring full, host requests a
       flush and stops acknowledging until flush busy clears. The pass stops at the first
       bank with a queued half, which needs a slot, which needs an ACK, so FLUSH_DONE
       never comes and the port stays stalled.
     - minor
     - The host keeps reading and acknowledging pages while a flush is busy. FLUSH_DONE
       comes ahead of the flushed pages.
     - Top level, flush request with a full ring and acknowledges resumed later.
     - in the interface specification. Test planned, with the top-level testbench
   * - R22
     - The core reset has no source of its own. The clock and reset plan asserts it only
       with the all-domain reset, which also clears the epoch, so every epoch in use is 1
       and the rules for a core reset alone never apply in the design. With a source,
       256 core resets without a page in between bring the same epoch back, and new START
       pages with sequence 0 are dropped as duplicates.
     - minor
     - CONTROL bit 8 (RESTART, write 1, reads 0) resets the core domain and starts a new
       epoch. A sram reset always brings a core reset with it. The decoder also restarts
       a bank at every START page.
     - Core reset alone in the top-level testbench, decoder test with a repeated epoch.
     - in the specification, RESTART in the register file RTL, the START rule not yet in
       the decoder model. Tests planned, with the top-level testbench and the decoder
       tests
   * - R23
     - The stager LUT figure is too low. A 32 x 45-bit queue in distributed RAM takes
       24 DPR16X4 of 3 slices each, about 200 LUTs, so 16 queues take about 3,200, not
       1,600, and with the 1,376-LUT OR tree the unit needs about 5,000 against 3,000.
       The RTL page_stager synthesises (synth_ecp5, not placed) to 6,679 LUT4 and 6,050
       flip-flops.
     - minor
     - Carry the stager at about 6,700 LUTs (51,400 in all, 61 %) until placement gives
       its figure.
     - Synthesis utilisation of the stager and of the image.
     - in the specification. Check planned, with the image
   * - R24
     - RTL. The stager keeps page words 0 to 2 in 12 header RAMs (3 per lane), so it uses
       140 EBRs, and the design 174 of 208 (84 %), 84 per port, against 162 in the
       specification.
     - minor
     - Keep the header EBRs, as built, and count them. With the command and response
       FIFOs moved to distributed RAM the design uses 172 EBRs of 208 (83 %), 84 per
       port, which fits the 96 sites of the smaller die half.
     - Synthesis utilisation, floorplan report.
     - in the specification and the RTL. Check planned, with the image and the floorplan
   * - R25
     - RTL. The flush reader copies all 256 words of every page, not 4 + ceil(used/32).
       A pass that closes 128 nearly empty pages then takes 128 x 264 sram cycles
       (253 us) instead of about 13 us, and writes 32,768 words into the ring.
     - minor
     - Not decided. The specification describes whole-page copies as built and counts
       256 words per page in the SRAM budget, and the drain still trims each page.
     - Stager testbench, word count per copied page after a flush pass.
     - open
