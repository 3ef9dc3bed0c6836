#include "wtu/model.hpp"

namespace wtu {

Uploader::Uploader(uint8_t epoch) : epoch_(epoch) {
  for (int port = 0; port < kPorts; ++port) coders_[port] = std::make_unique<Coder>(port, epoch_);
}

void Uploader::set_recording(bool on) {
  recording_ = on;
  for (auto& coder : coders_) coder->set_recording(on);
}

void Uploader::event(int port, const StreamEvent& event) {
  Coder& coder = *coders_.at(port & 1);
  switch (event.kind) {
    case StreamEvent::kFrame:
      coder.frame(event.frame);
      break;
    case StreamEvent::kGap:
      coder.gap(event.cycle);
      break;
    case StreamEvent::kFlush:
      coder.flush();
      drain(port & 1);
      packets_.push_back(flush_done_packet(port & 1, coder.last_cycle()));
      return;
    case StreamEvent::kMask:
      coder.mask(event.mask);
      break;
    case StreamEvent::kReset:
      // Closed pages are already in the ring; open pages are lost. The masks stay in force.
      for (int p = 0; p < kPorts; ++p) {
        drain(p);
        retired_bits_ += coders_[p]->coded_bits();
      }
      ++epoch_;
      for (int p = 0; p < kPorts; ++p) {
        Masks masks;
        for (int bank = 0; bank < kBanks; ++bank) masks[bank] = coders_[p]->signal_mask(bank);
        coders_[p] = std::make_unique<Coder>(p, epoch_);
        coders_[p]->set_recording(recording_);
        coders_[p]->mask(masks);
      }
      return;
  }
  drain(port & 1);
}

void Uploader::finish() {
  for (int port = 0; port < kPorts; ++port) event(port, StreamEvent{StreamEvent::kFlush, {}, 0});
}

uint64_t Uploader::coded_bits() const {
  return retired_bits_ + coders_[0]->coded_bits() + coders_[1]->coded_bits();
}

void Uploader::drain(int port) {
  for (const Page& page : coders_[port]->take_pages()) {
    packets_.push_back(page_packet(ring_number_++, page));
    page_words_ += packets_.back().size();
  }
}

std::vector<uint32_t> Uploader::take_words() {
  std::vector<uint32_t> words;
  for (const auto& packet : packets_) words.insert(words.end(), packet.begin(), packet.end());
  packets_.clear();
  return words;
}

}  // namespace wtu
