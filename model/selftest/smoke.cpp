#include <algorithm>
#include <cstdio>
#include <cstring>
#include <sstream>
#include <string>
#include <vector>

#include "wtu/c_api.h"
#include "wtu/files.hpp"
#include "wtu/model.hpp"
#include "wtu/roundtrip.hpp"

namespace {

int failures = 0;

void check(bool condition, const std::string& what) {
  if (!condition) {
    std::printf("FAIL %s\n", what.c_str());
    ++failures;
  }
}

std::vector<bool> bits_of(uint64_t value, int width) {
  std::vector<bool> bits;
  for (int i = 0; i < width; ++i) bits.push_back((value >> i) & 1);
  return bits;
}

std::vector<bool> join(std::initializer_list<std::vector<bool>> parts) {
  std::vector<bool> all;
  for (const auto& part : parts) all.insert(all.end(), part.begin(), part.end());
  return all;
}

wtu::Frame frame_of(uint64_t cycle, uint64_t bank0 = 0) {
  wtu::Frame frame{cycle, {}};
  frame.bank[0] = bank0;
  return frame;
}

// CRC AND FRAMES
void test_frames() {
  const char* text = "123456789";
  check(wtu::crc32(reinterpret_cast<const uint8_t*>(text), std::strlen(text)) == 0xCBF43926u, "crc32 check value");
  check(wtu::crc32(reinterpret_cast<const uint8_t*>(text + 4), 5, wtu::crc32(reinterpret_cast<const uint8_t*>(text), 4)) ==
            0xCBF43926u, "crc32 continued");

  wtu::Stimulus stimulus(wtu::Activity::Sparse, wtu::rate_fraction(5), 7, 0x123456789ABCull);
  wtu::Frame frame = stimulus.next();
  auto beats = wtu::frame_beats(frame);
  wtu::Frame parsed;
  check(beats[0] >> 56 == 0xD2 && (beats[0] & wtu::kCycleMask) == 0x123456789ABCull, "header beat");
  check(beats[65] >> 32 == 0x3CA55AC3u, "check marker");
  check(wtu::parse_frame_beats(beats, &parsed) && parsed.bank == frame.bank, "frame beats parse");
  beats[17] ^= uint64_t(1) << 40;
  check(!wtu::parse_frame_beats(beats, &parsed), "flipped payload bit is caught");
  check(wtu::training_beat(0) == 0x6666666666666666ull && wtu::training_beat(3) == 0xFFFFFFFFFFFFFFFFull,
        "training beats");

  wtu::Prng prng(1);
  uint64_t first = prng.next();
  check(first == 0x47E4CE4B896CDD1Dull, "xorshift64* first draw");
}

// CODE WORDS
void test_codes() {
  wtu::Coder coder(1, 3);
  coder.frame(frame_of(100, 0));                       // forced literal of a zero word
  coder.frame(frame_of(101, uint64_t(1) << 5));        // SPARSE {5}
  for (uint64_t c = 102; c < 118; ++c) coder.frame(frame_of(c, uint64_t(1) << 5));
  coder.frame(frame_of(118, (uint64_t(1) << 5) | (uint64_t(1) << 63)));  // SHORT_RUN 16, SPARSE {63}
  for (uint64_t c = 119; c < 136; ++c) coder.frame(frame_of(c, (uint64_t(1) << 5) | (uint64_t(1) << 63)));
  coder.frame(frame_of(136, ~uint64_t(0)));            // LONG_RUN 17, LITERAL of 62 changes

  std::vector<bool> want = join({bits_of(3, 2), bits_of(0, 64),
                                 bits_of(2, 2), bits_of(0, 3), bits_of(5, 6),
                                 bits_of(0, 2), bits_of(15, 4), bits_of(2, 2), bits_of(0, 3), bits_of(63, 6),
                                 bits_of(1, 2), bits_of(16, 16),
                                 bits_of(3, 2), bits_of(~((uint64_t(1) << 5) | (uint64_t(1) << 63)), 64)});
  check(coder.code_stream(0) == want, "bank 0 code words");
  check(coder.code_stream(1).size() == 66 && coder.pending_run(1) == 36, "bank 1 literal then a pending run");

  coder.flush();
  auto pages = coder.take_pages();
  check(pages.size() == 64, "flush closes every bank");
  wtu::PageHeader h = wtu::page_header(pages[0]);
  check(h.bank == 0 && h.port == 1 && h.epoch == 3 && h.sequence == 0 && h.first_cycle == 100 && h.start &&
            !h.gap && h.flush && h.used == int(want.size()),
        "page header after flush");
  check(wtu::page_body_bits(pages[0]) == want, "page body holds the codes");
  int words = wtu::kHeaderWords + wtu::page_body_words(h.used);
  bool zero_tail = true;
  for (int w = words; w < wtu::kPageWords; ++w) zero_tail = zero_tail && pages[0][w] == 0;
  check(zero_tail, "words past the body are zero");
  check(wtu::page_packet(9, pages[0]).size() == size_t(words + 3), "trimmed page packet");

  // Flush again with nothing new: every bank is empty with no run, so nothing closes.
  coder.flush();
  check(coder.take_pages().empty(), "flush leaves empty banks alone");
  // A gap on an empty page rewrites its header and closes nothing.
  coder.gap(500);
  check(coder.take_pages().empty(), "gap on empty pages closes nothing");
  wtu::PageHeader open = wtu::page_header(coder.open_page(0));
  check(open.gap && open.first_cycle == 500 && open.sequence == 1 && !open.start, "gap rewrites the open header");
}

// RUN LIMIT
void test_run_max() {
  wtu::Coder coder(0, 0);
  coder.frame(frame_of(0));
  for (uint64_t c = 1; c <= 65536; ++c) coder.frame(frame_of(c));
  check(coder.pending_run(0) == 0 && coder.code_stream(0).size() == 66 + 18, "run of 65536 emitted at once");
  coder.frame(frame_of(65537));
  coder.gap(70000);
  auto pages = coder.take_pages();
  std::vector<bool> want = join({bits_of(3, 2), bits_of(0, 64), bits_of(1, 2), bits_of(65535, 16),
                                 bits_of(0, 2), bits_of(0, 4)});
  check(pages.size() == 64 && wtu::page_body_bits(pages[0]) == want, "gap pass emits the pending run");
}

// PAGE FILL
// 120 literals (7920 bits) and five one-change SPARSE codes (11 bits each) give 7975 bits.
// A two-change SPARSE (17 bits) would then leave 8 bits, less than the reserve, so it opens
// the next page.
void test_fill() {
  wtu::Coder coder(0, 0);
  uint64_t word = 0;
  for (uint64_t c = 0; c < 120; ++c) {
    word = c & 1 ? 0 : ~uint64_t(0);
    coder.frame(frame_of(c, word));
  }
  for (uint64_t c = 120; c < 125; ++c) coder.frame(frame_of(c, word ^= 1));
  check(coder.take_pages().empty() && coder.used_bits(0) == 7975, "page holds 7975 bits");
  coder.frame(frame_of(125, word ^= 6));
  auto pages = coder.take_pages();
  check(pages.size() == 1 && wtu::page_header(pages[0]).used == 7975, "fill close keeps the reserve");
  check(coder.used_bits(0) == 17 && coder.half(0) == 1 && coder.sequence(0) == 1, "next page opened");
  wtu::PageHeader open = wtu::page_header(coder.open_page(0));
  check(open.first_cycle == 125 && !open.start, "opening group sets first cycle");
}

// DECODER CHUNKING
void test_chunking() {
  wtu::Uploader uploader;
  wtu::Stimulus stimulus(wtu::Activity::Edge, wtu::rate_fraction(20), 3, 50);
  for (int c = 0; c < 3000; ++c) uploader.event(c & 1, {wtu::StreamEvent::kFrame, stimulus.next(), 0});
  uploader.finish();
  std::vector<uint32_t> words = uploader.take_words();
  wtu::Decoder whole, single;
  whole.feed(words.data(), words.size());
  for (uint32_t word : words) single.feed(&word, 1);
  for (int port = 0; port < 2; ++port) {
    auto a = whole.trace(port), b = single.trace(port);
    check(a.size() == 1 && b.size() == 1 && a[0].segments.size() == 1 && b[0].segments.size() == 1 &&
              a[0].segments[0].words == b[0].segments[0].words,
          "decoding does not depend on chunking");
  }
  check(whole.last_in_order_packet() == uploader.pages_sent() - 1, "ACK value after an in-order stream");
  check(whole.stats().events == 2, "two FLUSH_DONE packets");
}

// SEQUENCE WRAP
// A flush after every frame closes a page per bank per cycle, so 65,836 frames take every
// bank's sequence number past 65535. Pages of a cycle arrive in reverse bank order, and
// each cycle a page from 200 cycles back is sent again.
void test_sequence_wrap() {
  wtu::Coder coder(0, 7);
  wtu::Decoder decoder;
  wtu::Stimulus stimulus(wtu::Activity::Sparse, wtu::rate_fraction(1), 5, 0);
  std::vector<wtu::Frame> frames;
  std::vector<std::vector<uint32_t>> sent;
  const size_t count = 65536 + 300;
  for (size_t c = 0; c < count; ++c) {
    frames.push_back(stimulus.next());
    coder.frame(frames.back());
    coder.flush();
    auto pages = coder.take_pages();
    for (auto page = pages.rbegin(); page != pages.rend(); ++page) {
      sent.push_back(wtu::page_packet(uint32_t(sent.size()), *page));
      decoder.feed(sent.back().data(), sent.back().size());
    }
    if (c >= 200) {
      const auto& again = sent[sent.size() - 200 * 64];
      decoder.feed(again.data(), again.size());
    }
  }
  auto traces = decoder.trace(0);
  bool equal = traces.size() == 1 && traces[0].segments.size() == 1 && traces[0].segments[0].words.size() == count;
  for (size_t c = 0; equal && c < count; ++c) equal = traces[0].segments[0].words[c] == frames[c].bank;
  check(coder.sequence(0) == 300, "sequence numbers wrapped");
  check(equal, "trace across the sequence wrap");
  check(decoder.stats().duplicates == count - 200 && decoder.held_pages() == 0, "resent pages dropped across the wrap");
  check(decoder.last_in_order_packet() == sent.size() - 1, "ACK across the wrap");
}

// C ENTRY POINTS
void test_c_api() {
  void* stim = wtu_stim_new(3, wtu::rate_fraction(10), 9, 40);
  void* coder = wtu_coder_new(1, 2);
  wtu::Stimulus stimulus(wtu::Activity::Edge, wtu::rate_fraction(10), 9, 40);
  wtu::Coder reference(1, 2);
  wtu::Uploader uploader(2);
  bool same_frames = true;
  for (int c = 0; c < 500; ++c) {
    wtu_stim_next(stim);
    wtu::Frame frame = stimulus.next();
    same_frames = same_frames && wtu_stim_cycle(stim) == frame.cycle && wtu_stim_beat(stim, 65) == wtu::frame_beats(frame)[65];
    for (int bank = 0; bank < wtu::kBanks; ++bank) wtu_coder_set_word(coder, bank, wtu_stim_word(stim, bank));
    wtu_coder_frame(coder, wtu_stim_cycle(stim));
    reference.frame(frame);
    uploader.event(1, {wtu::StreamEvent::kFrame, frame, 0});
  }
  uploader.finish();
  check(same_frames, "C stimulus matches");
  bool same_stream = true;
  for (int bank = 0; bank < wtu::kBanks; ++bank) {
    const auto& want = reference.code_stream(bank);
    same_stream = same_stream && wtu_coder_stream_length(coder, bank) == want.size();
    for (size_t i = 0; same_stream && i < want.size(); ++i) same_stream = wtu_coder_stream_bit(coder, bank, i) == want[i];
  }
  check(same_stream, "C coder streams match");

  void* decoder = wtu_decoder_new();
  for (uint32_t word : uploader.take_words()) wtu_decoder_feed(decoder, word);
  wtu_decoder_refresh(decoder);
  check(wtu_decoder_segments(decoder, 1) == 1 && wtu_decoder_segment_first(decoder, 1, 0) == 40 &&
            wtu_decoder_segment_cycles(decoder, 1, 0) == 500 && wtu_decoder_word(decoder, 1, 0, 499, 63) == wtu_stim_word(stim, 63),
        "C decoder trace");
  wtu_decoder_free(decoder);
  wtu_coder_free(coder);
  wtu_stim_free(stim);

  // Every activity class reaches the model, and an unknown one is refused
  check(wtu_stim_new(6, 0, 1, 0) == nullptr && wtu_stim_new(-1, 0, 1, 0) == nullptr, "C stimulus refuses an unknown activity");
  void* hot = wtu_stim_new(4, wtu::rate_fraction(10), 3, 0);
  wtu::Stimulus hot_reference(wtu::Activity::Hot, wtu::rate_fraction(10), 3, 0);
  bool same_hot = hot != nullptr;
  for (int c = 0; same_hot && c < 50; ++c) {
    wtu_stim_next(hot);
    wtu::Frame frame = hot_reference.next();
    for (int bank = 0; bank < wtu::kBanks; ++bank) same_hot = same_hot && wtu_stim_word(hot, bank) == frame.bank[bank];
  }
  check(same_hot, "C stimulus of the hot activity matches");
  if (hot != nullptr) wtu_stim_free(hot);
}

// COMMANDS
// Expected words come from a bitwise CRC-16/CCITT-FALSE written apart from the model.
void test_commands() {
  const char* text = "123456789";
  check(wtu::crc16_ccitt(reinterpret_cast<const uint8_t*>(text), 9) == 0x29B1, "crc16 check value");
  check(wtu::command_words(1, 0x00E, 5) == std::vector<uint32_t>{0x8B99100Eu, 5} &&
            wtu::command_words(2, 0x001, 0) == std::vector<uint32_t>{0x91492001u, 0} &&
            wtu::command_words(1, 0x017, 0x12345678u)[0] == 0xC3361017u &&
            wtu::command_words(2, 0xFFF, 0xFFFFFFFFu)[0] == 0x3D7B2FFFu,
        "command words with their check");
  check(wtu::command_words(2, 0x000, 0)[0] == 0x3B182000u && wtu::command_words(1, 0x009, 0x12345678u)[0] == 0x08C41009u,
        "example commands of the interface specification");
  check(wtu::kVersion == 0x0202, "version register value");

  // A flipped bit in either word fails the pair, and so does a good check with a bad op
  const auto command = wtu::command_words(1, 0x017, 0x12345678u);
  bool caught = wtu::command_valid(command[0], command[1]);
  for (int bit = 0; bit < 64; ++bit) {
    uint32_t word0 = command[0] ^ (bit < 32 ? 1u << bit : 0), word1 = command[1] ^ (bit < 32 ? 0 : 1u << (bit - 32));
    caught = caught && !wtu::command_valid(word0, word1);
  }
  check(caught, "every single-bit error fails the check");
  bool ops = true;
  for (int op = 0; op < 16; ++op) {
    const auto words = wtu::command_words(op, 0x123, 0xCAFEF00Du);
    ops = ops && wtu::command_check(words[0], words[1]) == words[0] >> 16 &&
          wtu::command_valid(words[0], words[1]) == (op == 1 || op == 2);
  }
  check(ops, "only ops 1 and 2 pass");

  // One-word move: a stale first word and a lost first word each give one ERROR entry
  std::vector<uint32_t> words = wtu::command_words(1, 0x00E, 5);
  words.push_back(0x5A100002u);
  for (uint32_t word : wtu::command_words(2, 0x001, 0)) words.push_back(word);
  words.push_back(wtu::command_words(1, 0x017, 0x12345678u)[1]);
  for (uint32_t word : wtu::command_words(1, 0x00E, 5)) words.push_back(word);
  words.push_back(0x77u);
  const auto entries = wtu::parse_commands(words);
  auto is_command = [](const wtu::CommandEntry& e, int op, uint16_t address, uint32_t data) {
    return !e.error && e.op == op && e.address == address && e.data == data;
  };
  check(entries.size() == 5 && is_command(entries[0], 1, 0x00E, 5) && entries[1].error &&
            entries[1].first_word == 0x5A100002u && is_command(entries[2], 2, 0x001, 0) && entries[3].error &&
            entries[3].first_word == 0x12345678u && is_command(entries[4], 1, 0x00E, 5),
        "parser entries with the one-word move");
  wtu::CommandParser parser;
  wtu::CommandEntry entry;
  for (uint32_t word : words) parser.push(word, &entry);
  check(parser.holding() && parser.held() == 0x77u, "last word held");

  // Format 1 host: every word but the last is rejected
  const auto old = wtu::parse_commands({0x5A20000Eu, 0, 0x5A100009u, 0xABCDu});
  check(old.size() == 3 && old[0].error && old[0].first_word == 0x5A20000Eu && old[1].error && old[1].first_word == 0 &&
            old[2].error && old[2].first_word == 0x5A100009u,
        "format 1 commands rejected");

  check(wtu_command_word0(2, 0xFFF, 0xFFFFFFFFu) == 0x3D7B2FFFu && wtu_command_check(0x3D7B2FFFu, 0xFFFFFFFFu) == 0x3D7B &&
            wtu_command_valid(0x3D7B2FFFu, 0xFFFFFFFFu) == 1 && wtu_command_valid(0x3D7B2FFFu, 0xFFFFFFFEu) == 0,
        "C command entry points");
}

// TEST AND ERROR PACKETS
// Four bursts go between the pages of a stream: the first loses packets 4 and 5 to a bad
// CRC, the second has a wrong payload in packet 2, the third loses its packets 0 to 2, and
// the fourth loses 0 to 6, so that it starts at the number on which the third ended.
void test_test_packets() {
  check(wtu::test_word(0, 0) == 1 && wtu::test_word(0, 1) == 0xFFFFFFFDu && wtu::test_word(7, 2) == 0x40000000u &&
            wtu::test_word(8, 3) == 0xFFFFFFF7u,
        "walking patterns");
  const auto error = wtu::error_packet(0x5A100002u);
  check(error.size() == 5 && error[0] == 0xA5600002u && error[1] == 0 && error[2] == 2 && error[3] == 0x5A100002u,
        "ERROR packet words");

  wtu::Uploader uploader;
  wtu::Stimulus stimulus(wtu::Activity::Sparse, wtu::rate_fraction(10), 21, 0);
  for (int c = 0; c < 2000; ++c) uploader.event(c & 1, {wtu::StreamEvent::kFrame, stimulus.next(), 0});
  uploader.finish();
  const auto packets = uploader.packets();

  std::vector<std::vector<uint32_t>> extra;
  for (uint32_t t = 0; t < 10; ++t) {
    extra.push_back(wtu::test_packet(t));
    if (t == 4 || t == 5) extra.back()[3] ^= 1;
  }
  extra.push_back(wtu::error_packet(0x5A100002u));
  for (uint32_t t = 0; t < 6; ++t) {
    extra.push_back(wtu::test_packet(t));
    if (t == 2) {
      extra.back()[2] = 0;
      extra.back().back() = wtu::crc32_words(extra.back().data(), extra.back().size() - 1);
    }
  }
  for (uint32_t t = 3; t < 8; ++t) extra.push_back(wtu::test_packet(t));
  for (uint32_t t = 7; t < 9; ++t) extra.push_back(wtu::test_packet(t));
  extra.push_back(wtu::error_packet(0xA5100006u));

  std::vector<uint32_t> clean, mixed;
  for (size_t i = 0; i < packets.size(); ++i) {
    clean.insert(clean.end(), packets[i].begin(), packets[i].end());
    mixed.insert(mixed.end(), packets[i].begin(), packets[i].end());
    for (size_t k = i * extra.size() / packets.size(); k < (i + 1) * extra.size() / packets.size(); ++k)
      mixed.insert(mixed.end(), extra[k].begin(), extra[k].end());
  }
  wtu::Decoder plain, decoder;
  plain.feed(clean.data(), clean.size());
  for (size_t at = 0; at < mixed.size(); at += 7) decoder.feed(mixed.data() + at, std::min<size_t>(7, mixed.size() - at));

  bool same = true;
  for (int port = 0; port < 2; ++port) {
    auto a = plain.trace(port), b = decoder.trace(port);
    same = same && a.size() == 1 && b.size() == 1 && a[0].segments.size() == b[0].segments.size() &&
           a[0].segments[0].words == b[0].segments[0].words;
  }
  check(same, "TEST and ERROR packets leave the traces alone");
  check(decoder.last_in_order_packet() == uploader.pages_sent() - 1 && decoder.stats().pages == plain.stats().pages,
        "TEST and ERROR packets leave the ACK value alone");

  const auto stats = decoder.stats();
  const auto& bursts = decoder.test_bursts();
  check(stats.test_packets == 21 && stats.test_bad == 1 && stats.test_missing == 12 && stats.error_packets == 2 &&
            stats.events == 2 && stats.crc_errors == 2,
        "TEST and ERROR packet counts");
  check(bursts.size() == 4 && bursts[0].good == 8 && bursts[0].bad == 0 &&
            bursts[0].gaps == std::vector<std::pair<uint32_t, uint32_t>>{{4, 2}} && bursts[1].good == 5 &&
            bursts[1].bad == 1 && bursts[1].gaps.empty() && bursts[2].first == 3 && bursts[2].last == 7 &&
            bursts[2].missing == 3 && bursts[2].gaps == std::vector<std::pair<uint32_t, uint32_t>>{{0, 3}} &&
            bursts[3].first == 7 && bursts[3].good == 2 && bursts[3].missing == 7,
        "TEST bursts, their gaps and bad payloads");
  std::vector<uint32_t> rejected;
  for (const auto& event : decoder.events())
    if (event.type == wtu::kPacketError && event.payload.size() == 2 && event.payload[0] == 2)
      rejected.push_back(event.payload[1]);
  check(rejected == std::vector<uint32_t>{0x5A100002u, 0xA5100006u}, "ERROR packets keep the rejected words in order");

  void* host = wtu_decoder_new();
  for (uint32_t word : mixed) wtu_decoder_feed(host, word);
  int last = wtu_decoder_events(host) - 1;
  check(wtu_decoder_stat(host, 11) == 21 && wtu_decoder_stat(host, 12) == 1 && wtu_decoder_stat(host, 13) == 12 &&
            wtu_decoder_stat(host, 14) == 2 && last >= 0 && wtu_decoder_event_type(host, last) == wtu::kPacketError &&
            wtu_decoder_event_word(host, last, 1) == 0xA5100006u && wtu_decoder_test_bursts(host) == 4 &&
            wtu_decoder_test_burst(host, 1, 1) == 1 && wtu_decoder_test_burst(host, 2, 3) == 3,
        "C decoder TEST and ERROR figures");
  wtu_decoder_free(host);
}

// PATTERN SOURCE
// Expected words come from a reading of the generator written apart from the model.
void test_source() {
  struct Vector { uint32_t seed; int profile, count; uint64_t cycle; int bank; uint64_t word; };
  const Vector vectors[] = {
      {0, 0, 0, 0, 0, 0x000000009E3779B9ull},
      {0, 4, 0, 0, 0, 0x2ECB1F2C454A224Dull},
      {1, 4, 0, 1, 0, 0x91B5963F0E3E61C1ull},
      {0x12345678, 4, 0, 0x123456789ABCull, 63, 0x105E17D66D69E0B0ull},
      {0xDEADBEEF, 1, 1, 1, 5, 0xDBA8BBE8459FC253ull},
      {0xDEADBEEF, 1, 3, 7, 17, 0x8FBCAFFE518BDE67ull},
      {0xDEADBEEF, 1, 8, 0xFFFFFFFFFFFFull, 63, 0xA18291F07B85FCE9ull},
      {0xDEADBEEF, 1, 12, 3, 0, 0xFE2DAEED489EE75Eull},
      {0xDEADBEEF, 1, 0, 3, 0, 0xDEADBEEF409AC756ull},
      {0xCAFEF00D, 2, 0, 1, 40, 0x62D6D8257CE1A19Dull},
      {0xCAFEF00D, 3, 0, 1, 40, 0x1D2927DA831E5E63ull},
      {0xCAFEF00D, 6, 5, 1, 40, 0xE2D6D8257CE1A19Cull},
  };
  bool match = true;
  for (const Vector& v : vectors)
    match = match && wtu::source_word({v.seed, v.profile, v.count, 0}, v.cycle, v.bank) == v.word &&
            wtu_source_word(v.seed, v.profile, v.count, v.cycle, v.bank) == v.word;
  check(match, "source words against the reference vectors");

  // Sparse: exactly N signals of every bank change in every cycle
  bool exact = true;
  for (int count = 0; count <= 15; ++count) {
    wtu::SourceConfig config{0x0BADCAFEu + uint32_t(count), wtu::kSourceSparse, count, 0xFFFFFFFFFFF0ull};
    wtu::PatternSource source(config);
    wtu::Frame before = source.next();
    for (int c = 0; c < 40; ++c) {
      wtu::Frame frame = source.next();
      for (int bank = 0; bank < wtu::kBanks; ++bank)
        exact = exact && __builtin_popcountll(frame.bank[bank] ^ before.bank[bank]) == std::min(count, 8);
      before = frame;
    }
  }
  check(exact, "sparse source changes N signals per bank and cycle");

  // Frames from the base on, the same through the C entry points
  wtu::SourceConfig config{0x600DF00Du, wtu::kSourceRandomLiteral, 0, 0xFFFFFFFFFFFEull};
  wtu::PatternSource source(config);
  void* handle = wtu_source_new(config.seed, config.profile, config.count, config.base);
  bool ordered = true;
  const uint64_t cycles[] = {0xFFFFFFFFFFFEull, 0xFFFFFFFFFFFFull, 0, 1};
  for (uint64_t cycle : cycles) {
    wtu::Frame frame = source.next();
    wtu_source_next(handle);
    ordered = ordered && frame.cycle == cycle && wtu_source_cycle(handle) == cycle;
    for (int bank = 0; bank < wtu::kBanks; ++bank)
      ordered = ordered && frame.bank[bank] == wtu::source_generator(config.seed, cycle, bank) &&
                wtu_source_bank(handle, bank) == frame.bank[bank];
  }
  wtu_source_free(handle);
  check(ordered, "source frames step from the base and wrap at 2^48");
}

// ROUND TRIPS
void test_round_trips() {
  struct Case { wtu::Activity activity; double rate; uint64_t cycles; };
  const Case cases[] = {{wtu::Activity::Idle, 0, 140000},  {wtu::Activity::Sparse, 0.1, 20000},
                        {wtu::Activity::Sparse, 3, 6000},  {wtu::Activity::Toggle, 100, 3000},
                        {wtu::Activity::Edge, 1, 20000},   {wtu::Activity::Edge, 30, 6000}};
  uint64_t tight_fits = 0;
  for (const Case& c : cases) {
    for (uint64_t seed = 1; seed <= 2; ++seed) {
      wtu::RoundTripOptions options;
      options.activity = c.activity;
      options.fraction = wtu::rate_fraction(c.rate);
      options.cycles = c.cycles;
      options.seed = seed;
      bool idle = c.activity == wtu::Activity::Idle;
      options.gaps = idle ? 0 : 2;
      options.flushes = idle ? 0 : 2;
      options.resets = seed == 2 && !idle ? 1 : 0;
      options.faults = true;
      wtu::RoundTripResult result = wtu::round_trip(options);
      check(result.ok, std::string("round trip ") + wtu::activity_name(c.activity) + " " + std::to_string(c.rate) +
                           "%: " + result.message);
      tight_fits += result.coder[0].tight_fits + result.coder[1].tight_fits;
      if (c.activity == wtu::Activity::Idle) check(result.coder[0].run_max > 0, "idle reaches the run limit");
    }
  }
  check(tight_fits > 0, "some group fills a page exactly to the reserve");

  // Planted fault: one page body bit flipped under a good CRC must break the round trip.
  wtu::RoundTripOptions bad;
  bad.activity = wtu::Activity::Sparse;
  bad.fraction = wtu::rate_fraction(1);
  bad.cycles = 2000;
  bad.corrupt_page = 5;
  check(!wtu::round_trip(bad).ok, "corrupted page is detected");
}

// MASKED DETECTOR
// Bank 0 masks signals 4..7 from the start. The forced literal carries 0x0F, the change of
// signals 4 and 5 in cycle 1 is dropped, and once unmasked in cycle 3 it is coded as a change
// against the last coded value.
void test_mask_detector() {
  wtu::Coder coder(0, 1);
  wtu::Masks masks{};
  masks[0] = 0xF0;
  coder.mask(masks);
  check(coder.take_pages().empty() && coder.signal_mask(0) == 0xF0 && coder.signal_mask(1) == 0 &&
            coder.stats().mask_closes == 0 && coder.stats().mask_rewrites == 0,
        "mask before the first frame only sets the masks");
  std::vector<wtu::Page> pages;
  auto take = [&]() {
    for (const wtu::Page& page : coder.take_pages()) pages.push_back(page);
  };
  coder.frame(frame_of(0, 0xFF));
  coder.frame(frame_of(1, 0x3F));
  coder.frame(frame_of(2, 0x3E));
  coder.mask(wtu::Masks{});
  take();
  check(pages.size() == 64 && coder.stats().mask_closes == 64, "mask pass closes every bank with codes or a run");
  coder.frame(frame_of(3, 0x3E));
  coder.flush();
  take();

  std::vector<bool> want = join({bits_of(3, 2), bits_of(0x0F, 64), bits_of(0, 2), bits_of(0, 4), bits_of(2, 2),
                                 bits_of(0, 3), bits_of(0, 6), bits_of(2, 2), bits_of(1, 3), bits_of(4, 6),
                                 bits_of(5, 6)});
  check(coder.code_stream(0) == want, "masked bank code words");
  wtu::PageHeader closed = wtu::page_header(pages[0]);
  check(closed.bank == 0 && closed.mask_pass && !closed.flush && closed.mask == 0xF0 && closed.used == 83 &&
            closed.first_cycle == 0 && closed.reserved_zero && pages[0][4] == 0xF0 && pages[0][5] == 0,
        "page closed by the mask pass keeps its mask");
  wtu::PageHeader idle = wtu::page_header(pages[1]);
  check(idle.bank == 1 && idle.mask_pass && idle.mask == 0 && idle.used == 66 + 6, "idle bank closed with its run");
  wtu::PageHeader next = wtu::page_header(pages[64]);
  check(next.bank == 0 && next.first_cycle == 3 && next.flush && !next.mask_pass && next.mask == 0 && next.sequence == 1,
        "page after the mask pass");

  wtu::Decoder decoder;
  for (size_t i = 0; i < pages.size(); ++i) {
    auto packet = wtu::page_packet(uint32_t(i), pages[i]);
    decoder.feed(packet.data(), packet.size());
  }
  auto traces = decoder.trace(0);
  bool shape = traces.size() == 1 && traces[0].segments.size() == 1 && traces[0].segments[0].words.size() == 4 &&
               traces[0].segments[0].masks.size() == 4;
  check(shape, "masked trace shape");
  if (shape) {
    const wtu::Segment& segment = traces[0].segments[0];
    const uint64_t words[] = {0x0F, 0x0F, 0x0E, 0x3E}, mask[] = {0xF0, 0xF0, 0xF0, 0};
    bool same = decoder.stats().decode_errors == 0;
    for (int c = 0; c < 4; ++c)
      same = same && segment.words[c][0] == words[c] && segment.masks[c][0] == mask[c] && segment.words[c][1] == 0 &&
             segment.masks[c][1] == 0;
    check(same, "masked signals read 0 and are reported masked for their pages' cycles");
  }

  // A change of a masked signal cannot be coded, so the decoder refuses the page
  wtu::Page bad = pages[0];
  bad[4] = 0x01;
  wtu::Decoder refusing;
  auto packet = wtu::page_packet(0, bad);
  refusing.feed(packet.data(), packet.size());
  check(refusing.stats().decode_errors == 1, "change of a masked signal is a decode error");
}

// MASK PASS
// Banks with codes or a run close with MASK; empty banks with a written header only get
// words 4 and 5 again, also after a gap pass.
void test_mask_pass() {
  wtu::Coder coder(1, 5);
  wtu::Masks first{}, second{};
  for (int bank = 0; bank < wtu::kBanks; ++bank) {
    first[bank] = wtu::noisy_mask(bank);
    second[bank] = uint64_t(0x8000000100000000ull) | uint64_t(bank);
  }
  coder.frame(frame_of(10, 1));
  coder.frame(frame_of(11, 3));
  coder.mask(first);
  auto pages = coder.take_pages();
  bool closed = pages.size() == 64;
  for (const wtu::Page& page : pages) {
    wtu::PageHeader h = wtu::page_header(page);
    closed = closed && h.mask_pass && !h.flush && h.mask == 0 && h.first_cycle == 10 && (page[3] >> 14) == 1;
  }
  check(closed, "mask pass closes with MASK and the old mask");
  wtu::PageHeader opened = wtu::page_header(coder.open_page(17));
  check(opened.first_cycle == 12 && opened.mask == first[17] && opened.sequence == 1 && !opened.gap,
        "mask pass opens the other half with the new mask");

  coder.mask(second);
  check(coder.take_pages().empty() && coder.stats().mask_rewrites == 64, "second mask pass only rewrites");
  wtu::Page open = coder.open_page(40);
  check(open[4] == uint32_t(second[40]) && open[5] == uint32_t(second[40] >> 32) && open[1] == 12,
        "rewrite puts the new mask in words 4 and 5");

  coder.gap(100);
  coder.mask(first);
  coder.flush();
  check(coder.take_pages().empty(), "gap and mask passes on empty pages close nothing");
  wtu::PageHeader rewritten = wtu::page_header(coder.open_page(3));
  check(rewritten.gap && rewritten.first_cycle == 100 && rewritten.mask == first[3], "gap header with the new mask");

  coder.frame(frame_of(100, 3));
  coder.flush();
  pages = coder.take_pages();
  wtu::PageHeader last = wtu::page_header(pages.at(3));
  check(pages.size() == 64 && last.bank == 3 && last.gap && last.flush && last.mask == first[3] && last.sequence == 1,
        "page coded after the passes carries the mask in force");
}

// NOISY STIMULUS
void test_noisy() {
  check(wtu::noisy_mask(0) == ((uint64_t(1) << 0) | (uint64_t(1) << 21) | (uint64_t(1) << 42)) &&
            wtu::noisy_mask(17) == ((uint64_t(1) << 21) | (uint64_t(1) << 42) | (uint64_t(1) << 63)),
        "noisy signal positions");
  bool three = true;
  for (int bank = 0; bank < wtu::kBanks; ++bank)
    three = three && __builtin_popcountll(wtu::noisy_mask(bank)) == 3 && wtu_noisy_mask(bank) == wtu::noisy_mask(bank);
  check(three, "three noisy signals per bank");

  wtu::Stimulus stimulus(wtu::Activity::Noisy, 0, 4, 0);
  void* handle = wtu_stim_new(5, 0, 4, 0);
  wtu::Frame previous = stimulus.next();
  wtu_stim_next(handle);
  bool toggling = handle != nullptr;
  for (int c = 1; toggling && c < 100; ++c) {
    wtu::Frame frame = stimulus.next();
    wtu_stim_next(handle);
    for (int bank = 0; bank < wtu::kBanks; ++bank)
      toggling = toggling && (frame.bank[bank] ^ previous.bank[bank]) == wtu::noisy_mask(bank) &&
                 wtu_stim_word(handle, bank) == frame.bank[bank];
    previous = frame;
  }
  check(toggling, "noisy signals toggle every cycle, C stimulus alike");
  if (handle != nullptr) wtu_stim_free(handle);

  wtu::Stimulus sparse(wtu::Activity::Noisy, wtu::rate_fraction(5), 4, 0);
  sparse.next();
  uint64_t others = 0;
  for (int c = 0; c < 200; ++c) {
    wtu::Frame before = previous;
    previous = sparse.next();
    if (c == 0) continue;
    for (int bank = 0; bank < wtu::kBanks; ++bank) others += __builtin_popcountll((previous.bank[bank] ^ before.bank[bank]) & ~wtu::noisy_mask(bank));
  }
  check(others > 0, "noisy activity adds sparse changes");
}

// MASK FILES AND C ENTRY POINTS
void test_mask_interfaces() {
  wtu::StreamEvent event{wtu::StreamEvent::kMask, {}, 0};
  for (int bank = 0; bank < wtu::kBanks; ++bank) event.mask[bank] = wtu::noisy_mask(bank) * uint64_t(bank + 1);
  std::stringstream file;
  wtu::write_event(file, event);
  wtu::FrameReader reader(file);
  wtu::StreamEvent read;
  check(reader.next(&read) && read.kind == wtu::StreamEvent::kMask && read.mask == event.mask, "M line read back");
  std::stringstream bad("M 1 2 3\n");
  wtu::FrameReader bad_reader(bad);
  bool refused = false;
  try {
    bad_reader.next(&read);
  } catch (const std::runtime_error&) {
    refused = true;
  }
  check(refused, "short M line refused");

  // Uploader: masks follow a core reset into the next epoch
  wtu::Uploader uploader;
  wtu::Stimulus stimulus(wtu::Activity::Noisy, wtu::rate_fraction(1), 8, 0);
  uploader.event(1, event);
  for (int c = 0; c < 50; ++c) uploader.event(1, {wtu::StreamEvent::kFrame, stimulus.next(), 0});
  uploader.event(1, {wtu::StreamEvent::kFlush, {}, 0});
  uploader.event(1, {wtu::StreamEvent::kReset, {}, 0});
  check(uploader.coder(1).signal_mask(9) == event.mask[9] && uploader.coder(0).signal_mask(9) == 0,
        "core reset keeps the masks");
  for (int c = 0; c < 50; ++c) uploader.event(1, {wtu::StreamEvent::kFrame, stimulus.next(), 0});
  uploader.finish();
  wtu::Decoder decoder;
  auto words = uploader.take_words();
  decoder.feed(words.data(), words.size());
  auto traces = decoder.trace(1);
  bool masked = traces.size() == 2;
  for (const auto& trace : traces)
    for (const auto& segment : trace.segments)
      for (size_t i = 0; masked && i < segment.words.size(); ++i)
        masked = segment.masks[i] == event.mask && (segment.words[i][9] & event.mask[9]) == 0;
  check(masked, "both epochs decode with the mask");

  std::stringstream trace;
  wtu::write_trace(trace, 1, traces);
  std::string text = trace.str();
  size_t lines = 0;
  for (size_t at = text.find("# mask 1 "); at != std::string::npos; at = text.find("# mask 1 ", at + 1)) ++lines;
  check(lines == 1 && text.find("# mask 1 " + wtu::hex(event.mask[0], 16)) != std::string::npos,
        "trace file gives the mask once");

  // C coder and decoder
  void* coder = wtu_coder_new(0, 0);
  wtu::Coder reference(0, 0);
  wtu::Uploader both;
  for (int bank = 0; bank < wtu::kBanks; ++bank) wtu_coder_set_mask(coder, bank, event.mask[bank]);
  check(wtu_coder_signal_mask(coder, 5) == 0, "C mask not in force before the pass");
  wtu_coder_mask(coder);
  reference.mask(event.mask);
  both.event(0, event);
  wtu::Stimulus source(wtu::Activity::Noisy, wtu::rate_fraction(2), 3, 0);
  for (int c = 0; c < 300; ++c) {
    if (c == 150) {
      for (int bank = 0; bank < wtu::kBanks; ++bank) wtu_coder_set_mask(coder, bank, 0);
      wtu_coder_mask(coder);
      reference.mask(wtu::Masks{});
      both.event(0, {wtu::StreamEvent::kMask, {}, 0});
    }
    wtu::Frame frame = source.next();
    for (int bank = 0; bank < wtu::kBanks; ++bank) wtu_coder_set_word(coder, bank, frame.bank[bank]);
    wtu_coder_frame(coder, frame.cycle);
    reference.frame(frame);
    both.event(0, {wtu::StreamEvent::kFrame, frame, 0});
  }
  bool same = true;
  for (int bank = 0; bank < wtu::kBanks; ++bank) {
    const auto& want = reference.code_stream(bank);
    same = same && wtu_coder_stream_length(coder, bank) == want.size();
    for (size_t i = 0; same && i < want.size(); ++i) same = wtu_coder_stream_bit(coder, bank, i) == want[i];
  }
  check(same, "C coder with masks matches");
  both.finish();
  void* host = wtu_decoder_new();
  for (uint32_t word : both.take_words()) wtu_decoder_feed(host, word);
  wtu_decoder_refresh(host);
  check(wtu_decoder_segments(host, 0) == 1 && wtu_decoder_segment_cycles(host, 0, 0) == 300 &&
            wtu_decoder_mask(host, 0, 0, 149, 7) == event.mask[7] && wtu_decoder_mask(host, 0, 0, 150, 7) == 0 &&
            (wtu_decoder_word(host, 0, 0, 149, 7) & event.mask[7]) == 0,
        "C decoder masks");
  wtu_decoder_free(host);
  wtu_coder_free(coder);
}

// MASKED ROUND TRIPS
void test_mask_round_trips() {
  for (uint64_t seed = 1; seed <= 3; ++seed) {
    wtu::RoundTripOptions options;
    options.activity = seed == 3 ? wtu::Activity::Edge : wtu::Activity::Noisy;
    options.fraction = wtu::rate_fraction(seed == 3 ? 20 : 1);
    options.cycles = 8000;
    options.seed = seed;
    options.gaps = 2;
    options.flushes = 2;
    options.resets = seed == 2 ? 1 : 0;
    options.masks = 6;
    options.start_masked = seed == 1;
    options.faults = true;
    wtu::RoundTripResult result = wtu::round_trip(options);
    check(result.ok, "masked round trip seed " + std::to_string(seed) + ": " + result.message);
    check(result.coder[0].mask_closes + result.coder[1].mask_closes > 0, "masked round trip closes pages");
  }
}

}  // namespace

int main() {
  test_frames();
  test_codes();
  test_run_max();
  test_fill();
  test_sequence_wrap();
  test_chunking();
  test_c_api();
  test_commands();
  test_test_packets();
  test_source();
  test_round_trips();
  test_mask_detector();
  test_mask_pass();
  test_noisy();
  test_mask_interfaces();
  test_mask_round_trips();
  if (failures) {
    std::printf("model smoke: %d failures\n", failures);
    return 1;
  }
  std::printf("model smoke: pass\n");
  return 0;
}
