Clock and reset plan
====================

The uploader has eight clocks in six domains. Each cable's forwarded clock drives an edge
clock and a divided receive clock in its own bank. One PLL on the board oscillator makes
the core, SRAM and register clocks, and a second PLL deskews the clock that the USB bridge
supplies. All domains are treated as asynchronous to each other, including the three
outputs of the system PLL, because nextpnr neither relates PLL outputs nor honours false
paths. Every crossing therefore goes through a FIFO, a handshake or a synchroniser, and
its routed delay is bounded instead of timed.

Clocks
------

==============  ==========  ==================================================  ==========
Net             Frequency   Source                                              Domain
==============  ==========  ==================================================  ==========
rx0_eclk        300 MHz     ``cable0_clk`` (PCLKT6_0) into ECLKSYNCB, bank 6    rx0 gearing
rx1_eclk        300 MHz     ``cable1_clk`` (PCLKT3_0) into ECLKSYNCB, bank 3    rx1 gearing
rx0_clk         150 MHz     CLKDIVF of rx0_eclk, ``DIV="2.0"``                  rx0
rx1_clk         150 MHz     CLKDIVF of rx1_eclk, ``DIV="2.0"``                  rx1
core_clk        100 MHz     system PLL CLKOP                                    core
sram_clk        133.33 MHz  system PLL CLKOS                                    sram
reg_clk         50 MHz      system PLL CLKOS2                                   reg
bridge_pll_clk  100 MHz     deskew PLL CLKOP from ``bridge_clk``                bridge
==============  ==========  ==================================================  ==========

The net names in the first column must exist in ``wicket_tu_top`` as wires on those clock
nets, because the LPF constrains them by name (``FREQUENCY NET``). A submodule may name
the same net differently, since nextpnr takes every alias. A name that matches no net only
draws a warning from nextpnr (``does not exist in design, ignoring clock constraint``), so
the image flow must treat that warning as an error. The input pins carry their own
``FREQUENCY PORT`` lines: ``osc_clk`` and ``bridge_clk`` at 100 MHz, ``cable0_clk`` and
``cable1_clk`` at 300 MHz.

The edge clock reaches the ECLKSYNCB of its bank over the dedicated route from the PCLK
pin, and the IDDRX2F of every lane takes both the edge clock and the CLKDIVF output. The
ECLKSYNCB ``STOP`` input and the CLKDIVF ``RST`` input belong to the link monitor, which
pulses the CLKDIVF reset only once the forwarded clock is back inside its frequency window.

System PLL
----------

The system PLL is the EHXPLLL at the upper-right corner, fed by ``osc_clk`` on its
dedicated input pin (URC_GPLL1T_IN). Its feedback comes from CLKOP.

=============  =====  =================================================
Parameter      Value  Reason
=============  =====  =================================================
CLKI_DIV       1      phase detector at 100 MHz
CLKFB_DIV      1      CLKOP / 1 = 100 MHz matches the phase detector
FEEDBK_PATH    CLKOP
CLKOP_DIV      4      VCO = 100 MHz x 4 = 400 MHz, CLKOP = 100 MHz
CLKOS_DIV      3      400 / 3 = 133.33 MHz
CLKOS2_DIV     8      400 / 8 = 50 MHz
CLKOP_CPHASE   3      0 degrees (divider - 1)
CLKOS_CPHASE   2      0 degrees
CLKOS2_CPHASE  7      0 degrees
all FPHASE     0
=============  =====  =================================================

The checks against the PLL limits of the ECP5 family data sheet:

- Phase detector 100 MHz, inside 3.125 to 400 MHz.
- VCO 400 MHz, at the lower end of the 400 to 800 MHz range. The three outputs need a VCO
  that is a common multiple of 100, 133.33 and 50 MHz, and the only two inside the range
  are 400 and 800 MHz, both at a limit. We keep 400 MHz (dividers 4, 3 and 8). The other
  choice is 800 MHz with dividers 8, 6 and 16.
