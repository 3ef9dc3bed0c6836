# Protocol models

We check two protocols in Murphi with rumur before their RTL is written. The
link model covers one cable port from the emulator to the core's reads of the
skid buffer. The page model follows one port's bank pair cycle by cycle from
admission through the page stager, the flush reader, the ring and the drain
to the host, together with the apply of a new per-signal mask. Each model
states its sizes as constants at the top, and the
`BREAK` constant plants the faults that the self-test expects to be caught.

| Target | Runs | In |
|---|---|---|
| `make model-link` | link model, safety, deadlock and liveness | `make model` |
| `make model-page` | page model at full size without mask applies, the mask run, then the drain and apply liveness runs | `make model` |
| `make model-murphi-selftest` | planted faults and the kept counterexamples, each must fail with its own message | `make model` |
| `make model-murphi-syntax` | rumur generation and C compile of both models, no run | `make lint` |

`check.sh` copies a model to `build/murphi/`, overrides constants given as
`NAME=VALUE` (a missing constant is an error), generates the verifier with
rumur, compiles it with `cc -O2 -mcx16 -pthread` and runs it under a 300 s
limit. A run passes only with rumur's "No error found", and an expected
failure passes only when the verifier stops with the named message. A missing
tool, a timeout or a verifier without a summary fails. `MURPHI_THREADS`
(default 12) and `MURPHI_TIMEOUT` can be set on the make command line.

## Link model

The emulator, the cable and the receiver exchange three messages over a
wire that holds one message at a time: a training block, a frame header with
its cycle number, and a check beat that is good or corrupted. Payload beats
and idle beats are not modelled, because they carry nothing the protocol
decides on. The receiver states are down (receive reset), training, up and
hunting for the first header, up and armed between frames, and up within a
frame. A message that the receiver state does not expect is an error. After
training, everything up to the first header is skipped, because training
blocks and the tails of frames cut by the link drop can still arrive.

The skid buffer is two counts, committed frames not yet consumed and commits
not yet seen by the core through the Gray count. Its order is the commit
order by construction, so delivery is checked where frames are committed.
The model uses the real figures: 16 frames, credit low at level + 1 >= 6,
high at level + 1 <= 4, and an 8-frame overrun. Cycle numbers count modulo 4.

We had to decide the following where the design is silent:

- The credit and link pairs are seen by the emulator with no delay. The
  8-frame overrun is counted from the frame after the emulator sees credit
  low, so it covers the cable and emulator latency.
- The board's latency from a commit to the credit pin (Gray count, level,
  credit flop) is a few core cycles, far below the 440 ns of one frame, so a
  commit waits until the previous one has reached the pin.
- Credit is low whenever the port is not up, in training too.
- An emulator that sees link low sends training blocks. It may abandon a
  frame it has started and may keep emulating, and those cycles are lost.
- A pulled cable stops the clock and all messages, and the emulator then
  sees link and credit low (fail-safe receivers).
- A pulled cable or a dead clock lasts longer than the 10 us detection time,
  so the fault clears only once the port is down. A shorter glitch appears
  as a corrupted check beat.
- Training times out only when no pattern arrives, because the timeout is
  longer than the delay scan.
- A header whose cycle is not the last one + 1 takes the port down as a
  check failure. It does not occur in the model, since the emulator never
  skips a cycle while it sees link high.
- Every link drop sets the gap flag for the next committed frame, even when
  no cycle was lost. The first frame after power-up has no gap flag.

Checks:

- a lost cycle (frame not committed, frame cut by a link drop, emulated
  without link) is followed by a committed frame with the gap flag, and a
  frame without the flag has the previous committed cycle + 1
