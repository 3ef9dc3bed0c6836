# Coder model and host decoder

The model codes frames exactly as the coder lanes and page stager do and writes the same page and packet words, in coded-format version 2 (6-word page header with the signal mask, 8,000 body bits). The host decoder reads the upstream packet stream back into per-port traces. The model also holds command format 2 with its parser, the TEST and ERROR packets, and the pattern source that a port can select in place of its cable. The testbench compares each bank's code stream with `Coder::code_stream()` bit for bit and the decoded traces with its stimulus, and every compression figure of the project comes from this model. The formats themselves are defined in the specification (cable frame, coded format, page layout and bridge packet sections). This note covers only what the model adds or had to decide.

## Build

`make model-build` compiles with `g++ -std=c++17 -O2 -Wall -Wextra -Werror` into `build/model/`.

| Product | Path |
|---|---|
| Library | `build/model/libwtu.a` (make variable `MODEL_LIB`) |
| Headers | `model/include` (`MODEL_INCLUDE`): `wtu/model.hpp`, `wtu/files.hpp`, `wtu/roundtrip.hpp`, `wtu/c_api.h` |
| Tools | `build/model/bin/` (`MODEL_BIN`) |

`wtu/c_api.h` gives the stimulus, pattern source, command words, coder and decoder as plain C functions on opaque handles, for DPI-C imports (`chandle`, `int`, `int unsigned`, `longint unsigned`). The coder takes masks with `wtu_coder_set_mask()` per bank and applies them with a mask pass in `wtu_coder_mask()`, and `wtu_decoder_mask()` reads the mask in force for a decoded cycle.

`make model-selftest` runs our smoke tests and a short command-check run, and is part of `make test`. `make model-figures` writes the compression table to `build/model/figures/compression.md`, and `make model-command-check` writes the command-check rates to `build/model/figures/command_check.md`. Both are part of `make full`.

## Tools

| Tool | Does |
|---|---|
| `wtu-stim` | activity class, rate, seed and cycle count to a frame file, with optional gap, flush, reset and mask events (`--mask INDEX:noisy\|none\|all\|FILE`, a file of 64 hexadecimal bank masks) |
| `wtu-code` | one or two frame files (port 0, port 1) to a packet stream, optional page dump (`--pages`) and code streams (`--streams`) |
| `wtu-decode` | packet stream to a trace file, fed in chunks of `--chunk` words |
| `wtu-figures` | compression table for each class and rate, with the two thresholds worked out from the page format |
| `wtu-roundtrip` | stimulus to packets to decoder and back, compared with the stimulus, optionally through bridge faults and mask passes (`--masks N`, `--masked`) |
| `wtu-command-check` | rate at which misaligned word pairs pass the command check, against its expected value (`--pairs N`, `--seed N`) |

A frame file holds `F <cycle> <64 words>`, `G <cycle>`, `X` and `M <64 masks>` lines. An `M` line is a mask pass with the given bank masks at that frame boundary. We add `R`, a core reset: both ports start a new epoch and the open pages are lost, as in the hardware, while the masks stay in force. A trace file holds `<port> <cycle> <64 words>` lines, `# gap` between segments and `# epoch <n>` ahead of each epoch. Port 0 comes first, and a `# gap` line belongs to the port of the lines around it. A line `# mask <port> <64 masks>` comes ahead of the first cycle line of that port whose masks differ from the port's last mask line, and the masks are all 0 before the first one. A masked bit of a word is 0 and means that the signal was not traced in that cycle. Readers that skip `#` lines read the words as before. Words and masks are hexadecimal, 16 digits, and cycles 12 digits.

## Stimulus

The testbench can regenerate any stimulus from the class, rate and seed. The PRNG is the xorshift64* generator of the specification, and a seed of 0 is replaced by `0x9E3779B97F4A7C15`. Rates are fractions `p` of 2^20.

