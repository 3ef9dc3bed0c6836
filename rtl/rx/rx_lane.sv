// One cable lane: stability check, training word search and bit alignment.
module rx_lane (
  input  logic        rx_clk,
  input  logic [3:0]  raw,             // gearbox nibble, earliest bit in bit 0

  // EYE SCAN
  input  logic        compare_clear,
  input  logic        compare_enable,
  output logic        mismatch,

  // WORD SEARCH
  input  logic        search_clear,
  input  logic        search_enable,
  input  logic        search_first,
  input  logic        search_last,
  input  logic [3:0]  expected,
  input  logic [3:0]  rotation,
  output logic        found,
  output logic [3:0]  lane_rotation,

  // ALIGNMENT
  input  logic        delay_load,
  input  logic [3:0]  delay_bits,
  output logic [3:0]  nibble
);

  // BIT HISTORY
  // Bit k of history is older than bit k+1; the newest nibble sits on top.
  logic [19:0] history;

  always_ff @(posedge rx_clk)
    history <= {raw, history[19:4]};

  // STABILITY
  // The training word repeats every four beats, so a stable sample point
  // gives the same nibble as four beats earlier.
  always_ff @(posedge rx_clk)
    if (compare_clear)
      mismatch <= 1'b0;
    else if (compare_enable && history[19:16] != history[3:0])
      mismatch <= 1'b1;

  // TRAINING WORD SEARCH
  // Each candidate rotation is held for four beats while the expected
  // nibbles are broadcast, so a lane needs only a nibble comparator. The
  // comparison is registered and the controls arrive one beat late to match.
  logic hit;
  logic candidate_good;
  logic nibble_good;

  always_ff @(posedge rx_clk)
    hit <= history[19:16] == expected;

  assign nibble_good = hit && (search_first || candidate_good);

  always_ff @(posedge rx_clk)
    if (search_clear) begin
      found <= 1'b0;
    end else if (search_enable) begin
      candidate_good <= nibble_good;
      if (search_last && nibble_good && !found) begin
        found         <= 1'b1;
        lane_rotation <= rotation;
      end
    end

  // BIT SLIP AND BEAT DELAY
  // A delay of 4b+s bits takes the nibble that starts s bits back in the
  // history and holds it for b more beats. Each step is a registered 2:1
  // choice, which maps to one LUT per bit.
  logic [1:0] slip;
  logic [1:0] beat_delay;
  logic [4:0] slip_two;
  logic [3:0] slipped;
  logic [3:0] slipped_one;
  logic [3:0] slipped_two;
  logic [3:0] late_two;
  logic [3:0] late_two_one;

  always_ff @(posedge rx_clk)
    if (delay_load) begin
      slip       <= delay_bits[1:0];
      beat_delay <= delay_bits[3:2];
    end

  always_ff @(posedge rx_clk) begin
    slip_two     <= slip[1] ? history[17:13] : history[19:15];
    slipped      <= slip[0] ? slip_two[3:0] : slip_two[4:1];
    slipped_one  <= slipped;
    slipped_two  <= slipped_one;
    late_two     <= beat_delay[1] ? slipped_two : slipped;
    late_two_one <= late_two;
    nibble       <= beat_delay[0] ? late_two_one : late_two;
  end

endmodule