- no frame starts while 16 frames are committed and unconsumed
- no unexpected message, and no deadlock (rumur's stuttering check)
- from every reachable state the port can come up and accept a header
  (rumur `liveness`, which is reachability without fairness)

With the real figures the overrun margin is exactly two frames. Credit
dropping at 8 or an overrun of 10 still passes, and credit dropping at 9 or
an overrun of 11 overflows the skid buffer.

## Page model

One port, two banks forming one bank pair, each bank on its own coder lane
and with its own stager write queue. Code sizes are counted in units: the
page body holds 4 units, the reserve is 1 unit, a pending run and a change
code are 1 unit each, so the largest group is 2 units, and a page passes
half full at 2 units. A pair is admitted to a frame when both banks have
`used + 2 + 1 <= 4` or a free other half, and to a gap or flush pass only
with the other half free for both banks. Sequence numbers count modulo 4, and
one core reset is allowed per run (epochs 0 and 1). The ring has 2 slots.

The core is one rule per core cycle with the admitted visit as its choice
(none, a frame with an idle or changed cycle per bank, a gap pass or a flush
pass). A visit reads the coder state of both banks and writes it back 2
cycles later, and the pair is not admitted again before the write-back. At
full size the pair's next visit is 32 cycles later. Every cycle each write
queue writes one entry to the page RAM. The flush reader, the free-half
returns, the drain, the bridge reset and the host are separate rules, so
their order against the core cycles is free.

The mask apply adds the register file's 2-bit selection (00, then 01 and 11
in turn) and the acknowledge as it arrives through its synchroniser. Apply
busy is the two differing. The host may write the staging copy or apply
whenever busy is clear. Each bit of the selection and of the acknowledge
crosses in its own step, so a sample taken while a bit changes holds the old
or the new value. On the core side the model keeps the synchronised
selection, the port's copy and the acknowledge. When the synchronised
selection differs from the copy, the pair's next visit must be a mask pass,
so no frame, gap pass or flush pass goes before it, and the pass waits like
any pass for the other half of both banks to be free. The pass visit adopts
the selection and sets the acknowledge. A core reset drops a due pass and
loads the copy and the acknowledge from the synchronised selection.

Every visit carries the mask identity that the detector reads at admission,
which is none for selection 00 and otherwise the active copy. The coder keeps
the identity of each bank's open page (words 4 and 5, undefined until the
header is written) and of its pending run. A mask pass closes a page with
codes or a pending run, rewrites the mask of an empty page whose header is
written, and leaves a bank alone whose header is not yet written.

We had to decide the following where the design is silent:

- A write queue entry stands for a group's words, an open header, a close
  marker or an urgent request. The word counts are not modelled, so the
  queue depth of 4 says nothing about the full-size queue.
- An urgent request travels behind the page's close marker through the
  same write queue and descriptor crossing, so it never reaches the flush
  reader before the descriptor of the page it is about.
- The descriptor crossing and the flush queues behind it are one queue.
  The crossing keeps order and its latency shows only as delay.
- The flush reader drops an entry whose page is no longer queued without
  waiting for a ring slot.
- The flush reader takes an entry and reserves the ring slot in one step
  and publishes the slot in a second step.
- A gap pass on a bank with an empty page and no pending run rewrites the
  open header through the write queue. A flush pass leaves such a bank alone.
- A core reset is one step for the coder state, the write queues, the flush
  queues and the flush reader. The ring and the drain are untouched.
- A page packet is sent and received in one step. A bridge reset moves the
  send pointer back to the oldest unacknowledged slot, and a packet cut by it
  counts as not sent.
- The host drops every page packet whose packet number is not the next in
  order, and acknowledges all pages received in order. The ACK write is one
  step.
- A frame is one visit of the bank pair, so every visit ends a frame, and a
  mask pass is a single visit that is both its first and its last. The copy
  is adopted and the acknowledge set in the step that issues it.
- The detector reads the mask copy in the admission step, together with the
  coder state, and the mask then travels with the visit.
- The first frame of a bank after a reset has changes (the forced literal),
  so a bank never holds a pending run before its header is written.
- A staging write is one step for the whole staging copy. The written map
  and the mask error bits are not modelled, and a refused write or apply is
  no step.
- A mask identity names the copy, not its contents. A copy is never written
  while the core can read it (checked below), so its contents are fixed for
  as long as it is active.

Checks:

- no word lands in a page half that is queued, being flushed or free, and
  the flush reader reads only queued halves
- opening a page never finds the other half in use (no third half)
- no coder state is read before its write-back
- at most one half of a bank is queued at a time
- each bank's pages reach the host in sequence order, none lost or
  repeated, and every epoch starts at sequence 0