- The first frame draws one word per bank, bank 0 first.
- Every later frame XORs a change mask into each bank's previous word.
- A Bernoulli word with fraction `p` is 0 for `p = 0` and all ones for `p = 2^20`. Otherwise we start from 0 and take fraction bits from the lowest set bit up to bit 19, and for each bit we draw a word `r` and set the mask to `mask | r` for a one and `mask & r` for a zero. Each mask bit is then set with probability exactly `p / 2^20`.

| Class | Change mask per frame |
|---|---|
| idle | none |
| toggle | all ones in every bank |
| sparse | one Bernoulli word per bank, bank 0 first |
| edge | Bernoulli words `low` and `high` give bit 0 (from `low` bit b) and bit 63 (from `high` bit b) of bank b; then a Bernoulli word each is ORed into bank 0 and bank 63 |
| hot | one PRNG-chosen signal in bank b when (cycle + b) is a multiple of 4, and a Bernoulli word ORed into bank 63 |
| noisy | one Bernoulli word per bank, bank 0 first, ORed with the bank's three noisy signals |

The noisy signals of bank b are positions (5b + 21k) mod 64 for k = 0, 1, 2 (`noisy_mask(b)`), and they toggle in every cycle. Over the 64 banks they cover every position. Bank 0 has position 0 and bank 17 position 63.

Edge activity puts changes on bank-edge positions and edge banks, and its mixed group sizes close pages at many fill levels, including groups that leave exactly the reserve (counted as `tight_fits`). A gap skips cycle numbers without drawing.

## Decoder

- Packets are judged only once all their words are present, so any chunking gives the same result. A bad type, length or CRC drops the candidate, and the scan resumes at the word after its header.
- Pages are kept per port, epoch and bank and placed in sequence order. A page whose sequence number is behind the next one to place (16-bit serial arithmetic) or already held is a duplicate.
- A page with GAP, or one whose first cycle does not follow the bank's last decoded cycle, starts a new segment. Segment k of a port holds the cycles that segment k of all 64 banks cover.
- Words 4 and 5 of a page give the mask over all its cycles. A masked signal reads 0 in `Segment::words` and has its bit set in `Segment::masks`. The prior word keeps its last coded value, so a signal unmasked after it changed comes back with the change coded in its first unmasked cycle. A SPARSE or LITERAL code that changes a masked signal is a decode error, and the bank stops there.
- A new epoch restarts the port with prior words of 0. Epochs are listed in the order in which their first page arrives, never by 8-bit serial order, in which an epoch 255 core resets later looks older.
- The 8-bit epoch comes back to the same value after 256 core resets. A START page for a bank that already has a START page in the epoch is a duplicate if its first cycle is the same, and otherwise begins a new epoch of that number. A page goes to the newest epoch of its number, unless its packet number shows a page of the older one resent after a bridge reset.
- `last_in_order_packet()` is one less than the lowest page packet number not yet received, counting from 0, so it is `0xFFFFFFFF` before any page. Packets received out of order are remembered, so the value catches up once the gap is filled. A new page numbered behind that point means the ring restarted, and tracking restarts there.

| Stats field | Counts |
|---|---|
| packets | packets with a good CRC |
| pages | page packets kept (duplicates excluded) |
| duplicates | page packets dropped as duplicates |
| truncated | candidates dropped for a bad type, length or CRC |
| crc_errors | candidates dropped for a bad CRC (also in truncated) |
| events | LINK_EVENT and FLUSH_DONE packets |
| registers, skipped_words, bad_pages, decode_errors, discontinuities | added fields, see the header |
| test_packets, test_bad, test_missing | TEST packets, those with a wrong payload, sequence numbers skipped within bursts |
| error_packets | ERROR packets |

TEST and ERROR packets never reach the page decoding or the ACK value. A TEST packet's payload is compared with the walking patterns of its sequence number and counted good or bad in its burst (`test_bursts()`), which also lists the skipped sequence numbers. A sequence number that is not above the last one received begins a new burst, which starts with a gap if its first packets were lost. If a new burst loses every packet up to a number above the last one of the burst before, we read it as that burst going on after a gap. ERROR packets go to `events()` with their payload, the command-format version and the rejected word, in the order in which they arrive.