- Outputs 50 to 133.33 MHz, inside 3.125 to 400 MHz.

An output with divider N is at 0 degrees when its coarse phase is N - 1 VCO cycles and its
fine phase is 0, and the RTL sets the values of the table. These phases only decide how
the three outputs line up, and since all crossings are asynchronous no logic depends on
them.

Deskew PLL
----------

The bridge clock pin ``bridge_clk`` is on ULC_GPLL1T_IN, the dedicated input of the
upper-left EHXPLLL. That PLL runs with CLKI_DIV 1, CLKFB_DIV 1, CLKOP_DIV 4 (VCO 400 MHz),
CLKOP_CPHASE 3 and FPHASE 0, and takes its feedback (FEEDBK_PATH CLKOP) from the
globally buffered ``bridge_pll_clk`` net. The feedback then includes the clock tree, so the
clock at the bridge I/O registers lines up with the clock at the pin. Here the phase
matters, since the bridge pins are timed against it. nextpnr does not model this
compensation, so the bridge timing budget in the interface specification carries it as an
assumed figure.

Resets
------

Every domain has its own reset, named ``<domain>_reset`` and active high. It is asserted
asynchronously and released by a two-flop synchroniser in its own domain, so it releases on
that domain's clock edge. The core reset for a RESTART, and each domain's copy of another
domain's reset, asserts on the taking domain's clock edge and releases on its third edge
(see the notes below the table).

==============  ============================================  ===================================
Reset           Asserted by                                   Also resets
==============  ============================================  ===================================
all domains     ``board_reset_n`` low, or the system PLL not  epoch counter (back to 0)
                locked
core_reset      all-domain reset, a sram reset, or CONTROL    flush reader and both ends of the
                RESTART held for four reg_clk cycles          stager's event and free-half
                                                              FIFOs (through an sram_clk copy),
                                                              both ends of the event FIFO
sram_reset      all-domain reset                              ring pointers and ring sequence
                                                              number
reg_reset       all-domain reset                              register file, both ends of the
                                                              command and response FIFOs
mask resets     ``core_fifo_reset`` and ``reg_mask_reset``,   mask selections, the core's
                from the all-domain reset                     selection synchronisers and the
                                                              acknowledge synchronisers
rx0_reset       all-domain reset, a core reset, or port 0     receive logic of port 0, not the
                going down in the core-domain link monitor    skid counts
rx1_reset       as rx0_reset, for port 1                      as rx0_reset, for port 1
skid resets     ``rx_fifo_reset`` of each port and            skid committed and consumed counts,
                ``core_fifo_reset``, from the all-domain      their synchronisers, gap flag and
                reset                                         status toggles
bridge_reset    all-domain reset, the deskew PLL not locked,  both ends of the drain, command,
                or no bridge clock edge for 2 us              response and event FIFOs
==============  ============================================  ===================================

- The epoch counter is reset only by the all-domain reset. It keeps its value through a
  core reset alone and steps once at the end of each core reset.
- A core reset alone leaves the ring as it is, so pages already written are still drained.
  Its copy in sram_clk holds the flush reader, the ring writer's page in progress and
  the sram ends of the stager FIFOs. It asserts on an sram_clk edge, two or three cycles
  after the core reset, and at once with a sram reset.
- A RESTART asserts the core reset on a core_clk edge, two or three cycles after
  restart_hold, and the all-domain and sram resets assert it at once.
- rx_fifo_reset and core_fifo_reset are asserted together and released each in its own
  domain. While a receive clock is absent, rx_fifo_reset stays asserted and the core side
  sees an empty skid buffer.
- The bridge clock pin is watched from sram_clk. The pin level is sampled as data by a
  two-flop synchroniser, and 275 sram_clk cycles (2.06 us) without a change of the sampled
  level count as an absent clock. We watch the pin rather than ``bridge_pll_clk`` because
  the deskew PLL's output may run on, and its LOCK stay high, when its input stops; we have
  not found the device's behaviour stated. A 100 MHz clock sampled at 133.33 MHz gives
  samples a quarter period apart, so any four samples in a row hold both levels. The
  clock counts as back after 48 changes (about 0.72 us). The watch takes only the
  all-domain reset, and unit-clock-watch measures 2.07 to 2.09 us from the last edge to
  the reset and 0.71 to 0.74 us from the first edge back to the release.
