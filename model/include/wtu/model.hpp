#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <utility>
#include <vector>

namespace wtu {

constexpr int kPorts = 2, kBanks = 64, kPageWords = 256, kHeaderWords = 6;
constexpr int kBodyBits = 8000, kReserveBits = 18, kMaxSparse = 8;

// FORMAT CONSTANTS
constexpr int kBodyWords = kPageWords - kHeaderWords;
constexpr int kFrameBeats = 66;
constexpr int kMaxGroupBits = 18 + 66;
constexpr uint32_t kMaxRun = 65536;
constexpr uint64_t kCycleMask = (uint64_t(1) << 48) - 1;
constexpr uint64_t kIdleBeat = 0xA5A5A5A5A5A5A5A5ull;
constexpr uint64_t kHeaderSync = 0xD2;
constexpr uint32_t kCheckMarker = 0x3CA55AC3u;
constexpr uint16_t kTrainWord = 0xF0A6;
constexpr uint32_t kPacketSync = 0xA5;
constexpr uint32_t kCommandSync = 0x5A;  // command format 1, still sent by old hosts
constexpr int kFormatVersion = 2;
constexpr int kCommandFormatVersion = 2;
constexpr uint32_t kVersion = (uint32_t(kCommandFormatVersion) << 8) | uint32_t(kFormatVersion);

enum CodeType { kShortRun = 0, kLongRun = 1, kSparse = 2, kLiteral = 3 };
enum PacketType { kPacketPage = 1, kPacketRegister = 2, kPacketLinkEvent = 3, kPacketFlushDone = 4, kPacketTest = 5,
                  kPacketError = 6 };
enum CommandOp { kOpWrite = 1, kOpRead = 2 };
enum LinkEvent { kLinkDown = 1, kLinkUp = 2 };
enum LinkCause { kCauseNone = 0, kCauseClock = 1, kCauseSymbolTimeout = 2, kCauseCheckFailure = 3,
                 kCauseTrainingTimeout = 4 };

using BankWord = uint64_t;
struct Frame { uint64_t cycle; std::array<uint64_t, 64> bank; };
using Page = std::array<uint32_t, 256>;

uint32_t crc32(const uint8_t* data, size_t n, uint32_t seed = 0);

// CABLE FRAMES
uint32_t crc32_words(const uint32_t* words, size_t n, uint32_t seed = 0);  // words as 4 bytes LE
uint32_t crc32_beats(const uint64_t* beats, size_t n, uint32_t seed = 0);  // beats as 8 bytes LE
uint64_t header_beat(uint64_t cycle, uint8_t flags = 0);
std::array<uint64_t, 66> frame_beats(const Frame& frame);
uint64_t idle_beat();
uint64_t training_beat(int k);  // beat k (0..3) of the repeating 4-beat training block
// Checks sync, CRC and check marker; on success fills frame (flags are ignored).
bool parse_frame_beats(const std::array<uint64_t, 66>& beats, Frame* frame);

// STIMULUS PRNG
// xorshift64*, a zero seed is replaced by kPrngDefaultSeed
constexpr uint64_t kPrngDefaultSeed = 0x9E3779B97F4A7C15ull;
class Prng {
 public:
  explicit Prng(uint64_t seed);
  uint64_t next();
  uint64_t state() const { return state_; }

 private:
  uint64_t state_;
};

// Toggle rates are fractions of 2^20 (kRateOne = every signal every cycle).
constexpr int kRateBits = 20;
constexpr uint32_t kRateOne = uint32_t(1) << kRateBits;
uint32_t rate_fraction(double percent);
double rate_percent(uint32_t fraction);
// Each bit set independently with probability fraction / 2^20. Draws one PRNG word per
// fraction bit from the lowest set bit up to bit 19, none for 0 or kRateOne.
uint64_t bernoulli_word(Prng& prng, uint32_t fraction);

// Hot: every bank changes one signal every fourth cycle, banks staggered, and bank 63 also
// toggles each signal with the given fraction (kRateOne codes a literal every cycle).
// Noisy: sparse activity plus the three signals of noisy_mask(bank) toggling every cycle.
enum class Activity { Idle, Sparse, Toggle, Edge, Hot, Noisy };
const char* activity_name(Activity activity);
bool parse_activity(const std::string& name, Activity* activity);
uint64_t noisy_mask(int bank);  // signals (5 * bank + 21 * k) mod 64, k = 0, 1, 2
using Masks = std::array<uint64_t, 64>;

class Stimulus {
 public:
  Stimulus(Activity activity, uint32_t fraction, uint64_t seed, uint64_t first_cycle = 0);
  Frame next();                    // next frame, cycle numbers step by 1
  void skip(uint64_t cycles);      // cycles lost in a gap (no PRNG draws)
  uint64_t next_cycle() const { return cycle_; }
  uint64_t toggles() const { return toggles_; }  // changed bits so far, first frame excluded

