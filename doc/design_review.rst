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
     - The reg reset only on the write enable. The write bus's port, copy, word and data
       flops take only the all-domain reset, which also clears the selections.
     - unit-bridge (a reg reset alone keeps the selection and busy; no write on the bus
       during a reg reset). r39-write-bus-reset, a structural check that only the enable
       takes the reg reset, failing on a copy whose bus flops take it.
     - in the specification and the RTL (only the write enable takes the reg reset).
       Structural check present, passing on the register file and catching its planted copy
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
     - host rule in the interface specification. Closed in the design by the command check
       of R45, which executes a stale word at most once in 65,536; r45_stale_command passes
       on commit 6f9c4d3

Board bring-up and self-test
----------------------------

We read the bring-up and self-test plan against the requirements and the built design's
specification, interface specification and clock and reset plan, followed the RTL wherever
the plan relies on existing behaviour, and worked each case cycle by cycle, with scratch
models and out-of-context synthesis for the new figures. R41 to R45 come from the first
reading and were fixed in the plan, and R46 to R57 come from a reading of the amended plan.
The Fix column gives each fix as it was decided, and says what was chosen where the
decision differs from the fix proposed with the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 25 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R41
     - Port 0 is disabled in mid-traffic with frame 7,000,124 committed behind the frame
       being read, and the source is selected at once. The frame stays in the skid buffer,
       a flush never completes while the source runs, and when the cable returns the stale
       frame is coded against the source's last word as the cycle after it.
     - critical
     - Admission switches only at a frame boundary at which the port is drained, the skid
       level is 0 and no flush, gap or mask pass is due or running, runs a gap pass at each
       switch and shows select busy until then. flush_frames_due reads 0 in source mode.
       The drain condition and the hold-down from the synchronised select come from R46.
     - r41_source_committed (select with frames committed and a flush requested, then
       back to the cable, every decoded cycle checked), bringup
     - built. r41_source_committed, bringup_sequence and unit-admission pass on commit 6f9c4d3; the case's break switch_early still passes, so its own check has not been seen to fail
   * - R42
     - In source mode the cable is held in receive reset, so the port never comes up and
       its credit stays low. A source that waits for credit never issues a frame, and one
       that follows the skid level is never throttled.
     - major
     - The source is paced by its divider D (at least 32 core cycles a frame) and by
       admission's ready alone, and the credit and link-status pairs stay low. Its held
       cycles count in PORT_SOURCE_HELD and, by 1 us window, in PORT_STALL_US. The rates of
       the profiles and the no-stall settings are R54.
     - r42_source_rate (sparse at 2 M cycles/s with no stall, all-toggling with the stall
       figure reported)
     - built. bringup_sequence and r54_source_stall pass on commit 6f9c4d3; r42_source_rate is in the long list and not run
   * - R43
     - Flush busy clears when both FLUSH_DONE events are queued, while up to 128 closed
       halves still wait in the stager. The ring writer counts a page in W only after its
       last word is written, so W = A reads empty while the test overwrites the page being
       written, and a page with a good CRC and a false header is sent later.
     - major
     - The start is judged in sram_clk with the ring writer idle and its count of pages
       taken P = W = A, the write FIFOs and write stages empty (R47), the drain and flush
       readers idle with the event FIFOs empty, and the core quiet by the stricter rule of
       R48. The writer and the drain are held for the whole test.
     - r43_sram_test_after_flush (start right after a flush with pages queued, refused or
       waiting, every page decoded), sram_test_clean (W, A and S unchanged by a test)
     - built. r43_sram_test_after_flush, sram_test_clean and unit-ring pass on commit 6f9c4d3
   * - R44
     - The emulator reached cycle 5,000,000 in this epoch and the source then runs cycles
       0 to 99,999, so FLUSH_DONE reports a cycle below PORT_LAST_CYCLE. After 256 source
       runs, each behind a RESTART, the epoch number comes back and START pages at cycle 0
       are dropped as resends.
     - major
     - Source cycles start at a 48-bit base B that the host writes above every source cycle
       it holds for the port in the epoch, and a gap pass runs at each switch. Bit 47 of B
       is always 1, and the bring-up guide puts a RESTART between a source run and a later
       cable run (R51).
     - r44_source_base (cable run, source run from a base above it, cable run again)
     - built. r44_source_base passes on commit 6f9c4d3
   * - R45
     - A stale data word such as 0x5A10_0002 already carries the old sync and a valid op,
       so only the check tells it from a command, and an 8-bit check passes it once in
       256. A host of the old format cannot read VERSION to learn of the change.
     - minor
     - Command format 2 carries a CRC-16/CCITT-FALSE of word 0 [15:0] and word 1 in
       word 0 [31:16]. A pair that fails is never executed, is counted in COMMAND_ERRORS
       and answered by an ERROR packet with the command-format version, and the parser
       keeps the second word as the next first word. A stale word is executed only when
       the check matches, 2^-16 (1.5e-5) with a valid op field and never otherwise, so
       R40's word (op field 0) is always refused. A scratch model of the rule passed 186
       of 12 M random stale pairs with a valid op field (1.55e-5). An old-format first
       word never passes, because its op field holds address bits [15:12], which are 0 for
       every register. Worked through a bridge reset that leaves a data word, a run of
       junk words and an old-format host, the parser is back in step at the first good
       pair. An ERROR entry waits behind a full response FIFO as a read does, so a flood
       of failing words is held back and never lost, and it takes upstream time ahead of
       pages as a flood of reads does. The read room is R50.
     - r45_stale_command (the R40 sequence after a bridge reset, the stale word refused,
       counted and answered, the next command executed), a unit-bridge case of random
       misaligned pairs giving the measured pass rate
     - built. r45_stale_command, unit-command-check and unit-bridge pass on commit 6f9c4d3, and the model measures the pass rate. Closes R40
   * - R46
     - The host writes CONTROL with port 0 disabled and then SOURCE_CONTROL with select
       set, one reg_clk cycle apart, while frames arrive at 2 M frames/s. The disable
       reaches the link monitor through its synchroniser and asserts the receive reset,
       but frame C's check beat passed just before, and its commit reaches the skid level
       up to about 4 core cycles later (the down event reads the last committed cycle 32
       cycles after the reset for this reason). The select arrives about 2 core cycles
       behind the enable, admission sees level 0 at the boundary and switches, and level
       then reads 1. With a window of about 30 ns in a 500 ns frame period, about 6 % of
       such switches strand a frame. C waits through the source run and is read as the
       first cable frame after the return, behind the owed gap pass, so the port's cycles
       step back from B + n to C. An enable written while
       select is busy does the same, since the port is forced down only from the switch
       on.
     - major
     - As proposed. The link monitor sees the port disabled while the synchronised select
       or admission's source state is set, and admission switches only once the link
       monitor reports the port drained (down with its receive reset asserted for 32 core
       cycles), with the skid level at 0 and no pass due or running. A CONTROL write that
       sets the enable of a port whose select is busy has that bit refused, kept 0, with
       the source error bit. An enable written while the source is in force is kept and has
       no effect, and a deselect is refused until it is cleared.
     - r46_source_late_commit (disable and select in back-to-back commands swept over the
       frame phase, and an enable written while select is busy. No cable frame is coded
       after the switch to the source, and every decoded cycle rises)
     - built. unit-admission passes over eight seeds with late commits; r46_source_late_commit passes on commit 7689c2b (7 sweep points in CI, 38 in the long list's r46_source_late_commit_all), and its drain_skipped and enable_kept breaks fail. A commit lands before the select reaches admission in this RTL, so the drain wait alone is not shown to matter at the top level
   * - R47
     - The last page of a flush is written with every earlier page acknowledged. The ring
       writer takes its last word in sram cycle 0 and page_busy falls at edge 1. The word
       enters the controller's write FIFO at edge 2, issues in cycle 5 and gives
       page_written at edge 8, and W steps at edge 9. In cycles 1 to 8 the writer holds no
       page and W = A, while the flush reader has already returned the half and the core
       reports quiet. A start judged there begins with the page's last words still in the
       write FIFOs. If the controller issues them first, M0 overwrites the slot, W steps
       during the test and the page is sent afterwards with March data under a good CRC,
       which is R43's failure. If the test holds the FIFO, W = A + 1 after the test.
     - major
     - As proposed, with the drain reader added. The sram side accepts a start only with
       the ring writer idle and its count of pages taken P = W = A, both ZBT write FIFOs
       and the write stages empty, the drain and flush readers idle and the core quiet.
     - r47_sram_test_write_fifo (the start swept over every sram cycle from the last
       page's last word to W stepping, each start refused or run with the page decoded
       intact), sram_test_clean
     - built. unit-ring passes with a start swept around a page; r47_sram_test_write_fifo passes on commit 7689c2b
   * - R48
     - The core's quiet level turns true one cycle after admission takes the last pair of
       the last frame. That frame's bundles leave the coders 15 cycles later and a close
       enters the flush reader's event FIFO about 20 core cycles after the take, while the
       level crosses in 2 sram cycles, so a start judged in the 200 ns between finds every
       queue empty. A frame that commits after the receive reset (R46) is coded during the
       test in the same way. A reg reset alone during a test (a testbench case) returns
       CONTROL to 0x3 and sends both enables to the core, which no refusal covers, so both
       ports train and code. Their pages wait at the held writer for up to 141.6 ms per
       background with credit low, and W = A + n after the test.
     - minor
     - Core quiet is 0 during a core reset and for 64 core cycles after it, and is set only
       with both link monitors down and drained, the skid levels 0, no source selected,
       admission idle with no pass due or running and every other half free for 64
       consecutive core cycles. Chosen: 64 cycles rather than the 32 proposed, since a
       visit's close can reach the other-half-free flags 31 cycles after the visit. While the engines run, their running level crosses to core_clk as
       sram_test_running (two flops, all-domain reset only, a new sram to core crossing
       bound at 5.5 ns), and the link monitors hold both ports down while it is set.
     - r48_sram_test_quiet (the start swept over the 40 core cycles after the last take
       and over the drain after a disable, a reg reset alone during a test, a start after
       a source run)
     - built. unit-ring, sram_test_resets and r48_sram_test_quiet pass on commit 7689c2b
   * - R49
     - The start sets busy in reg_clk, and busy and the results come back with the ring
       snapshots, which run without pause. A snapshot taken in sram_clk just before the
       request arrives lands 2 to 3 reg_clk cycles after the start with the engine idle and
       no result, so busy clears while the test starts, the refusals lift and the host
       reads no pass, fail, abort or error. After a reg reset alone the copies read idle
       until the next snapshot. CONTROL = 0 and a start sent in the next two commands are
       accepted, and the sram side's conditions all hold during a running test, so the
       engine is started again. WORDS and the background are not captured with the
       request, stay writable during a test, and the reg reset returns WORDS to 2^20.
     - minor
     - The register file sends WORDS and the background with the request as held values and
       steps a request count, and the sram side echoes the count of the last request
       answered in the result snapshot. Busy holds while the count differs from the echo
       and then follows the engines. Chosen: the request count and the reg copies of the
       results take only the all-domain reset, rather than the reg_clk copy of the sram
       reset, so a reg reset alone keeps busy and the results. The sram side answers a
       start as refused while its engines run, and a SRAM_TEST_WORDS write or a change of
       background while busy is refused with the SRAM test error bit.
     - r49_sram_test_status (a start with a snapshot in flight, a reg reset alone during a
       test followed by CONTROL and a start, WORDS written during a test),
       sram_test_planted (the first failure's device, address, element, expected and read
       word)
     - built. unit-register, sram_test_resets, sram_test_planted and r49_sram_test_status pass on commit 7689c2b
   * - R50
     - The read room of three entries counts the words driven on rd_n in the last allowed
       cycle and the two before it, which the command FIFO's count does not yet hold. It is
       right only if the check is decided in the cycle the word arrives. Out of context at
       133.33 MHz (85k device, speed 8), a parser that forms the CRC of the held and the
       new word in that cycle reaches 121.6 MHz, and one that forms the held word's share
       when it is stored reaches 134.6 to 140.2 MHz on seeds 1 to 3, from a fabric
       register rather than the I/O cell. A registered check leaves four words uncounted,
       and registering the path from the FIFO count to rd_n, the least-margin path of
       release 1.1, adds a fifth. With a room of three, failing words behind a full
       response FIFO then overflow the command FIFO and a word is lost unanswered.
     - minor
     - As proposed. The parser forms the held word's share of the check when it stores the
       word, so a pair is judged one cycle after its second word. The read room is three
       entries plus one for each register that the check or the restructure adds, five with
       the pair register and the registered room flag, and the interface specification
       gives it once.
     - unit-bridge case (failing words behind a full response FIFO, none lost, each
       answered), the bridge's out-of-context run at 133.33 MHz
     - built. unit-bridge passes and the bridge reaches 150.1 MHz or more out of context
   * - R51
     - Cable run to cycle 5,000,000, source run from B = 5,000,001 for 100,000 cycles,
       RESTART, cable again. The emulator knows only its own numbers and carries on above
       5,000,000, at 5,000,124 for example, so the port's cycles fall by 99,876 and
       5,000,124 to 5,100,000 are used twice. An emulator that resumes at 5,000,001 opens
       START pages with the first cycle of the source epoch's START pages, and once the
       epoch number has come round the host drops them as resends. r44_source_base cannot
       pass with an emulator that behaves as specified.
     - major
     - As proposed. SOURCE_BASE_HI bit 15 always reads 1 and bit 47 of the captured base is
       1, so source cycles lie in [2^47, 2^48) and the emulator's stay below 2^47. A switch
       from the cable to the source always steps the cycles forward within an epoch, and
       the bring-up guide puts a RESTART between a source run and a later cable run.
     - r51_cable_after_source (cable, source, RESTART, cable resuming one above its last
       cycle, no number used twice, the fall only at the epoch change), r44_source_base
     - built. r44_source_base and r51_cable_after_source pass on commit 7689c2b; r51's no_restart break fails
   * - R52
     - The lane figures and the capture enable come from receiver flops that the receive
       reset clears asynchronously. A training timeout or a disable that asserts it within
       the capture edge's setup and hold loads some of the port's 368 holding flops and
       not others, and some figures as 0, while the flag, outside that reset, may toggle, so
       the reg side copies a mixed snapshot and sets valid. The flag's reg-side
       synchroniser and edge flop take the reg reset. After one training the flag is 1,
       the reset clears the synchroniser, the edge comes again and the copy is reloaded
       with valid set. After two trainings it stays clear.
     - minor
     - As proposed. The figures and the load enable are staged one rx_clk cycle before the
       holding register in flops that take the receive reset only synchronously, the
       holding register and flag have no asynchronous reset but the all-domain one, the
       flag toggles one cycle after the load, and its reg-side synchroniser and edge flop
       have no reset. The copy and its valid bits take the reg reset, so after a reg reset
       the figures read 0 and invalid until the next training ends.
     - unit-rx (receive reset at each offset from 2 cycles before to 2 after the capture,
       the copy wholly old or wholly new), r52_lane_figures_reset (reg reset alone after
       one and after two trainings)
     - built. unit-rx-plant, unit-status, lane_figures and r52_lane_figures_reset pass on commit 7689c2b; r52's sync_reset break fails
   * - R53
     - CLOCK_STATUS bits 0 to 2 read 1 in every answered read. A system PLL out of lock
       holds the all-domain reset, reg domain included. A deskew PLL out of lock or an
       absent bridge clock holds the bridge reset, which empties the reg ends of the
       command and response FIFOs through their reset copies, so a read executed while
       either bit is 0 loses its answer. The guide's first step cannot fail, and a bad
       deskew PLL gives no answer at all. The cable frequency is read through the gated
       rx_clk, which a port whose training times out every 101 us stops for 24 core cycles
       each time, so 150 MHz reads about 149,640, not 150,000 with a tolerance of 16.
     - minor
     - Bit 0 is stated to read 1 in every answered read, bits 1 and 2 stay levels, and new
       sticky bits 9 (deskew PLL lock lost) and 10 (bridge clock lost) are set when their
       level falls. Chosen: the sticky bits are cleared by a read of CLOCK_STATUS and by
       the reg reset, rather than by a write. The interface specification states that a
       cable's frequency holds only while its link monitor does not stop the edge clock.
     - r53_clock_sticky (clock status after a deskew PLL unlock and a bridge clock stop,
       the bits cleared by the read, cable frequency with the port disabled and while it
       fails training)
     - built. unit-status, unit-register and r53_clock_sticky pass on commit 7689c2b; r53's sticky_cleared break fails. A deskew PLL unlock is modelled only from a stopped input clock
   * - R54
     - Sparse codes 11 bits a bank and cycle with N = 1 (5.8:1), so both ports at
       2 M cycles/s need 2.82 Gb/s of code against the 2.094 Gb/s of the no-stall
       threshold. The ring fills in about 91 ms and the source is held from then on. N of 2
       or more, and bank-edge, code 17 bits (3.8:1), which is past the SRAM limit at once.
       A window with one held cycle counts a whole microsecond, so a flush, gap or mask
       pass (a presented pair waits up to 32 cycles) and the release cycle after a core
       reset count as stall. PORT_STALL_US also counts credit-low time in cable mode, so
       the time from the disable to the switch and after the return is added in. A sparse
       run that codes without a stall reads at least 1 after its closing flush.
     - minor
     - A new register, PORT_SOURCE_HELD (0x01F + 16p, core reset), counts the held source
       cycles. Chosen: every cycle with a pair presented and not taken counts, rather than
       only pairs refused for room or a busy half. PORT_STALL_US keeps its 1 us window
       rule. The no-stall runs use sparse N = 1 at D = 50 on one port or at D = 68 on both,
       and the specification states these rates.
     - r42_source_rate with those settings and the held count checked, r54_source_stall
       (a flush in a sparse run, all-toggling held cycles)
     - built. r54_source_stall passes on commit 6f9c4d3; r42_source_rate not run
   * - R55
     - The source is costed at 1,000 LUTs a port. The generator and word select of one
       bank pair synthesise to 1,324 LUT4 and 192 CCU2C (1,708 LUTs counted as the run
       records do), with 595 flip-flops, and reach 184 MHz out of context with one round
       per pipeline stage. With the three rounds in one cycle they reach 72 MHz. A port
       with its pacing and counters takes about 1,800, and the design about 56,500 of
       83,640 (68 %), not 54,900.
     - minor
     - Carry the source at about 1,800 LUTs a port. Recomputed from the specification's
       logic table, which stood at 54,800, the total is 56,400 of 83,640 (67 %). No EBR is
       needed, so the count stays at 180.
     - Whole-design synthesis with the source (unit table and EBR count)
     - built. The unit table of release 1.2 (commit 6e7f769) gives the two sources 3,128 LUTs (1,552 to 1,576 each) and 182 EBRs in all (runs/release-1.2)
   * - R56
     - The rx clock probe is counted in reg_clk and the lane figures cross from rx_clk to
       reg_clk, a clock pair that the design has not had since R9. The delay-bound table
       of the clock and reset plan has no row for rxN with reg, so the crossing check
       reports these paths as faults, and the crossings table lists none of the new
       crossings.
     - minor
     - Chosen: rx with reg bound at 15.0 ns by its protocol, with the derivation under the
       delay-bound table, rather than at 5.0 ns. Every new crossing has a row, the SRAM
       test running level (sram to core, 5.5 ns) and the TEST burst running level (bridge
       to reg, 7.5 ns) among them.
     - crossing check on the whole design (full-record)
     - built. The crossing check passes on all four seeds of release 1.2 (commit 6e7f769), rx with reg by 12.92 ns or more (runs/release-1.2)
   * - R57
     - A bridge reset drops the TEST count, so it is kept in the bridge domain. A reg reset
       alone during a burst of 1,000,000 packets returns TEST_CONTROL to 0 while the burst
       runs on for about 100 ms at the bridge's rate. A burst dropped by a bridge reset,
       or a write whose start reaches the bridge during its reset, leaves TEST_CONTROL
       reading N with no burst sent. The plan states the effect of no reset but the
       bridge reset on the count.
     - minor
     - As proposed. TEST_CONTROL reads back the last value written in [23:0], and [31]
       shows the bridge's burst-running level through two flops in reg_clk (a new bridge to
       reg crossing, 7.5 ns). A reg reset neither starts nor ends a burst and clears
       [23:0], and a bridge reset ends a burst.
     - r57_test_burst_reset (reg reset alone and bridge reset in a burst, and a write
       right after a bridge reset)
     - built. test_burst_resets, unit-register and r57_test_burst_reset pass on commit 7689c2b