- The CLKDIVF and the 16 IDDRX2F of a cable take the CLKDIVF reset through five
  registered core_clk copies of the link monitor's flop, one beside the divider and one
  beside each group of four lanes. They follow it one core cycle later, inside the
  8-cycle steps of the edge clock stop around the pulse.
- Each receiver takes rxN_reset and rx_fifo_reset through one flop of its own, set at once
  and released one rx_clk cycle later, so their fan-out starts beside the receiver.
- The bridge reset also reaches the sram ends of the drain FIFO and the reg and core ends
  of the command, response and event FIFOs through copies that assert on that side's
  clock edge, and the reg and core resets reach the bridge ends of those FIFOs in the
  same way, the sram reset the bridge end of the drain FIFO too. Each side's own reset
  asserts its copy at once. Each of these FIFOs is thus emptied from both sides, and
  the logic beside each side sees the side's valid and ready change on its own clock
  edge. The other side's pointers pass two synchroniser flops and a register before
  they reach the valid, so the side never reads the other side's reset before its own
  copy has asserted.
- A FIFO read side treats the FIFO as empty from its own copy's assertion, two or three of
  its clock cycles after its write side's reset asserts, until that reset ends, and no
  port accepts a transfer while the logic behind it is in reset. An entry already in the
  FIFO can thus still be read in those cycles, as if the reset had come that much later.
- After a core reset the core side of the event FIFO stays in reset until it has seen the
  bridge side's reset through a two-flop synchroniser, because a RESTART reaches the bridge
  side only on bridge_clk edges and the bridge clock may stop for up to 2.06 us without a
  bridge reset. Events wait in the core meanwhile.

