Design review
=============

The plan was reviewed before any design work against the requirements, by working
concrete cases through it and recomputing its budgets. Findings R1 to R11 come from the
first reading and R12 to R16 from a second reading of the amended plan. R17 is a later
change of the architecture, the stager write path, and R18 to R25 come from its review
together with the other changes that the specification made to the plan (urgent queue,
striping, acknowledged freeing, epoch, pass admission, flush pass, trimmed pages). R26
was found by a long top-level run and is a fault of the specification's flush rule. R27
to R31 come from the review of the per-signal mask, a change of the architecture, and R32
to R40 from a reading of the mask's written specification before its RTL. Rows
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
     - tb-top-smoke, every run (cable clocks off by 100 ppm and drifting, the skid
       buffer's assertion that the synchronised count steps by 0 or 1, pages compared bit
       for bit with the model). unit-rx with a wandering core clock.
     - tests present
   * - R2
     - The per-bank coder state (run 16, residue 31, fill 5, half 1, word address 8,
       sequence 16 bits) is about 80 bits against a 36-bit EBR word. Padding every code
       to a word instead makes sparse traffic 2.7 times larger.
     - major
     - Three EBRs per lane, first cycle written into the page at open. The EBR total
       becomes 162.
     - unit-coder, every page compared with the model across page boundaries (cases
       sparse-low and boundary). Block RAM count in the whole-design synthesis run.
     - test present, synthesis run recorded (see R24)
   * - R3
     - SRAM read data was to be captured on a phase-shifted clock, but an ECP5 I/O cell has
       one clock, so one direction lands in fabric flops with untimed pad routes and an
       unlisted 36-bit crossing.
     - major
     - Every SRAM pin on sram_clk, capture on the rising edge four cycles after the
       address with a fixed input delay. No capture clock.
     - ZBT timing budget in the interface specification. unit-ring and tb-top-smoke with
       the SRAM models at the minimum and maximum delays of the budget (tb-top-smoke takes
       the maximum on odd seeds).
     - budget and tests present
   * - R4
     - With two flush readers, both halves of one hot bank can be read at once through
       one EBR read port, mixing two pages. Two 128-to-1 trees of 32 bits also need 5,400
       to 8,100 LUTs against 3,000 for the stager.
     - major
     - One flush reader, one page at a time, reading the page EBRs on sram_clk through an
       OR tree of zeroed outputs. 4.27 Gb/s against 3.8 Gb/s of writes.
     - model-page (one flush reader, both halves of a bank queued). unit-ring at 3.8 Gb/s
       of writes covers the ring side only. Full ring released with one hot bank and the
       full-length run are planned, with tb-top-full.
     - page model present, top-level runs planned
   * - R5
     - A pulled cable resets the receiver with half a frame in the skid. The Gray pointer
       drops to 0, the core reads a torn frame and later believes 17 frames are held, or
       the retrained writer finds the FIFO full and never commits.
     - critical
     - Committed count and its synchronisers outside the receive reset, rewind only the
       uncommitted address, empty a crossing FIFO only from both sides, gap flag on the
       first frame after retraining.
     - unit-rx (pull at beat 30 of a frame), unit-link (pull mid-frame and mid-training),
       tb-top-smoke, runs pull and pull_chatter (pull at 100 us of traffic, not aligned to
       a frame, decoded trace compared outside one gap). tb-top-directed, case
       r5_pull_training (second pull 8 us into the retraining, one pin drop, one up event,
       one gap).
     - tests present
   * - R6
     - After a lost frame the first frame after training fails the continuity check and
       the port goes down again without end. The 2 us symbol window also cuts off a delay
       scan that takes several microseconds.
     - critical
     - Arm the continuity check and the symbol window only once the port is up and its
       first header is found, that header is the new base, and training has its own
       100 us timeout.
     - tb-top-smoke, runs crc and jump (port down, retrained, two trace segments), run
       pull for the cable plugged back in. unit-rx and unit-link, with the training
       timeout in unit-link.
     - tests present
   * - R7
     - A chattering open clock input at 10 MHz gives rx_clk at 5 MHz, which keeps an edge
       detector in that clock quiet and stretches a symbol timer to 60 us. A divider held
       in the receive reset never restarts after a dead clock.
     - critical
     - Both detectors in core_clk, a frequency window of 8 to 11 probe edges per
       microsecond, a divider that is never reset, CLKDIVF reset pulsed once the clock is
       good.
     - tb-top-smoke, runs chatter (clock edges 20 to 200 ns apart), dead_clock and stuck,
       each timed to link-status low against 10 us and the interface's figure. unit-link,
       model-murphi-selftest (divider held in reset, planted, caught by the retrain
       check).
     - tests present
   * - R8
     - A USB suspend stops the bridge clock mid-packet and resets the bridge side of the
       drain FIFO alone. Stale words go out as page data, the pages already read are lost
       without a mark, and every later cycle of those banks decodes wrong.
     - critical
     - Reset both sides of the drain FIFO together, ring pointers in the sram domain,
       resend from the oldest unacknowledged slot, host drops truncated packets and
       duplicate pages (see R14 for the freeing rule). A watch on sram_clk samples the
       ``bridge_clk`` pin and resets the bridge domain when its level has not changed
       for 2.06 us, so the reset does not rely on the deskew PLL losing lock.
     - tb-top-smoke, run bridge_unacked (bridge clock stopped for 5 us with pages
       unacknowledged) and run reset_bridge (bridge reset alone in traffic). unit-ring and
       unit-bridge with a bridge reset inside a page packet. unit-clock-watch (stops of
       1.5 and 1.95 us give no reset, 2.5 us stops reset 2.07 to 2.09 us after the last
       edge, watches counting 1.2 and 4 us fail).
     - watch in the RTL, tests present
   * - R9
     - With cable 0 pulled, a register read of port 0 waits for an acknowledge in rx0_clk
       and blocks every later access, port 1 included. After the reset, stale handshake
       state replays.
     - major
     - Receive status only through core-domain copies. No register setting reaches the
       receivers, so the plan has no crossing from reg_clk into a receive clock.
     - tb-top-smoke, runs reset_rx0 to reset_reg (a read of ID waits in the bridge chip as
       each domain reset is released). unit-bridge checks a transfer in the first cycle
       after each of its resets. tb-top-directed, case r9_pulled_reads (both ports read with
       cable 0 pulled, answered within 20 us, port 0 counters frozen, stall time growing,
       port 1 counting).
     - tests present
   * - R10
     - 16.4 / 2.2 = 7.45, so a 7.5:1 threshold holds no overhead. Page headers, packet
       words and padding take about 3 % of the bridge, and register traffic shares it.
       At 7.5:1 the ring fills and the emulator stalls.
     - major
     - Thresholds derived from the page format with 1 % of bridge time for registers,
       7.8:1 without stalls and 4.4:1 at the SRAM limit.
     - Full-length Verilator runs just above and below each threshold, planned with
       tb-top-full. Its list has no run at the thresholds yet.
     - planned, with the full runs
   * - R11
     - The EBR sites split about 112 and 96 between the die halves, not 104 each.
     - minor
     - Floorplan from the device's real sites, split in the clock-spine gap after column
       66: 112 and 96 sites. A port needs 84 (64 page, 4 skid, 4 prior, 6 coder state and
       6 header).
     - Floorplan report of the placed design (scripts/floorplan/placement_report.py),
       runs/floorplan-20261221.
     - in the floorplan. Each port's 84 EBRs in its own half on every floorplanned seed
   * - R12
     - A gap pass opens the other half of a bank while that half is still queued, so the
       flush reader copies a page being rewritten. A page at 8,060 bits with a pending run
       needs a third half, since the closing run goes into a new page that must close too.
     - critical
     - Gap and flush passes only when the other half of both banks is free. Every page
       keeps an 18-bit reserve, so any pending run fits (used <= 8,046 after every group).
       A pass can stall the port for about 250 us.
     - unit-coder (late half release, groups steered to the reserve). model-page (gap pass
       only with the other half free, planted fault 1 caught by model-murphi-selftest).
       tb-top-directed, case r12_gap_queued (gap pass starting with 25 busy halves, the
       pass rule checked at every visit).
     - in the specification and the RTL. Unit, model and top-level tests present
   * - R13
     - With whole pages in alternate SRAMs, the flush writes one SRAM while the drain reads
       the other, and the two fall into lockstep that limits writes to about 2.2 Gb/s
       instead of 3.8 Gb/s.
     - major
     - Stripe every page over both SRAMs (even words in SRAM 0, odd in SRAM 1) with a
       write FIFO per controller. Each SRAM then sees 1.9 Gb/s of writes and 1.1 Gb/s of
       reads, 79 % of its cycles with turnarounds.
     - unit-ring, throughput phase (3.8 Gb/s of full pages striped over both SRAM models
       for 250 us with the drain at 2.2 Gb/s, both corners). Full-length top-level run
       planned, with tb-top-full.
     - in the specification and the RTL. Unit test present, full run planned
   * - R14
     - Ring slots are freed when the bridge takes a page, before the host has it. A USB
       reset then loses the pages in the chip's buffers, and the resend cannot reach them.
     - critical
     - Free a slot only when the host acknowledges it through ACK. After a bridge reset
       the drain restarts at the oldest unacknowledged slot.
     - unit-ring (ACK going backwards and beyond the pages sent, bridge reset with
       unacknowledged pages), tb-top-smoke, run bridge_unacked, model-page (slot reused
       only after its acknowledge). Host side in model-test.
     - in the specification and the RTL. Tests present
   * - R15
     - Flushing in close order stalls a port when one hot bank waits behind 127 pages. At
       one literal per cycle the hot bank fills a page in 61 us, while the pages ahead take
       about 250 us, so the port stalls even at a mean compression near 12:1.
     - major
     - A normal and an urgent queue. A bank whose open half passes half full while its
       other half is queued is served next. About 15 banks crossing at once are served in
       time, more stall briefly. The queues are now per-bank tables (R19).
     - unit-stager (hot banks behind ring holds, an urgent flush required and its wait
       bounded), model-page. tb-top-full, case r15_hot_bank (127 banks changing every
       fourth cycle, one literal bank, 12.2:1 on port 0, no stall allowed). tb-top-directed,
       cases r15_urgent_burst and r15_urgent_burst_off (the hot-bank load with masks applied
       to both ports at once, 132 pages queued: with the urgent rule bank 127 waits at most
       31.9 us and nothing stalls; with the urgent candidate forced off it waits 192.7 us
       against the 61 us in which its open page fills, and port 1 stalls for 132 us).
     - in the specification and the RTL. Tests present. The urgent queue is shown to be
       needed at the burst load; at the steady hot-bank load it is not
   * - R16
     - A core reset alone leaves stale descriptors in the core to sram FIFOs and restarts
       the sequence numbers, so the host cannot tell old pages from new ones and decodes
       new codes against old words.
     - critical
     - An 8-bit epoch kept through a core reset in every page header, the decoder
       restarts on a change, and a core reset also resets the flush reader and both ends
       of its FIFOs.
     - tb-top-smoke, run reset_core (core reset alone in traffic, new epoch checked, pages
       compared with the model). Decoder tests with an epoch change in model-test.
     - in the specification and the RTL. Tests present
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
     - unit-stager (every bank closing in one round, then passes in mixed traffic).
       tb-top-smoke, run toggle (every bank codes a literal every frame). tb-top-directed,
       case r17_gap_all (both cables pulled with every bank holding codes: each gap pass
       closes 64 banks in 320 ns, 128 copies in 255 us, no stall, no refused event, pages
       equal to the model).
     - slots in the specification and the RTL. Tests present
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
     - model-murphi-selftest (flush reader without the queued check, planted fault 5,
       caught). unit-stager checks every flushed page. An urgent event while the half is
       copied: tb-top-directed, case r18_urgent_copy (3 urgent events while their bank's
       page is copied, no torn or duplicate page). tb-top-full, case r18_urgent (urgent
       pages taken ahead of waiting normal pages).
     - in the specification and the RTL. Model and top-level tests present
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
     - model-page and model-murphi-selftest (queues as written overflow, one entry per
       bank passes). The per-bank tables as built are not modelled. tb-top-full, case
       r19_ring_epoch (both ports all-toggling from a new epoch with the host paused until
       the ring is full: 128 banks queued, 128 urgent, no event refused).
     - in the specification and the RTL. Model and top-level tests present
   * - R20
     - The ring rules allow reuse of a slot that the drain reader is reading. Ring full,
       A = 100, bridge reset sets S = 100 and the drain re-reads slot 100. A late ACK of
       105 sets A = 106 and S = 106, the level W - A allows packet 8,292 into slot 100,
       and packet 100 goes out torn. If the drain then steps S to 107, packet 106 is never
       sent and ACK stops at 105 until the ring stalls.
     - major
     - A slot is never written while the drain reader reads it. After page n the drain
       reader sets S = max(S, n + 1), and it restarts from A once A has passed it.
     - unit-ring has the bridge reset, the ACK rules and a full ring in separate phases.
       tb-top-full, case r20_ring_reset (USB reset with the ring full, first page after the
       reset the oldest unacknowledged, an ACK beyond it written at once).
     - in the specification and the RTL. Top-level test present
   * - R21
     - A flush pass with the ring full waits for the host. Ring full, host requests a
       flush and stops acknowledging until flush busy clears. The pass stops at the first
       bank with a queued half, which needs a slot, which needs an ACK, so FLUSH_DONE
       never comes and the port stays stalled.
     - minor
     - The host keeps reading and acknowledging pages while a flush is busy. FLUSH_DONE
       comes ahead of the flushed pages.
     - tb-top-full, case r21_ring_flush (flush request with the ring full and the host not
       acknowledging, both FLUSH_DONE within 1,548 us of the acknowledges resuming).
     - in the interface specification. Top-level test present
   * - R22
     - The core reset has no source of its own. The clock and reset plan asserts it only
       with the all-domain reset, which also clears the epoch, so every epoch in use is 1
       and the rules for a core reset alone never apply in the design. With a source,
       256 core resets without a page in between bring the same epoch back, and new START
       pages with sequence 0 are dropped as duplicates.
     - minor
     - CONTROL bit 8 (RESTART, write 1, reads 0) resets the core domain and starts a new
       epoch. A sram reset always brings a core reset with it. A START page whose bank
       already has a START page in the epoch is a resend only with the same first cycle,
       otherwise it begins a new epoch of the same number. Epochs are kept in arrival
       order.
     - tb-top-smoke, run reset_core (core reset alone). unit-bridge (RESTART pulses once
       per write, reads 0). model-test epoch_repeat_* (255, 256, 257 and 2 x 256 core
       resets, START resends, resends across the repeat, a lost page at the boundary; 6
       of 8 fail on the previous decoder).
     - in the specification, RESTART in the register file RTL, the rule in the decoder
       model, tests present
   * - R23
     - The stager LUT figure is too low. A 32 x 45-bit queue in distributed RAM takes
       24 DPR16X4 of 3 slices each, about 200 LUTs, so 16 queues take about 3,200, not
       1,600, and with the 1,376-LUT OR tree the unit needs about 5,000 against 3,000.
       The RTL page_stager synthesises (synth_ecp5, not placed) to 6,679 LUT4 and 6,050
       flip-flops.
     - minor
     - Carry the stager at about 6,700 LUTs (51,400 in all, 61 %) until placement gives
       its figure.
     - Out-of-context synthesis of the stager (6,532 LUT4) and whole-design synthesis
       (30,845 LUT4), both in the run records.
     - in the specification. Runs recorded
   * - R24
     - RTL. The stager keeps page words 0 to 2 in 12 header RAMs (3 per lane), so it uses
       140 EBRs, and the design 174 of 208 (84 %), 84 per port, against 162 in the
       specification.
     - minor
     - Keep the header EBRs, as built, and count them. With the command and response
       FIFOs moved to distributed RAM the design uses 172 EBRs of 208 (83 %), 84 per
       port, which fits the 96 sites of the smaller die half.
     - Whole-design synthesis (172 EBRs of 208, in the run records), floorplan report
       (runs/floorplan-20261221).
     - in the specification and the RTL. Runs recorded
   * - R25
     - RTL. The flush reader copies all 256 words of every page, not 4 + ceil(used/32).
       A pass that closes 128 nearly empty pages then takes 128 x 264 sram cycles
       (253 us) instead of about 13 us, and writes 32,768 words into the ring.
     - minor
     - Not decided. The specification describes whole-page copies as built and counts
       256 words per page in the SRAM budget, and the drain still trims each page.
     - unit-stager checks that every copy runs to word 255, the whole-page copy as built.
       tb-top-full, case r25_gap_cost (a gap pass of 64 nearly empty pages on port 0 while
       port 1 codes the hot-bank case at 12:1): port 1 stalls for 0 us. tb-top-directed,
       case r25_mask_cost at the hot-bank load: an apply to either port closes 64 pages,
       copied within 131 to 133 us, and stalls neither port; an apply to both closes 128,
       copied within 266 us, no stall; an apply to port 0 right after that waits for its
       queued pages and stalls port 0 for 301 us.
     - decided: whole-page copies stay. A single apply or gap pass costs no stall at the
       hot-bank load. An apply within about 270 us of the last one waits for its pages and
       stalls its port for up to about 300 us, which costs throughput and never data, and
       the specification states it
   * - R26
     - A flush pass ran at the port's next frame boundary, ahead of frames already
       committed to the skid buffer. A host that read PORT_LAST_CYCLE, saw the emulator's
       last cycle and asked for a flush lost up to 16 frames in open pages: the long
       toggle run of 4,000 frames, whose coder was stalled by the flush path when the
       last frames arrived, missed the last 6 and 7 frames of its ports.
     - major
     - The skid buffer notes its committed count at the request, and the pass waits until
       the consumed count reaches it, so FLUSH_DONE carries at least the last cycle
       committed before the request in the same epoch.
     - unit-rx (the due flag against the taken frames, 262 marks); unit-coder (flushes
       with the next frame committed, FLUSH_DONE against the model); tb-top-directed,
       case flush_due (toggle, the flush asked for as soon as the last frame is
       committed; the old admission fails it with FLUSH_DONE 14 and 13 frames short); every
       top-level run now checks FLUSH_DONE against the last committed cycle.
     - in the specification and the RTL. Tests present. The change was worked through
       for requests at every timing against commits and takes, repeated requests, a core
       reset while pending, gap frames before and after the request and a full ring, in
       the RTL and in a scratch testbench of the skid buffer and admission that catches
       three mutants: no fault in the logic, six sentences of the documents corrected. Not
       covered there: an all-domain reset in mid-run
   * - R27
     - The core's copy select was reset by a core reset. Copy 1 is active after an apply,
       RESTART sets the core back to copy 0 and the noisy probes return, and the host's
       next staging writes land in the copy that the detector reads, mid-page, under
       headers that show the old mask.
     - critical
     - The register file owns a 2-bit selection per port (00, 01, 11, 01 and so on), reset
       only by the all-domain reset. The core synchronises it outside the core reset, runs
       a mask pass when it differs, returns it as an acknowledge, and loads it during a core
       reset without a pass.
     - tb-top-directed, case m1_mask_restart (an apply with RESTART right behind it, then a
       new mask written and applied: the new epoch opens with the applied mask, busy clears,
       pages equal the model). unit-coder (core reset with an apply pending: no pass, copy
       and acknowledge follow the selection). model-page (faults 7 and 10, a core reset that
       clears the copy or keeps the acknowledge, caught).
     - in the specification and the RTL. Tests present. A RESTART swept over every visit of
       a pass is not run
   * - R28
     - A staging write held while the apply is busy blocks the register bus. An apply to a
       disabled port stays busy, and the CONTROL enable behind the held write never runs.
       With the ring full the pass waits for an ACK that waits behind the held write.
     - critical
     - Staging writes and applies while busy are refused and set a sticky error bit. The
       pass runs at once when no frame is being read, and the host goes on reading packets
       and acknowledging while busy.
     - unit-bridge (refusals while busy, a CONTROL write right after). tb-top-directed, case
       m2_mask_disabled (busy clears without a frame). tb-top-full, case m2_mask_ring_full
       (busy held with the ring full, a staging write refused with the error bit, busy
       clear once acknowledges resume). model-page (fault 8, a staging write accepted while
       busy, caught).
     - in the specification and the RTL. Tests present
   * - R29
     - A 2.1 us bridge clock stop empties the command FIFO with seven staging words in it,
       and the apply makes an old bank mask active, so 64 signals go untraced without
       notice.
     - major
     - A written map of the 128 staging words per port, cleared by an accepted apply and a
       reg reset, shown in MASK_STAGED. An apply with fewer than 128 is refused with the
       error bit. Rewritten words lost in a bridge reset are R34.
     - unit-bridge (map, count and refusals). tb-top-directed, case m3_mask_lost_words
       (a 3 us bridge clock stop with staging writes queued: MASK_STAGED below 128, the
       apply refused with the error bit, all words written again and applied).
     - in the specification and the RTL. Tests present
   * - R30
     - The two mask header words are written when a page opens and need two header EBRs a
       lane. With the mask copies in EBRs too, the design takes 188 EBRs and 92 a port, and
       the right half has no room left for the ring RAMs.
     - major
     - Mask copies in distributed RAM (64 DPR16X4 a lane), header words in 20 header EBRs:
       180 of 208, 88 a port against 96 sites. Without ram_style "distributed" yosys maps
       the copies to two DP16KD a lane, which gives 188 again (R36).
     - full-record of the mask design (runs/full-mask-20261221): 180 EBRs, 88 in each die
       half (88 of 112 and 88 of 96 sites), the mask copies as 1,024 distributed RAM cells
       in their port's half.
     - in the specification and the RTL. Run recorded
   * - R31
     - A clear walk of the mask RAM after a reset overwrites a staging write that waited in
       the bridge chip and arrives in the second reg_clk cycle after the all-domain reset.
     - minor
     - No walk. Selection 00 reads 0 instead of the RAM, and an apply needs all 128 words
       written, so uncleared RAM is never read.
     - unit-bridge (a staging write in the very first reg_clk cycle after a reg reset and
       after the all-domain reset, on a lone register file, kept). tb-top-directed, cases
       m5_mask_reset_core (a staging write in the first reg_clk cycle after a core reset
       alone, kept) and m5_mask_reset_reg (the write waiting in the bridge chip during a reg
       reset alone is kept and the next apply taken).
     - in the specification and the RTL. Tests present. Through the bridge, a write after a
       reg reset lands some cycles after it, since the command FIFO is reset with the reg
       domain
   * - R32
     - The coder, the bundle table, the worked gap example, the stager and the floorplan
       kept version-1 figures (room used + 102 <= 8,064, half full 4,032, 8,046 and 8,064,
       6 and 7 words with the header words, 84 EBRs a port). A coder built to its room rule
       reports room at used 7,950 with its other half queued. The next 84-bit group
       (7,950 + 84 + 18 > 8,000) then closes into the queued half, which is R12's torn
       page.
     - major
     - Body 8,000 bits everywhere: room at used <= 7,898, half full 4,000, worked example
       7,982, 8,000 and 7,996, 8 and 9 words with the header words, 88 EBRs and 8 spare in
       the right half. The limits are given once, from the body size.
     - unit-coder (every page compared with the model at every fill level, the pass-rule
       assertions at every visit). model-test mask_page_fill_bounds (7,899, 7,982, 8,000
       and 120 literals).
     - in the specification and the RTL. Tests present
   * - R33
     - The gap pass's rewrite of an empty page was specified as words 0 to 2. After an
       apply, RESTART with the skid empty gives a gap pass before the first frame, and the
       page in half 0 keeps words 4 and 5 of that half's last header from before the apply.
       Signals masked only by the new mask show as traced and constant.
     - major
     - Every header write, the gap pass's rewrite included, writes words 0 to 2, 4 and 5,
       and mask_write comes with every open.
     - unit-coder (a mask write with every open, gap rewrites included). model-test
       mask_pass_with_gap_and_flush. tb-top-directed, case m1_mask_restart (each epoch
       opens with the mask in force).
     - in the specification and the RTL. Tests present
   * - R34
     - The written map cannot see a rewrite. The host writes mask A, then mask B, a bridge
       clock stop loses seven of B's words, and the flags set by A keep MASK_STAGED at 128,
       so the apply takes seven words of A.
     - minor
     - A bridge reset clears the written maps in reg_clk. The host writes all 128 words
       again after any bridge reset.
     - unit-bridge (staging words cut by a bridge reset: MASK_STAGED 0 after it, the apply
       refused with the error bit).
     - in the specification and the RTL. Test present
   * - R35
     - nextpnr reports no path from reg_clk through a DPR16X4 to a core_clk flop, so the
       mask copies' 7.5 ns bound has no routed figure. A registered write bus writes the
       RAM at the edge at which an apply in the next command steps the selection, so the
       new word is read about 30 ns, and at least 20 ns, after its write, not 40 ns.
     - minor
     - The crossing is bound by protocol, with the separation counted from the RAM write
       edge (two synchroniser flops, the visit register and the detector register). The
       table marks it as having no routed path.
     - The crossing check counts a distributed RAM read into another domain as a dual-clock
       memory, which a crossing row must claim (crossings-selftest, three broken cases).
       full-record: mask copies found as 1,024 distributed RAM cells and claimed.
     - in the clock and reset plan and the crossing check. An apply in the reg_clk cycle
       right after the 128th staging write is not run as a directed case
   * - R36
     - The logic table kept the change detector at 600 LUTs. One lane's mask copies and
       detector logic place at 779 TRELLIS_COMB and 64 TRELLIS_RAMW against 65 without the
       mask, about 2,860 LUT4 and 256 RAM slices more for four lanes, plus the register
       window and the raw mask carried to the coder. Unforced, the copies become two
       DP16KD a lane.
     - minor
     - Carry the detector at about 1,400 LUTs and the total at about 55,000 (66 %). The
       copies are forced into distributed RAM, and the flow fails above 180 DP16KD.
     - full-record unit table (runs/full-mask-20261221): 701 to 706 LUT4 a detector.
     - in the specification (detector carried at 700 LUTs, 51,800 in all). No EBR gate is
       built; the unit table and the floorplan report show the counts
   * - R37
     - The no-stall threshold is 7.83:1 and the text says codes better than 7.8:1 never
       stall. At 7.81:1 the page packets need 2.098 Gb/s against 2.094 Gb/s, and the ring
       fills.
     - minor
     - State 7.83:1, or round up to 7.9:1, and set the stimulus's no-stall point above it.
     - tb-top-full, run rate_no_stall (8.1:1, no credit drop).
     - in the specification. No run between 7.83:1 and 7.9:1
   * - R38
     - An apply to a port that has just gone down was said to run at once and clear busy
       within a few microseconds. The pass waits at every pair whose other half is queued,
       up to about 250 us with ring room and until acknowledges with the ring full.
     - minor
     - Give those bounds in the masks table.
     - tb-top-directed, cases m2_mask_disabled and mask_down (an apply while a cable is
       pulled and another while it trains; busy clears within 300 us).
     - in the interface specification. Tests present
   * - R39
     - A reg reset alone, asserted just before the edge after an accepted staging write,
       can clear the write bus's port, copy and word while the RAM still sees the enable.
       Entry (copy 0, k 0) of port 0 is then written while it is the active copy, a mask
       change without a pass. Only a forced reg reset can do this, since the reg reset's
       only source also clears the selection.
     - minor
     - No reset on the write bus's port, copy, word and data flops, only on the enable.
     - unit-bridge (a reg reset alone keeps the selection and busy; no write on the bus
       during a reg reset).
     - in the specification and the RTL (only the write enable takes the reg reset). The
       structural netlist check is not built
   * - R40
     - A bridge reset between the two words of a staging write leaves its data word in the
       chip. Data 0x5A10_0002 followed by the first word 0x5A10_0105 of the next staging
       write is taken as a CONTROL write that disables port 1 and fires RESTART. The mask
       adds 256 host-chosen data words per apply.
     - minor
     - A host rule to purge the chip's downstream buffer after a USB reset. A check field
       in the command format (for example 4 bits of word 1 in word 0 [19:16]) would close
       it in the design and is not built.
     - none in the design. The host rule is stated in the interface specification.
     - host rule in the interface specification. No design fix: listed in the known issues