 private:
  Activity activity_;
  uint32_t fraction_;
  Prng prng_;
  uint64_t cycle_;
  bool started_ = false;
  std::array<uint64_t, 64> word_{};
  uint64_t toggles_ = 0;
};

// CODES
struct Code {
  CodeType type;
  uint32_t cycles;  // cycles covered (run length, or 1)
  uint64_t mask;    // change mask of SPARSE and LITERAL
};
int code_bits(const Code& code);
void append_code(std::vector<bool>& bits, const Code& code);
// Parses codes from bits [begin, end); false if a code is cut short or malformed.
bool parse_codes(const std::vector<bool>& bits, size_t begin, size_t end, std::vector<Code>* codes);
Code change_code(uint64_t mask, bool force_literal = false);
Code run_code(uint32_t cycles);  // 1..65536

// PAGES
struct PageHeader {
  int bank, port;
  uint8_t epoch;
  uint16_t sequence;
  uint64_t first_cycle;
  bool start, gap, flush;
  int used;
  bool reserved_zero;  // reserved header bits are all zero and used <= kBodyBits
  bool mask_pass;      // word 3 bit 14, closed by a mask pass
  uint64_t mask;       // words 4 and 5, signal mask over the page's cycles
};
PageHeader page_header(const Page& page);
std::vector<bool> page_body_bits(const Page& page);  // the used body bits
int page_body_words(int used_bits);                   // ceil(used / 32)

struct CoderStats {
  uint64_t frames = 0, groups = 0, pages_closed = 0;
  uint64_t fill_closes = 0, gap_closes = 0, flush_closes = 0, header_rewrites = 0;
  uint64_t mask_closes = 0, mask_rewrites = 0;  // mask pass: pages closed, words 4 and 5 rewritten
  uint64_t tight_fits = 0;  // groups placed with used + group + reserve == body exactly
  uint64_t short_runs = 0, long_runs = 0, run_max = 0, sparse = 0, literals = 0;
};

// Coder: one per port. Events are given in stream order.
class Coder {
 public:
  Coder(int port, uint8_t epoch);
  void frame(const Frame& f);          // code one frame (cycle numbers must step by 1 unless after gap())
  void gap(uint64_t next_cycle);       // gap pass before the frame with this cycle number
  void flush();                        // flush pass at the current frame boundary
  // Mask pass at the current frame boundary, after which the new masks are in force. Before
  // a bank's first header is written it only sets the bank's mask.
  void mask(const Masks& masks);
  uint64_t signal_mask(int bank) const;  // mask in force
  std::vector<Page> take_pages();      // pages closed since the last call, in close order
  // per-bank code bit stream (all codes ever emitted, page boundaries removed) for comparisons
  const std::vector<bool>& code_stream(int bank) const;
  uint64_t coded_bits() const;         // total code bits emitted (both used for compression figures)

  // INSPECTION
  int port() const { return port_; }
  uint8_t epoch() const { return epoch_; }
  bool any_frame() const { return any_frame_; }
  uint64_t last_cycle() const { return last_cycle_; }  // last coded cycle
  uint32_t pending_run(int bank) const;
  int used_bits(int bank) const;
  int half(int bank) const;
  uint16_t sequence(int bank) const;   // sequence number of the open page
  Page open_page(int bank) const;      // open page with its header as written so far
  uint64_t bank_bits(int bank) const;  // code bits emitted by one bank
  const CoderStats& stats() const { return stats_; }
  // Recording code_stream() costs memory on long runs; off leaves the streams empty.
  void set_recording(bool on) { recording_ = on; }

 private:
  struct Bank {
    uint64_t prior = 0;
    uint64_t mask = 0;         // in force
    uint64_t header_mask = 0;  // words 4 and 5 of the open page
    uint32_t run = 0;
    int half = 0;
    int used = 0;
    uint16_t sequence = 0;
    bool start = true, gap = false, first_known = false;
    uint64_t first_cycle = 0;
    Page page{};
    std::vector<bool> stream;
    uint64_t bits = 0;
  };
  void place(int index, const Code* codes, int count, uint64_t start_cycle, bool is_group);
  void emit_run(int index);
  void field(Bank& bank, uint64_t value, int width);
  void append(Bank& bank, const Code& code);
  void close(int index, uint32_t pass_bits);  // word 3 bits: FLUSH or MASK
  void open_next(Bank& bank);
  void write_header(int index, Page& page) const;