- no queue overflows, and no deadlock (stuttering check)
- every cycle coded into a page, the cycles of a pending run included, was
  coded with the mask that the page's words 4 and 5 hold, and a pending run
  never spans two masks
- no staging write lands in a copy that the port's copy or the synchronised
  selection makes active
- apply busy is clear only while the port codes with the register file's
  selection
- a synchronised sample of the selection or the acknowledge never mixes two
  steps
- in the drain run, from every reachable state the ring, the flush queues
  and the stager can empty (rumur `liveness`)
- in the apply run, from every reachable state apply busy can clear, which
  takes the host's acknowledges when the ring is full (rumur `liveness`)

The whole combination does not fit in five minutes, so `make model-page`
runs four configurations:

| Run | Mask applies | Leaves out |
|---|---|---|
| page | none (`MASK_APPLIES=0`) | the mask apply |
| page-mask | any number | the second ring slot, sequence numbers beyond modulo 2 |
| page-drain | none | the mask apply, the core reset, sequence numbers beyond modulo 2, the apply liveness |
| page-apply | one per run (`APPLY_LIMIT=1`) | the second apply (a swap of copies), the second ring slot, sequence numbers, mask identities (`MASK_IDENTITIES=0`), the drain liveness |

The liveness proofs run on one thread after the search, so they take most of
their run time. The mask run's stuttering check is weaker than the full
run's, because an apply is a way out of any state with busy clear. The full
run and the two liveness runs cover deadlock.

## Findings

The flush queues as written do not have a bounded depth. A page that is
flushed through the urgent queue leaves its descriptor in the normal queue,
and an urgent request whose page was already flushed through the normal
queue stays in the urgent queue. These stale entries are removed only when
the flush reader reaches them, and the reader serves urgent entries first,
so stale descriptors pile up for as long as urgent work is waiting. With two
banks the urgent queue overflows at one entry per bank and the normal queue
at two entries per bank. We see no bound at full size either, because stale
descriptors are added at the urgent flush rate while a live descriptor
waits at the head, but the model does not show this beyond two banks.

We changed both queues to hold bank numbers, with a membership bit per bank
and queue so that a bank is in each queue at most once. An entry flushes
whatever page its bank has queued and is dropped if there is none. Because
admission lets a bank have at most one page queued, the bank order of pages
is kept, and each queue needs one entry per bank (128). The model with this
change passes (`QUEUE_BY_BANK=1`) with both queues two entries deep. The traces are kept in
`tests/cases/murphi/page-urgent-fifo-overflow.txt` and
`page-normal-fifo-overflow.txt`.

The rule that the host drops duplicates by port, bank, epoch and sequence
is not enough for a host that keeps only each bank's latest epoch. After a
core reset, a bank's old-epoch page and its first new-epoch page can both be
unacknowledged, and a bridge reset sends the old page again after the new
one. The host must drop it by packet number. The trace is in
`page-host-epoch-duplicate.txt`.

The mask apply as specified passes. The planted faults show what its rules
guard against, and their traces are kept in `tests/cases/murphi/`:

- The core reset must load both the copy and the acknowledge from the
  synchronised selection. A copy cleared to 00 lets apply busy clear while
  the port codes without the mask (`page-mask-reset-clears-copy.txt`), and an
  acknowledge kept through the reset leaves busy set for good, since the
  copy then matches the selection and no pass is ever due
  (`page-mask-reset-keeps-acknowledge.txt`).
- The acknowledge must wait for the mask pass. Set when the selection
  arrives, it clears busy while the port still codes with the old copy
  (`page-mask-early-acknowledge.txt`).
- A staging write accepted while busy lands in the copy that the core reads
  until its pass (`page-mask-write-while-busy.txt`).

With one bank pair the pass's first visit is also its last, so the model
cannot tell an acknowledge at the first visit of a pass from one at its last.

## Planted faults