## Commands

`command_words()` writes format 2 (check, op, 12-bit address, then the data word), and `command_valid()` passes a pair whose check matches and whose op is 1 or 2. The check is CRC-16/CCITT-FALSE over word 0 [15:0] and the data word, most significant byte first, so "123456789" gives 0x29B1. `CommandParser` takes the downstream words one at a time and gives each completed pair as a command or as an ERROR entry with the rejected first word. After a failed pair it holds the second word as the next first word, so a lost word costs one ERROR entry and the commands after it are executed as sent.

`wtu-command-check` measures how often misaligned pairs pass. It drives random commands through the parser and, every 4 to 7 words, drops a word or puts in a stale format 1 word (sync 0x5A, op 1 or 2), half of them with 1 or 2 in [15:12] as well. Each pair is classed by its first word, and each row gives the rate of the check alone and of the check with a valid op, a 95 % Clopper-Pearson interval, and the 99.9 % acceptance interval of the exact binomial at the expected rate. The run fails if any count lies outside its acceptance interval or if an aligned command is not executed. `--plant` ignores check bit 15, which doubles the rates, and the self-test requires that run to fail. With `--pairs 16777216` and seed 1 it judges 138 million commands in about 11 s.

| First word of the pair | Pairs | Check passed | Rate | Expected | With valid op | Rate | Expected |
|---|---|---|---|---|---|---|---|
| data word (its first word lost) | 25,166,820 | 412 | 1.64e-5 | 2^-16 = 1.53e-5 | 47 | 1.87e-6 | 2^-16 x 2/16 = 1.91e-6 |
| first word (its data word lost) | 25,167,472 | 414 | 1.65e-5 | 2^-16 | 414 | 1.65e-5 | 2^-16 |
| stale format 1 word | 16,777,216 | 258 | 1.54e-5 | 2^-16 | 37 | 2.21e-6 | 2^-16 x 2/16 |
| stale format 1 word, [15:12] 1 or 2 | 16,782,120 | 253 | 1.51e-5 | 2^-16 | 253 | 1.51e-5 | 2^-16 |

Every count lies inside its 99.9 % acceptance interval. A first word whose data word was lost always holds a valid op, so its pairs pass as often as the check alone, and so do stale words that hold 1 or 2 in [15:12].

## Pattern source

`source_word()` gives the word of a bank in a cycle from the seed, profile and sparse count, and `PatternSource` gives the frames from the base cycle on, so the testbench can compare decoded cycles of a port in source mode with the model. The profile and count are taken as written to SOURCE_CONTROL, so profiles 5 to 7 give idle words, a count of 0 gives idle words and counts above 8 act as 8. `source_key()`, `source_background()`, `source_generator()` and `source_select()` expose the steps of the generator for unit testbenches. Cycle numbers wrap at 2^48, and the pacing and switching of the source belong to the RTL alone.

## Choices

- `Decoder::Stats` is declared ahead of `stats()`, because C++ does not allow a type to be defined in a return type. Its six leading fields are as specified, and the rest are added at the end.
- `Coder::frame()` takes the cycle number from the frame and does not check it. A page opened by a fill takes its first cycle from its first group, and a page opened by a pass takes it from the pass.
- A gap, flush or mask pass emits the pending run without the reserve test, since the reserve left room for it. A flush before any frame closes nothing, and its FLUSH_DONE packet reports cycle 0.
- A bank's header is written with its first group or by a gap pass, and every later page opens with its header written. `Coder::mask()` before either only sets the masks, which is how a new `Coder` of the next epoch takes over the masks of the old one.
- `CoderStats` counts the pages that mask passes close (`mask_closes`) and the open pages whose words 4 and 5 they rewrite (`mask_rewrites`).
- `wtu-figures` counts a whole 256-word page per page against the SRAM limit and the trimmed packet against the bridge, and its noisy rows use 0.5 % sparse activity, once unmasked and once with the noisy signals masked from the start. Their toggle counts include the masked signals.
- `Coder::set_recording(false)` stops recording code streams, which long figure runs need.