  int port_;
  uint8_t epoch_;
  bool any_frame_ = false;
  bool recording_ = true;
  uint64_t last_cycle_ = 0;
  std::array<Bank, 64> banks_;
  std::vector<Page> closed_;
  uint64_t coded_bits_ = 0;
  CoderStats stats_;
};

// Packets
std::vector<uint32_t> page_packet(uint32_t packet_number, const Page& page);  // type 1, trimmed
std::vector<uint32_t> event_packet(int type, const std::vector<uint32_t>& payload);

// PACKET HELPERS
std::vector<uint32_t> make_packet(int type, uint32_t number, const std::vector<uint32_t>& payload);
std::vector<uint32_t> register_packet(uint16_t address, uint32_t data);
std::vector<uint32_t> link_event_packet(int port, int event, int cause, uint64_t cycle);
std::vector<uint32_t> flush_done_packet(int port, uint64_t last_cycle);
// TEST payload word j of sequence number t: walking one in words 0 and 2, walking zero in 1 and 3
uint32_t test_word(uint32_t sequence, int word);
std::vector<uint32_t> test_packet(uint32_t sequence);      // type 5, word 1 holds the sequence number
std::vector<uint32_t> error_packet(uint32_t rejected_word);  // type 6, with the command-format version

// COMMANDS (format 2, downstream)
// Word 0 is {[31:16] check, [15:12] op, [11:0] address}, word 1 the data. The check is
// CRC-16/CCITT-FALSE over word0[15:0] and word 1, most significant byte first.
uint16_t crc16_ccitt(const uint8_t* data, size_t n, uint16_t seed = 0xFFFF);
uint16_t command_check(uint32_t word0, uint32_t word1);  // ignores word0[31:16]
bool command_valid(uint32_t word0, uint32_t word1);      // check matches and op is 1 or 2
std::vector<uint32_t> command_words(int op, uint16_t address, uint32_t data);  // address[11:0]

struct CommandEntry {
  bool error;           // failed pair, first_word is the rejected word
  int op;               // command: 1 write, 2 read
  uint16_t address;
  uint32_t data;
  uint32_t first_word;  // word 0 of the pair
};

// Parser: a word that arrives while none is held is held as a first word. The next word
// completes the pair, which gives a command (nothing held after it) or an ERROR entry
// (the new word is held in its place).
class CommandParser {
 public:
  bool push(uint32_t word, CommandEntry* entry);  // true if the word gave an entry
  bool holding() const { return holding_; }
  uint32_t held() const { return held_; }
  void reset() { holding_ = false; }  // bridge reset

 private:
  bool holding_ = false;
  uint32_t held_ = 0;
};
std::vector<CommandEntry> parse_commands(const std::vector<uint32_t>& words);

// PATTERN SOURCE
// Register values as written: profile 0 idle, 1 sparse, 2 bank-edge, 3 all-toggling,
// 4 random literal, 5-7 act as 0. Count N of the sparse profile: 0 gives idle words, 9-15 act as 8.
enum SourceProfile { kSourceIdle = 0, kSourceSparse = 1, kSourceBankEdge = 2, kSourceAllToggling = 3,
                     kSourceRandomLiteral = 4 };
struct SourceConfig {
  uint32_t seed = 0;
  int profile = 0;
  int count = 0;
  uint64_t base = 0;  // cycle of the first source frame
};
uint64_t source_key(uint32_t seed);
uint64_t source_background(uint32_t seed, int bank);
uint64_t source_generator(uint32_t seed, uint64_t cycle, int bank);
uint64_t source_select(uint64_t generator, int count);  // N of the 8 octets, one bit each
uint64_t source_word(const SourceConfig& config, uint64_t cycle, int bank);

class PatternSource {
 public:
  explicit PatternSource(const SourceConfig& config);
  Frame next();  // frames from the base cycle on, cycle numbers step by 1 and wrap at 2^48
  uint64_t next_cycle() const { return cycle_; }

 private:
  SourceConfig config_;
  uint64_t cycle_;
};

// Decoder: host side
// masks[i][bank] is the mask in force in cycle first_cycle + i, and its bits of words[i][bank]
// are 0 (untraced)
struct Segment {
  uint64_t first_cycle;
  bool after_gap;
  std::vector<std::array<uint64_t, 64>> words;
  std::vector<std::array<uint64_t, 64>> masks{};
};
struct PortTrace { uint8_t epoch; std::vector<Segment> segments; };
class Decoder {
 public:
  struct Stats {
    uint64_t packets, pages, duplicates, truncated, crc_errors, events;
    uint64_t registers;        // REGISTER packets
    uint64_t skipped_words;    // words passed over while looking for a sync word
    uint64_t bad_pages;        // page packets with a good CRC but an inconsistent header
    uint64_t decode_errors;    // pages whose codes do not parse (the bank stops there)
    uint64_t discontinuities;  // pages without GAP whose first cycle does not follow on
    uint64_t test_packets;     // TEST packets
    uint64_t test_bad;         // TEST packets whose payload is not the walking patterns
    uint64_t test_missing;     // TEST sequence numbers skipped within bursts
    uint64_t error_packets;    // ERROR packets (also in events())
  };
  struct Event { int type; std::vector<uint32_t> payload; };
  // TEST packets of one burst. A sequence number that is not above the last one received
  // begins a new burst, so a burst that loses its first packets starts with a gap.
  struct TestBurst {
    uint64_t good = 0, bad = 0;  // payload equal to the walking patterns or not
    uint64_t missing = 0;        // sequence numbers skipped
    uint32_t first = 0, last = 0;
    std::vector<std::pair<uint32_t, uint32_t>> gaps;  // first skipped sequence number, count
  };