The bring-up registers and state take these resets.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Register or state
     - Reset
   * - Source registers (select, profile, N, seed, divider, base)
     - all-domain reset only, in reg_clk
   * - Source state, acknowledge, cycle counter and captured configuration, and the select's
       synchroniser in core_clk and the acknowledge's in reg_clk
     - all-domain reset only
   * - Source pipeline and pacing count
     - core reset
   * - Source error bits, SRAM test error bit, SCRATCH, TEST_CONTROL [23:0],
       COMMAND_ERRORS, SRAM_TEST_CONTROL, SRAM_TEST_WORDS
     - reg reset
   * - CLOCK_STATUS bits 9 and 10
     - reg reset, and cleared by a read of CLOCK_STATUS
   * - Frequency counters and figures, CLOCK_STATUS bit 8
     - reg reset (the dividers are never reset)
   * - Lane figure staging copy and its load enable (rxN)
     - receive reset, synchronous only
   * - Lane figure holding registers and flags (rxN)
     - all-domain reset only, no other asynchronous reset
   * - Lane figure flag synchronisers and edge flops in reg_clk
     - none
   * - Lane figure copies and valid bits
     - reg reset
   * - PORT_TRAININGS, PORT_TRAINING_FAILURES, PORT_CAUSES, PORT_SOURCE_HELD, cable clock
       present
     - core reset
   * - Core quiet
     - core reset, and held at 0 for 64 core cycles after it
   * - SRAM test engines' state, result flags, running level and the hold of the ring
       writer and drain
     - sram reset
   * - SRAM test error count, first failure and background of the last test, in sram_clk
     - all-domain reset only (the ring's sram_clk copy of it), so a sram reset alone keeps
       the figures of the aborted test
   * - SRAM test running level's synchroniser in core_clk
     - all-domain reset only
   * - SRAM test request count in reg_clk, its echo in sram_clk, and the reg copies of the
       results
     - all-domain reset only
   * - Held background and word count of a SRAM test request, TEST request toggle and
       held count
     - none, like every pulse crossing
   * - TEST burst count, sequence number and running level, the parser's held first word
     - bridge reset
   * - TEST burst running level's synchroniser in reg_clk
     - reg reset

Crossings
---------

=======================  ===============  ====================================================  ==========
Crossing                 From, to         Kind                                                  Bound (ns)
=======================  ===============  ====================================================  ==========
skid frames              rxN, core        EBR FIFO, Gray count of committed frames forward      5.0
                                          and Gray count of consumed frames back, slot cycle
                                          numbers and gap flags in a LUT memory written
                                          before the commit
beat and status toggles  rxN, core        toggle per event, at most one change in four          5.0
                                          rx_clk cycles, two-flop synchronisers
rx clock probe           rxN, core        rx_clk / 16 square wave from a divider that is        5.0
                                          never reset, two-flop synchroniser, edge counter
receive reset            core, rxN        link monitor into the rx reset synchroniser and       5.0
                                          ECLKSYNCB stop, and registered copies of its CLKDIVF
                                          reset into the divider and lane gearboxes
                                          (asynchronous)
page data                core, sram       the page and header EBRs, written on core_clk and     none
                                          read on sram_clk, ordered by the page descriptors
page descriptors         core, sram       one 16-entry FIFO per lane of close and urgent        5.5
                                          events (bank, half, urgent), Gray pointers
free halves              sram, core       4-entry FIFO, Gray pointers                           5.5
core reset copy          core, sram       reset copy in sram_clk                                5.5
sram reset copy          sram, core       core reset synchroniser                               5.5
drain                    sram, bridge     EBR FIFO, Gray pointers both ways                     5.5
bridge reset copy        bridge, sram     reset copy and level synchroniser in sram_clk         5.5
acknowledge              reg, sram        ACK register, held data and a request toggle          5.5
ring status              sram, reg        handshake snapshot of the ring counts and flags       5.5
commands                 bridge, reg      16-entry FIFO, Gray pointers                          7.5
responses                reg, bridge      16-entry FIFO, Gray pointers                          7.5
events                   core, bridge     16-entry FIFO, Gray pointers                          7.5
bridge reset copy        bridge, reg      reset copy in reg_clk                                 7.5
reg reset copy           reg, bridge      reset copy in bridge_pll_clk                          7.5
core reset copy          core, bridge     reset copy in bridge_pll_clk                          7.5
bridge reset copy        bridge, core     reset copy in core_clk, and the event FIFO's bridge   7.5
                                          side reset through a two-flop synchroniser
core status              core, reg        handshake snapshot of port counters and epoch,        7.5
                                          training counts and causes and the cable clock
                                          present bits
flush complete           core, reg        pulse through a toggle and a two-flop synchroniser    7.5
core reset to reg         core, reg        two-flop synchroniser, ends a waiting flush request   7.5
control                  reg, core        two-flop synchronisers (port enables), pulse          7.5
                                          synchroniser (flush request)
restart                  reg, core        RESTART held four cycles, core reset copy             7.5
mask copies              reg, core        distributed RAM in each detector, written on          none
                                          reg_clk, read on core_clk, only the copy that the
                                          core does not select is written
mask selection           reg, core        2-bit selection stepping one bit at a time,           7.5
                                          two-flop synchronisers outside the core reset
mask acknowledge         core, reg        2-bit adopted selection, two-flop synchronisers       7.5
                                          outside the reg reset
bridge clock watch       sram, bridge     absent flag into the bridge reset synchroniser        5.5
                                          (asynchronous assertion)
lane figures             rxN, reg         holding register of 16 x 24 bits, loaded from a       15.0
                                          copy staged one rx_clk cycle earlier when a training
                                          ends with alignment, and a toggle one rx_clk cycle
                                          after the load into a two-flop synchroniser and an
                                          edge detector without reset, copied on the edge
                                          (quasi-static)
rx clock probe           rxN, reg         rx_clk / 16 square wave, a second two-flop            15.0
                                          synchroniser, edge counter over the frequency gate
bridge clock probe       bridge, reg      bridge_pll_clk / 16 from a divider that is never      7.5
                                          reset, two-flop synchroniser, edge counter
bridge clock present     sram, reg        clock watch's absent flag, two-flop synchroniser      5.5
source select            reg, core        written select, two-flop synchroniser, all-domain     7.5
                                          reset only
source acknowledge       core, reg        admission's source state, two-flop synchroniser,      7.5
                                          all-domain reset only
source configuration     reg, core        seed, profile, count, divider and base,               7.5
                                          quasi-static, captured at the switch
core quiet               core, sram       level, two-flop synchroniser, judged once at a        5.5
                                          SRAM test request
SRAM test request        reg, sram        Gray request count stepping once per accepted         5.5
                                          start, two-flop synchroniser, background and word
                                          count held beside it (quasi-static)
SRAM test results        sram, reg        handshake snapshot of busy, result, background,       5.5
                                          error count, first failure and the request count
                                          answered last
SRAM test running        sram, core       level of the running engines, two-flop                5.5
                                          synchroniser, all-domain reset only
TEST burst               reg, bridge      held count and a request toggle, two-flop             7.5
                                          synchroniser, no reset on the toggle
TEST burst running       bridge, reg      level, two-flop synchroniser, TEST_CONTROL [31]       7.5
all-domain reset copy    reg, sram        the all-domain reset into a reset synchroniser in     5.5
                                          sram_clk, for the SRAM test's figures, which a sram
                                          reset alone keeps
=======================  ===============  ====================================================  ==========

N is 0 or 1, and the rx rows hold for both ports. The page and header EBRs have no fabric
path between the two clocks. A page's close event enters its lane's FIFO one cycle after
word 3 is written, and the FIFO's pointer synchroniser adds at least two sram_clk cycles,
so the flush reader never reads a half that is still being written. The ring's sent count
S stays in the sram domain, since the ring frees slots on ACK alone.

The mask copies are a crossing by protocol, like the page EBRs, and nextpnr reports no
path from the write clock through a DPR16X4 to a reader. The register file writes only
the staging copy and refuses staging writes while an apply is busy, and busy clears only
after the core's acknowledge, which follows the last visit that could read the old copy
by at least 32 core cycles. The write bus is registered, so the last staging word is
written into the RAM at the reg_clk edge at which an apply in the next command steps the
selection at the earliest. The selection then passes two synchroniser flops, the
admission decision and the visit register before the detector reads the RAM, so the new
word is read at least 20 ns, and typically 30 ns, after its write edge, against a few
nanoseconds of write-to-output delay. The selection and the acknowledge change one bit
per step, like a Gray count, so a sample never mixes two values.

The core status handshake has its source in core_clk and its target in reg_clk, and a
core reset alone resets only its source side. A word in flight is then lost or delivered
twice, never mixed, if the source reset lasts more than three reg_clk cycles, so that the
target sees the request fall before the source loads the next word. A core reset alone
comes only from RESTART, held for four reg_clk cycles, so it is long enough. The ring
status handshake is reset on both sides by the all-domain reset only.

The PLL LOCK outputs have no launching clock, so they are not a crossing between two
domains and have no row. Each enters a two-flop synchroniser in reg_clk like any
asynchronous input, and nextpnr reports no path for them to bound.

The source select and its acknowledge are one bit each and work like the mask selection
and its acknowledge. Both take only the all-domain reset, so neither a core nor a reg
reset makes a switch. The source configuration is written only while the source is
neither selected nor select busy, at the latest at the reg_clk edge that writes the
select. Admission captures it at the switch, which comes at least two core_clk edges after
the select was first sampled, so the configuration has been stable for at least 20 ns,
against a bound of 7.5 ns.

Core quiet is judged once, in the first sram_clk cycle that sees a request, and the level
may be a few cycles old by then. It rises only after both ports have been drained and
admission idle for 64 core cycles, which covers the coder latency, the stager's write
slots and the close event, so the last page closed is already in the flush reader's event
FIFO, which the same judgement reads. From the accepted start the running level holds both
ports down, so nothing can make the core busy during the test. The background and word
count stay beside the request count until the next request, which the register file
refuses while the test is busy, so they settle before the count is seen and are
quasi-static for the engines.

The TEST burst count is held beside its request toggle, which has no reset, as in every
pulse crossing of the library, so a reset on either side never reads as a request. The
bridge side ends a burst in its own reset. A reg reset therefore neither starts nor ends
a burst. The bridge side's burst-running level returns through two flops in reg_clk.

Delay bounds
------------

The bound of a crossing is the largest routed delay allowed from the launching register
to the first register of the other domain, in the placed and routed design. For a Gray bus
it also bounds the skew between its bits. A Gray count steps at most once per source
cycle, so a skew below the source period leaves at most one bit in flight, and a skew
below the destination period keeps one sample from mixing two codes. We take three
quarters of the shorter of the two periods, rounded down to 0.5 ns:

=========================  ====================  ==========
Clock pair                 Shorter period        Bound (ns)
=========================  ====================  ==========
rxN with core              6.67 ns (150 MHz)     5.0
sram with core or bridge   7.5 ns (133.33 MHz)   5.5
sram with reg              7.5 ns (133.33 MHz)   5.5
core, bridge and reg       10 ns (100 MHz)       7.5
rxN with reg               protocol, see below   15.0
=========================  ====================  ==========

Handshake and quasi-static crossings get the same bound, which is far more than they
need. nextpnr reports the largest cross-domain delay for each ordered clock pair (``Max
delay posedge A -> posedge B``), so the check compares that figure with the smallest bound
of the pair's crossings. A path between two clocks that share no crossing in the table
(for example rx0 and sram) is a fault.

The rx and reg domains share only the lane figures and the second synchroniser of the rx
clock probe. The rule above would give 5.0 ns from the rx_clk period, which a path from a
receiver at the side of the die to the register file need not meet, so we bound the pair
by its protocol. The holding register is written at least one rx_clk cycle (6.67 ns)
before the toggle is launched, and the register file loads its copy at least two reg_clk
edges after the toggle reaches the first synchroniser flop, so at least 20 ns after its
arrival. A figure bit may therefore take up to 26.7 ns longer to arrive than the toggle,
less the setup time of the copy. We bound both at 15.0 ns, three quarters of the reg_clk
period, which leaves more than 11 ns. The holding register changes again only at the end
of another training, at least 29 us later. The probe is a square wave whose levels last 8
rx_clk cycles (53 ns), so a fixed routed delay below 15 ns shifts all its edges alike and
moves a 1 ms count by at most one edge, which is the 16 kHz resolution.

nextpnr has no arc from the write clock of a distributed RAM (DPR16X4) to its read data,
so the check counts such a RAM as a crossing of two domains when its read data reach a
register of the other domain through logic alone, and a row of the table must claim it.
Its data are bounded by the protocol around the RAM (the Gray pointers of a FIFO or the
mask selection), not by a routed delay.

Hold
----

nextpnr-ecp5 checks hold after routing on every register input whose launching register
is on the same clock and edge, and prints only failing paths. Its model gives the global
clock network no delay, so within a domain a hold path is the launching register's
clock-to-output time and routing, against the capturing pin's hold figure: 0.11 to 0.23 ns
for a slice, at most 0.32 ns for a block RAM, and 0 for the I/O logic. The whole-design
flow times every such path again at the fast routing corner and reports the worst slack of
each domain. Crossings have no hold requirement, since each ends in a synchroniser, a
Gray-coded pointer or a handshake. The read-side reset of the page and header RAMs, which
nextpnr times against the write clock, is timed against the read clock instead. Skew of
the global clock network and on-chip variation are not modelled in either figure, and
paths from and to pins are left to the interface budgets.
