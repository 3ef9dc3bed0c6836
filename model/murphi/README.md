# Protocol models

We check two protocols in Murphi with rumur before their RTL is written. The
link model covers one cable port from the emulator to the core's reads of the
skid buffer. The page model follows one port's bank pair cycle by cycle from
admission through the page stager, the flush reader, the ring and the drain
to the host. Each model states its sizes as constants at the top, and the
`BREAK` constant plants the faults that the self-test expects to be caught.

| Target | Runs | In |
|---|---|---|
| `make model-link` | link model, safety, deadlock and liveness | `make model` |
| `make model-page` | page model with a core reset, then the smaller drain liveness run | `make model` |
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

Checks:

- no word lands in a page half that is queued, being flushed or free, and
  the flush reader reads only queued halves
- opening a page never finds the other half in use (no third half)
- no coder state is read before its write-back
- at most one half of a bank is queued at a time
- each bank's pages reach the host in sequence order, none lost or
  repeated, and every epoch starts at sequence 0
- no queue overflows, and no deadlock (stuttering check)
- in the drain run, from every reachable state the ring, the flush queues
  and the stager can empty (rumur `liveness`)

The drain liveness proof takes most of the run time, so it runs with no core
reset and with sequence numbers modulo 2, and the main run carries the
property switched off (`CHECK_DRAIN=0`).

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

## Results

Runs of `make model-link model-page model-murphi-selftest` on the 15-core
build machine:

| Run | Threads | States | Rules fired | Time |
|---|---|---|---|---|
| link | 12 | 1,080,564 | 5,862,120 | 5 s |
| page | 12 | 41,608,904 | 199,506,328 | 77 s |
| page-drain | 12 | 4,132,524 | 18,747,136 | 54 s |
| 14 self-test runs | 1 | 9 to 1,784,098 each | | about 90 s in all |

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