  void feed(const uint32_t* words, size_t n);   // raw upstream word stream, any chunking
  // traces rebuilt so far: every cycle covered by all 64 banks of the port, in order; a
  // new Segment starts after a gap or an epoch change (epoch change also restarts the port)
  std::vector<PortTrace> trace(int port) const;   // one entry per epoch seen, oldest first
  uint32_t last_in_order_packet() const;          // value the host would write to ACK
  Stats stats() const;

  // REGISTER, LINK_EVENT, FLUSH_DONE and ERROR packets, in order
  const std::vector<Event>& events() const { return events_; }
  const std::vector<TestBurst>& test_bursts() const { return test_bursts_; }
  size_t held_pages() const;                                     // waiting for an earlier sequence
  size_t buffered_words() const { return buffer_.size() - position_; }

 private:
  struct Span { uint64_t first, count, word, mask; };
  struct BankSegment { uint64_t first, end; bool after_gap; std::vector<Span> spans; };
  struct BankState {
    uint16_t next_sequence = 0;
    std::map<uint16_t, Page> held;
    uint64_t prior = 0;
    bool broken = false;
    bool started = false;       // START page received, with its first cycle
    uint64_t start_cycle = 0;
    std::vector<BankSegment> segments;
  };
  // One epoch of a port. The 8-bit number comes back after 256 core resets, so a port can
  // hold several epochs of one number; they are kept in the order their first page arrived.
  struct EpochState {
    uint8_t epoch;
    uint32_t first_packet, last_packet;  // lowest and highest packet number received in it
    uint64_t first_cycle;                // lowest first cycle of the pages received in it
    std::array<BankState, 64> banks;
  };

  void parse();
  bool header_plausible(uint32_t header) const;
  void accept(const uint32_t* packet, size_t n);
  void accept_page(uint32_t number, const uint32_t* payload, size_t n);
  void accept_test(uint32_t sequence, const uint32_t* payload);
  EpochState* find_epoch(int port, const PageHeader& header, uint32_t number);
  void note_packet_number(uint32_t number, bool new_page);
  void place(BankState& bank, const Page& page);

  std::vector<uint32_t> buffer_;
  size_t position_ = 0;
  std::array<std::vector<EpochState>, 2> ports_;
  std::vector<Event> events_;
  std::vector<TestBurst> test_bursts_;
  uint32_t expected_packet_ = 0;
  std::set<uint32_t> ahead_packets_;
  Stats stats_{};
};

// UPLOAD PATH
// Events of one port's stream: a frame, a gap before a cycle, a flush pass, a core reset
// (which starts a new epoch for both ports and loses the open pages, keeping the masks) or a
// mask pass with new masks.
struct StreamEvent {
  enum Kind { kFrame, kGap, kFlush, kReset, kMask } kind;
  Frame frame;
  uint64_t cycle;  // gap: cycle of the frame after the gap
  Masks mask{};    // mask pass
};

// Both ports' coders with the ring numbering and the packet stream they produce. Pages go
// out in close order; a flush pass is followed by that port's FLUSH_DONE packet.
class Uploader {
 public:
  explicit Uploader(uint8_t epoch = 0);
  void event(int port, const StreamEvent& event);
  void finish();                            // flush pass on both ports
  std::vector<uint32_t> take_words();       // packet words produced since the last call
  const std::vector<std::vector<uint32_t>>& packets() const { return packets_; }
  void clear_packets() { packets_.clear(); }
  const Coder& coder(int port) const { return *coders_.at(port); }
  Coder& coder(int port) { return *coders_.at(port); }
  uint8_t epoch() const { return epoch_; }
  uint32_t pages_sent() const { return ring_number_; }
  uint64_t page_words() const { return page_words_; }     // page packets, all words
  uint64_t coded_bits() const;                            // both ports, all epochs
  void set_recording(bool on);

 private:
  void drain(int port);
  uint8_t epoch_;
  bool recording_ = true;
  std::array<std::unique_ptr<Coder>, 2> coders_;
  std::vector<std::vector<uint32_t>> packets_;
  uint32_t ring_number_ = 0;
  uint64_t page_words_ = 0;
  uint64_t retired_bits_ = 0;
};

}  // namespace wtu
