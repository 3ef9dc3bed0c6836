#include "wtu/model.hpp"

namespace wtu {

std::vector<uint32_t> make_packet(int type, uint32_t number, const std::vector<uint32_t>& payload) {
  std::vector<uint32_t> packet;
  packet.reserve(payload.size() + 3);
  packet.push_back((kPacketSync << 24) | (uint32_t(type & 0xF) << 20) | uint32_t(payload.size() & 0xFFFF));
  packet.push_back(number);
  packet.insert(packet.end(), payload.begin(), payload.end());
  packet.push_back(crc32_words(packet.data(), packet.size()));
  return packet;
}

std::vector<uint32_t> page_packet(uint32_t packet_number, const Page& page) {
  int used = page[3] & 0x1FFF;
  if (used > kBodyBits) used = kBodyBits;
  std::vector<uint32_t> payload(page.begin(), page.begin() + kHeaderWords + page_body_words(used));
  return make_packet(kPacketPage, packet_number, payload);
}

std::vector<uint32_t> event_packet(int type, const std::vector<uint32_t>& payload) {
  return make_packet(type, 0, payload);
}

std::vector<uint32_t> register_packet(uint16_t address, uint32_t data) {
  return event_packet(kPacketRegister, {address, data});
}

std::vector<uint32_t> link_event_packet(int port, int event, int cause, uint64_t cycle) {
  uint32_t first = uint32_t(port & 1) | (uint32_t(event & 0xFF) << 8) | (uint32_t(cause & 0xFF) << 16);
  return event_packet(kPacketLinkEvent, {first, uint32_t(cycle), uint32_t((cycle >> 32) & 0xFFFF)});
}

std::vector<uint32_t> flush_done_packet(int port, uint64_t last_cycle) {
  return event_packet(kPacketFlushDone, {uint32_t(port & 1), uint32_t(last_cycle), uint32_t((last_cycle >> 32) & 0xFFFF)});
}

uint32_t test_word(uint32_t sequence, int word) {
  uint32_t shift = (4 * sequence + uint32_t(word)) % 32;
  uint32_t one = (1u << shift);
  return (word & 1) ? ~one : one;
}

std::vector<uint32_t> test_packet(uint32_t sequence) {
  std::vector<uint32_t> payload;
  for (int word = 0; word < 4; ++word) payload.push_back(test_word(sequence, word));
  return make_packet(kPacketTest, sequence, payload);
}

std::vector<uint32_t> error_packet(uint32_t rejected_word) {
  return event_packet(kPacketError, {uint32_t(kCommandFormatVersion), rejected_word});
}

}  // namespace wtu