| Run | Fault | Expected |
|---|---|---|
| link-late-credit | credit drops at 9 | skid buffer overflow |
| link-no-gap-flag | no gap flag after a link drop | cycles lost without a gap mark |
| link-divider-in-reset | clock divider held in the receive reset | liveness "link retrains" violated |
| link-overrun-11 | 11-frame overrun | skid buffer overflow |
| link-credit-at-8, link-overrun-10 | within the margin | pass |
| page-gap-any-half | gap pass admitted without the other half free | third page half needed |
| page-early-descriptor | descriptor issued at close, ahead of the last word | page half written while queued or being flushed |
| page-no-write-back-wait | pair admitted every cycle | coder state read before write-back |
| page-skip-cut-page | drain skips the cut page after a bridge reset | deadlock |
| page-unchecked-entry | flush reader does not check the entry's page is queued | flush reader read a page that is not queued |
| page-urgent-fifo, page-normal-fifo | flush queues as written | queue overflow |
| page-host-by-key | host keeps only the latest epoch per bank | page of an older epoch |
| page-mask-no-rewrite | mask pass leaves the mask words of an empty page alone | page mask is not the mask of every cycle it covers |
| page-mask-reset-clears-copy | core reset clears the port's copy to 00 | apply busy clear while the core codes another selection |
| page-mask-write-while-busy | staging write accepted while busy | staging copy written while the core can read it |
| page-mask-pass-old-copy | mask pass visit reads the copy in force before the pass | page mask is not the mask of every cycle it covers |
| page-mask-reset-keeps-acknowledge | core reset keeps the acknowledge | liveness "apply busy clears" violated |
| page-mask-apply-while-busy | apply accepted while busy | selection samples never mix two steps |
| page-mask-early-acknowledge | acknowledge set when the selection arrives | apply busy clear while the core codes another selection |
| page-apply-small | the acknowledge fault's configuration without the fault | pass |

The page faults up to page-host-by-key run without mask applies. The mask
faults run at the mask run's size, and the acknowledge fault in a small
liveness configuration in which only a bank's first frame after a reset has
changes (`CHANGE_FRAMES=0`).

## Results

Runs of `make model-link model-page model-murphi-selftest` on the 15-core
build machine, shared with other jobs (load average 3 to 8):

| Run | Threads | States | Rules fired | Time |
|---|---|---|---|---|
| link | 12 | 1,080,564 | 5,862,120 | 3 s |
| page | 12 | 41,612,383 | 199,518,249 | 81 s |
| page-mask | 12 | 30,537,102 | 155,373,612 | 63 s |
| page-drain | 12 | 4,132,531 | 18,747,146 | 57 s |
| page-apply | 12 | 11,079,111 | 57,961,723 | 90 s |
| 22 self-test runs | 1 | 6 to 1,597,844 each | | about 150 s in all |

At a load average of 12 to 20 the four page runs took 149, 90, 60 and 97 s.
With two applies per run the apply liveness run reaches 20,294,643 states
and took 226 s at that load, too close to the limit to keep.

The self-test runs use one thread, so that the first error found does not
depend on thread scheduling.

## Left out

- The second port, more than one bank pair, the lane-to-queue sharing (8
  banks per write queue) and the real word counts, so the write queue depth
  is not checked. By our count a gap or flush pass adds about 6 words per
  bank visit against 4 drain cycles per visit, about 16 words of backlog per
  queue after a pass, plus one visit of up to 8 words.
- Code contents, the prior-cycle store, the coded format, CRC and packet
  layout, and the FLUSH_DONE and link event packets.
- The skid buffer's addresses and Gray codes, which are taken as counts.
- A reset of the sram domain or the bridge domain other than the drain
  restart, register traffic on the bridge, and the timing of the 10 us
  detection, the symbol timer and training.
- Fairness: the liveness checks show that progress is reachable, not that it
  always happens.
- More than one core reset per run, and sequence numbers beyond modulo 4.
- The rest of the frame in progress at an apply, and the wait between the
  first and last visits of a mask pass. Both last one visit in the model.
- The written map, MASK_STAGED, the mask error bits, and the reg and bridge
  resets of the register file, which keep the selection and the
  acknowledge's synchroniser.
- Mask contents and the detector rule. A mask identity names a copy, so two
  periods in which one copy is active are told apart only by the cycles
  coded under the other copy between them.
- The write-to-read timing of the mask copies, which is a delay bound of the
  crossing rather than an order.
