#include "wtu/c_api.h"

#include "wtu/model.hpp"

namespace {

struct StimulusHandle {
  wtu::Stimulus stimulus;
  wtu::Frame frame{};
  std::array<uint64_t, 66> beats{};
};

struct SourceHandle {
  wtu::PatternSource source;
  wtu::Frame frame{};
};

struct CoderHandle {
  wtu::Coder coder;
  wtu::Frame frame{};
  wtu::Masks masks{};  // for the next mask pass
};

struct FlatSegment {
  int epoch;
  const wtu::Segment* segment;
};

struct DecoderHandle {
  wtu::Decoder decoder;
  std::array<std::vector<wtu::PortTrace>, 2> traces;
  std::array<std::vector<FlatSegment>, 2> segments;
};

const wtu::Segment& segment_of(void* decoder, int port, int segment) {
  return *static_cast<DecoderHandle*>(decoder)->segments.at(port & 1).at(segment).segment;
}

}  // namespace

extern "C" {

// STIMULUS
void* wtu_stim_new(int activity, uint32_t fraction, uint64_t seed, uint64_t first_cycle) {
  if (activity < int(wtu::Activity::Idle) || activity > int(wtu::Activity::Noisy)) return nullptr;
  return new StimulusHandle{wtu::Stimulus(wtu::Activity(activity), fraction, seed, first_cycle), {}, {}};
}
void wtu_stim_free(void* stim) { delete static_cast<StimulusHandle*>(stim); }
void wtu_stim_next(void* stim) {
  auto* handle = static_cast<StimulusHandle*>(stim);
  handle->frame = handle->stimulus.next();
  handle->beats = wtu::frame_beats(handle->frame);
}
void wtu_stim_skip(void* stim, uint64_t cycles) { static_cast<StimulusHandle*>(stim)->stimulus.skip(cycles); }
uint64_t wtu_stim_cycle(void* stim) { return static_cast<StimulusHandle*>(stim)->frame.cycle; }
uint64_t wtu_stim_word(void* stim, int bank) { return static_cast<StimulusHandle*>(stim)->frame.bank.at(bank); }
uint64_t wtu_stim_beat(void* stim, int beat) { return static_cast<StimulusHandle*>(stim)->beats.at(beat); }
uint64_t wtu_idle_beat(void) { return wtu::idle_beat(); }
uint64_t wtu_training_beat(int k) { return wtu::training_beat(k); }
uint64_t wtu_noisy_mask(int bank) { return wtu::noisy_mask(bank); }

// PATTERN SOURCE
uint64_t wtu_source_word(uint32_t seed, int profile, int count, uint64_t cycle, int bank) {
  return wtu::source_word(wtu::SourceConfig{seed, profile, count, 0}, cycle, bank);
}
uint64_t wtu_source_generator(uint32_t seed, uint64_t cycle, int bank) { return wtu::source_generator(seed, cycle, bank); }
uint64_t wtu_source_background(uint32_t seed, int bank) { return wtu::source_background(seed, bank); }
void* wtu_source_new(uint32_t seed, int profile, int count, uint64_t base) {
  return new SourceHandle{wtu::PatternSource(wtu::SourceConfig{seed, profile, count, base}), {}};
}
void wtu_source_free(void* source) { delete static_cast<SourceHandle*>(source); }
void wtu_source_next(void* source) {
  auto* handle = static_cast<SourceHandle*>(source);
  handle->frame = handle->source.next();
}
uint64_t wtu_source_cycle(void* source) { return static_cast<SourceHandle*>(source)->frame.cycle; }
uint64_t wtu_source_bank(void* source, int bank) { return static_cast<SourceHandle*>(source)->frame.bank.at(bank); }

// COMMANDS
uint32_t wtu_command_word0(int op, uint32_t address, uint32_t data) {
  return wtu::command_words(op, uint16_t(address & 0xFFF), data)[0];
}
uint32_t wtu_command_check(uint32_t word0, uint32_t word1) { return wtu::command_check(word0, word1); }
int wtu_command_valid(uint32_t word0, uint32_t word1) { return wtu::command_valid(word0, word1); }
uint32_t wtu_test_word(uint32_t sequence, int word) { return wtu::test_word(sequence, word & 3); }

// CODER
void* wtu_coder_new(int port, int epoch) { return new CoderHandle{wtu::Coder(port, uint8_t(epoch)), {}, {}}; }
void wtu_coder_free(void* coder) { delete static_cast<CoderHandle*>(coder); }
void wtu_coder_set_word(void* coder, int bank, uint64_t word) {
  static_cast<CoderHandle*>(coder)->frame.bank.at(bank) = word;
}
void wtu_coder_frame(void* coder, uint64_t cycle) {
  auto* handle = static_cast<CoderHandle*>(coder);
  handle->frame.cycle = cycle;
  handle->coder.frame(handle->frame);
  handle->coder.take_pages();
}
void wtu_coder_gap(void* coder, uint64_t next_cycle) {
  static_cast<CoderHandle*>(coder)->coder.gap(next_cycle);
  static_cast<CoderHandle*>(coder)->coder.take_pages();
}
void wtu_coder_flush(void* coder) {
  static_cast<CoderHandle*>(coder)->coder.flush();
  static_cast<CoderHandle*>(coder)->coder.take_pages();
}
void wtu_coder_set_mask(void* coder, int bank, uint64_t mask) {
  static_cast<CoderHandle*>(coder)->masks.at(bank) = mask;
}
void wtu_coder_mask(void* coder) {
  auto* handle = static_cast<CoderHandle*>(coder);
  handle->coder.mask(handle->masks);
  handle->coder.take_pages();
}
uint64_t wtu_coder_signal_mask(void* coder, int bank) { return static_cast<CoderHandle*>(coder)->coder.signal_mask(bank); }
uint64_t wtu_coder_stream_length(void* coder, int bank) {
  return static_cast<CoderHandle*>(coder)->coder.code_stream(bank).size();
}
int wtu_coder_stream_bit(void* coder, int bank, uint64_t index) {
  return static_cast<CoderHandle*>(coder)->coder.code_stream(bank).at(index);
}
uint64_t wtu_coder_coded_bits(void* coder) { return static_cast<CoderHandle*>(coder)->coder.coded_bits(); }

// DECODER
void* wtu_decoder_new(void) { return new DecoderHandle; }
void wtu_decoder_free(void* decoder) { delete static_cast<DecoderHandle*>(decoder); }
void wtu_decoder_feed(void* decoder, uint32_t word) { static_cast<DecoderHandle*>(decoder)->decoder.feed(&word, 1); }
uint32_t wtu_decoder_ack(void* decoder) { return static_cast<DecoderHandle*>(decoder)->decoder.last_in_order_packet(); }
void wtu_decoder_refresh(void* decoder) {
  auto* handle = static_cast<DecoderHandle*>(decoder);
  for (int port = 0; port < wtu::kPorts; ++port) {
    handle->traces[port] = handle->decoder.trace(port);
    handle->segments[port].clear();
    for (const auto& trace : handle->traces[port])
      for (const auto& segment : trace.segments) handle->segments[port].push_back({trace.epoch, &segment});
  }
}
int wtu_decoder_segments(void* decoder, int port) {
  return int(static_cast<DecoderHandle*>(decoder)->segments.at(port & 1).size());
}
int wtu_decoder_segment_epoch(void* decoder, int port, int segment) {
  return static_cast<DecoderHandle*>(decoder)->segments.at(port & 1).at(segment).epoch;
}
int wtu_decoder_segment_gap(void* decoder, int port, int segment) {
  return segment_of(decoder, port, segment).after_gap;
}
uint64_t wtu_decoder_segment_first(void* decoder, int port, int segment) {
  return segment_of(decoder, port, segment).first_cycle;
}
uint64_t wtu_decoder_segment_cycles(void* decoder, int port, int segment) {
  return segment_of(decoder, port, segment).words.size();
}
uint64_t wtu_decoder_word(void* decoder, int port, int segment, uint64_t index, int bank) {
  return segment_of(decoder, port, segment).words.at(index).at(bank);
}
uint64_t wtu_decoder_mask(void* decoder, int port, int segment, uint64_t index, int bank) {
  return segment_of(decoder, port, segment).masks.at(index).at(bank);
}
uint64_t wtu_decoder_stat(void* decoder, int field) {
  wtu::Decoder::Stats s = static_cast<DecoderHandle*>(decoder)->decoder.stats();
  const uint64_t values[] = {s.packets,       s.pages,     s.duplicates,  s.truncated,
                             s.crc_errors,    s.events,    s.registers,   s.skipped_words,
                             s.bad_pages,     s.decode_errors, s.discontinuities, s.test_packets,
                             s.test_bad,      s.test_missing,  s.error_packets};
  return field >= 0 && field < int(sizeof values / sizeof values[0]) ? values[field] : 0;
}
int wtu_decoder_events(void* decoder) { return int(static_cast<DecoderHandle*>(decoder)->decoder.events().size()); }
int wtu_decoder_event_type(void* decoder, int event) {
  return static_cast<DecoderHandle*>(decoder)->decoder.events().at(event).type;
}
uint32_t wtu_decoder_event_word(void* decoder, int event, int word) {
  const auto& payload = static_cast<DecoderHandle*>(decoder)->decoder.events().at(event).payload;
  return word >= 0 && size_t(word) < payload.size() ? payload[word] : 0;
}
int wtu_decoder_test_bursts(void* decoder) {
  return int(static_cast<DecoderHandle*>(decoder)->decoder.test_bursts().size());
}
uint64_t wtu_decoder_test_burst(void* decoder, int burst, int field) {
  const auto& b = static_cast<DecoderHandle*>(decoder)->decoder.test_bursts().at(burst);
  const uint64_t values[] = {b.good, b.bad, b.missing, b.first, b.last};
  return field >= 0 && field < int(sizeof values / sizeof values[0]) ? values[field] : 0;
}

}  // extern "C"