Receive, reset and SRAM pin faults of release 1.2
-------------------------------------------------

After release 1.2 we read the receive path, the reset copies and the SRAM pins against
the specification, the interface specification and the clock and reset plan, and worked
the cases below through the RTL. R58 to R61 are faults of the RTL of release 1.2. The
reset copies that mend R59 are a change of the architecture, and R62 and R63 come from
working concrete cases through that change: RESTART with the flush reader mid-page, a
page finishing as the sram copy asserts, RESTART during a short bridge clock stop, a
bridge reset with commands and an ACK queued, a pull at every stage of the commit
pipeline and frames sent back to back at every clock phase. Each test named here fails on
the RTL of release 1.2, or on the RTL before its own fix, and passes on the present one.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 25 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R58
     - Frames sent back to back: the check beat and the next header raise symbol events
       one rx_clk cycle apart, the symbol flag toggles twice within 6.7 ns and the link
       monitor's core_clk synchroniser sees neither change at some phases. Payload beats
       raise no event, so a run of five or more frames shows no toggle for 2 us and the
       port goes down with cause 2.
     - serious
     - The symbol flag changes at most once in four rx_clk cycles, and an event in
       between is carried to the next change. The longest time between changes is then
       65 rx_clk cycles. The check and figure flags change once per receive reset or
       training, so they need no spacing.
     - back_to_back (26 runs of eight frames back to back, all eight phases of the cable
       clock against core_clk); its breaks one_idle, steady_phase and no_idle fail
     - RTL and test present
   * - R59
     - The flush reader's reset copy asserts asynchronously and the ring writer takes it
       as a synchronous term, beside write_valid and the page ring's finish_late, which
       only the sram reset clears. An sram_clk edge inside the spread of its arrival can
       leave W and P a page apart until the all-domain reset. A bridge reset copy in
       reg_clk clears the command FIFO's valid and drops the response FIFO's ready the
       same way, so a register can be half written. A structural search finds 144 such
       registers in the RTL of release 1.2, the upload engine's event and drain choice and
       the SRAM test start among them.
     - serious
     - A reset copy for logic that keeps its state asserts on that logic's clock edge and
       at once with the logic's own reset (reset_copy): the flush reader and ring writer,
       both sides of the four upload-unit FIFOs and of the drain FIFO, and the core reset
       for RESTART. A bridge FIFO's valid is gated by its side's reset. The receive side
       keeps five listed exceptions, since its reset must act with rx_clk stopped.
     - reset-domain-check (no unlisted register, planted page ring copy caught), unit-ring
       (core reset with the writer mid-page), unit-bridge, unit-stager
     - RTL and test present
   * - R60
     - sramN_cen_n is high for one sram_clk cycle about 23 ns after every release of the
       all-domain reset, since the controller resets it to 1 and the I/O cell forces the
       pad only while the reset is held.
     - minor
     - The controller and the image's exerciser reset cen_n to 0.
     - the SRAM model fails any clock edge with cen_n high, in every top-level run and in
       unit-ring and unit-sram-test; board_reset (board_reset_n low for 3 us in traffic)
     - RTL and test present
   * - R61
     - A frame whose commit waits in the skid buffer's commit register when the cable is
       pulled is committed at the first rx_clk edge after the cable returns, long after the
       link monitor's 32-cycle wait, so the down event gives the cycle before it and the
       frame is coded ahead of the gap pages.
     - serious
     - The committed count is Gray-coded and takes the frame check's commit directly, so
       no commit waits outside the receive reset. A frame not yet counted when rx_clk stops
       is cleared with the partial frame and lies in the gap. The interface specification
       states this.
     - pull_commit (pulls 20 to 120 ns after a frame's last bit and 1 ns after each commit
       stage, the down event's cycle against the last cycle coded before the gap)
     - RTL and test present
   * - R62
     - With the reset copies of R59, the bridge side of the event FIFO takes a RESTART
       only on bridge_clk edges. During a bridge clock stop under 2.06 us, with no bridge
       reset, the core side leaves reset and writes new events from index 0 while the
       bridge side keeps its old pointers, so when the clock returns a new event can be
       sent twice or after an older one.
     - serious
     - After a core reset the core side of the event FIFO stays in reset until it has seen
       the bridge side's reset through a two-flop synchroniser. Events wait in the core
       meanwhile. Up to two events already waiting on the bridge side can still be sent
       when the clock returns, which the interface specification states.
     - unit-bridge, RESTART at six points of bridge clock stops (fails with the upload
       unit before the fix), and the planted copy event_side_not_owed
     - RTL and test present
   * - R63
     - With the reset copies, a FIFO read side empties two or three of its own cycles
       after its write side's reset asserts. A command already queued can execute after a
       bridge reset has asserted, and a link event queued in those core cycles is lost,
       so a port that goes down then can come up again during a long bridge reset and its
       up event reach the host without a down event.
     - minor
     - Kept. The command is one the host sent before the reset, as if the reset had come
       those cycles later, and a lost event is allowed in a bridge reset. The clock and
       reset plan and the interface specification state both.
     - none
     - documented
