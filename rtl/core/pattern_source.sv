// Pattern source of one port: generated frames of bank pairs, paced, in place of the skid buffer.
module pattern_source (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_fifo_reset,   // all-domain reset only

  // CONFIGURATION
  input  logic [31:0]  seed,              // register side, held while the source is selected
  input  logic [2:0]   profile,
  input  logic [3:0]   sparse_count,
  input  logic [15:0]  divider,
  input  logic [47:0]  base,
  input  logic         start,             // capture the configuration, next frame at base
  input  logic         run,               // present frames, low empties the pipeline

  // FRAMES
  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [127:0] pair_data,         // bank 2k on [63:0], bank 2k + 1 on [127:64]
  output logic [4:0]   pair_index,
  output logic [47:0]  frame_cycle,
  output logic         held               // registered: a pair was presented and not taken
);

  // Cycles from the issue of a pair into the generator to its presentation
  localparam int LATENCY = 4;

  localparam logic [2:0] PROFILE_IDLE     = 3'd0;
  localparam logic [2:0] PROFILE_SPARSE   = 3'd1;
  localparam logic [2:0] PROFILE_EDGE     = 3'd2;
  localparam logic [2:0] PROFILE_TOGGLE   = 3'd3;
  localparam logic [2:0] PROFILE_LITERAL  = 3'd4;

  localparam logic [31:0] KEY_CONSTANT = 32'h9E37_79B9;

  // CAPTURED CONFIGURATION
  // The register file refuses writes while the source is selected or its
  // select is busy, so these inputs are still when start captures them.
  // Values that act as others are limited as they are captured, which
  // keeps the limits off the generator's first round.
  logic [31:0] captured_seed;
  logic [2:0]  mode;
  logic [3:0]  count;
  logic [15:0] period;
  logic [63:0] key;

  always_ff @(posedge core_clk or posedge core_fifo_reset)
    if (core_fifo_reset) begin
      captured_seed <= '0;
      mode          <= PROFILE_IDLE;
      count         <= '0;
      period        <= 16'd32;
    end else if (start) begin
      captured_seed <= seed;
      mode          <= profile > PROFILE_LITERAL ? PROFILE_IDLE : profile;
      count         <= sparse_count > 4'd8 ? 4'd8 : sparse_count;
      period        <= divider < 16'd32 ? 16'd32 : divider;
    end

  assign key = {captured_seed, captured_seed ^ KEY_CONSTANT};

  // FRAME SEQUENCE
  // The cycle counters step in the cycle after the last pair of a frame is
  // taken, so that admission's ready reaches only the output buffer's
  // pointers. In that cycle the pair at the output already belongs to the
  // next frame, so the output shows next_cycle then. The taken flags take
  // only the all-domain reset, so that a core reset in the cycle after a
  // last take cannot present that frame again.
  logic        take;
  logic        last_taken;
  logic        first_taken;
  logic [47:0] cycle;            // frame at the output
  logic [47:0] next_cycle;       // cycle + 1 while running
  logic        next_stale;       // next_cycle still holds the base

  assign take = pair_valid && pair_ready;

  always_ff @(posedge core_clk or posedge core_fifo_reset)
    if (core_fifo_reset) begin
      last_taken  <= 1'b0;
      first_taken <= 1'b0;
    end else begin
      last_taken  <= take && pair_index == 5'd31;
      first_taken <= take && pair_index == 5'd0;
    end

  // The base is loaded into both counters, and next_cycle steps in the
  // following cycle with the same adder. The source runs only after the
  // switch's gap pass, long after that.
  always_ff @(posedge core_clk or posedge core_fifo_reset)
    if (core_fifo_reset) begin
      cycle      <= '0;
      next_cycle <= 48'd1;
      next_stale <= 1'b0;
    end else begin
      next_stale <= start;
      if (start) begin
        cycle      <= base;
        next_cycle <= base;
      end else if (last_taken || next_stale) begin
        next_cycle <= next_cycle + 48'd1;
      end
      if (last_taken)
        cycle <= next_cycle;
    end

  assign frame_cycle = last_taken ? next_cycle : cycle;

  // PACING
  // Counted from the cycle after the take of pair 0, so that the next pair
  // 0, issued LATENCY cycles ahead of its presentation, is presented exactly
  // period cycles after the previous one was taken if nothing else waits.
  // A core reset clears it, so the frame presented again goes at once.
  logic [15:0] pace_wait;
  logic        pace_done;        // pace_wait == 0

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      pace_wait <= '0;
      pace_done <= 1'b1;
    end else if (start) begin
      pace_wait <= '0;
      pace_done <= 1'b1;
    end else if (first_taken) begin
      pace_wait <= period - 16'(LATENCY + 2);
      pace_done <= 1'b0;
    end else if (!pace_done) begin
      pace_wait <= pace_wait - 16'd1;
      pace_done <= pace_wait == 16'd1;
    end

  // ISSUE
  // The next frame is issued while the last pairs of the current one are
  // still in the generator or the output buffer, so that a frame can follow
  // the previous one without a gap. Issue is ahead of the output by at most
  // five pairs, so it is never more than one frame ahead. The decodes of
  // the index and the pacing count are flops, which keeps issue to one LUT.
  logic [4:0]  issue_index;
  logic        index_first;      // issue_index == 0
  logic        index_last;       // issue_index == 31
  logic        issue_ahead;      // the frame being issued is next_cycle
  logic        follow_next;      // issue_cycle takes next_cycle
  logic [47:0] issue_cycle;      // issue_ahead ? next_cycle : cycle
  logic        advance;          // the output buffer has a free entry
  logic        move1, move2, move3;  // a generator stage takes new contents
  logic        issue;
  logic [1:0]  buffer_count;

  assign advance     = !buffer_count[1];
  assign issue       = run && move1 && (!index_first || pace_done);
  assign follow_next = last_taken || (run && (issue_ahead || (issue && index_last)));

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      issue_index <= '0;
      index_first <= 1'b1;
      index_last  <= 1'b0;
      issue_ahead <= 1'b0;
    end else if (!run) begin
      issue_index <= '0;
      index_first <= 1'b1;
      index_last  <= 1'b0;
      issue_ahead <= 1'b0;
    end else begin
      if (issue) begin
        issue_index <= issue_index + 5'd1;
        index_first <= index_last;
        index_last  <= issue_index == 5'd30;
      end
      if (issue && index_last)
        issue_ahead <= 1'b1;
      else if (last_taken)
        issue_ahead <= 1'b0;
    end

  // Registered so that the generator's first round starts from flops. It
  // takes only the all-domain reset and follows cycle through a core
  // reset, in which issue_ahead is 0, and a cycle after a start.
  always_ff @(posedge core_clk or posedge core_fifo_reset)
    if (core_fifo_reset)
      issue_cycle <= '0;
    else
      issue_cycle <= follow_next ? next_cycle : cycle;

  // GENERATOR
  // One round per stage
  function automatic logic [63:0] mix(input logic [63:0] value, input logic [63:0] round_key);
    logic [63:0] sum;
    sum = value + ({value[31:0], value[63:32]} ^ round_key);
    return sum ^ {sum[50:0], sum[63:51]} ^ {sum[22:0], sum[63:23]};
  endfunction

  logic [47:0]      generator_cycle;
  logic [1:0][63:0] first_word;
  logic [1:0][63:0] round1;
  logic [1:0][63:0] round2;
  logic [1:0][63:0] generated;
  logic [4:0]       index1, index2, index3;
  logic             odd1, odd2, odd3;
  logic             valid1, valid2, valid3;

  assign generator_cycle = mode == PROFILE_SPARSE ? {issue_cycle[47:1], 1'b0} : issue_cycle;

  // A stage takes new contents when the stage after it does or when it
  // holds no pair, so a held output buffer stops only the pairs behind it
  // and the bubbles left by the pacing close up. The next frame's first
  // pairs then wait in the stages, and pair 0 follows the last pair of a
  // held frame in the cycle after its take.
  assign move3 = advance || !valid3;
  assign move2 = move3 || !valid2;
  assign move1 = move2 || !valid1;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    assign first_word[lane] = {generator_cycle, 10'b0, issue_index, 1'(lane)} ^ key;

    always_ff @(posedge core_clk) begin
      if (move1)
        round1[lane]    <= mix(first_word[lane], key);
      if (move2)
        round2[lane]    <= mix(round1[lane], key);
      if (move3)
        generated[lane] <= mix(round2[lane], key);
    end
  end

  always_ff @(posedge core_clk) begin
    if (move1) begin
      index1 <= issue_index;
      odd1   <= issue_cycle[0];
    end
    if (move2) begin
      index2 <= index1;
      odd2   <= odd1;
    end
    if (move3) begin
      index3 <= index2;
      odd3   <= odd2;
    end
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset)
      {valid1, valid2, valid3} <= '0;
    else if (!run)
      {valid1, valid2, valid3} <= '0;
    else begin
      if (move1)
        valid1 <= issue;
      if (move2)
        valid2 <= valid1;
      if (move3)
        valid3 <= valid2;
    end

  // BANK WORDS
  // Octet t of a sparse word is chosen when (t - g[2:0]) mod 8 < N, and
  // then carries the one bit g[3t+5:3t+3].
  logic             toggle_all;
  logic             toggle_edge;
  logic             toggle_sparse;
  logic [1:0][63:0] word;

  assign toggle_all    = odd3 && mode == PROFILE_TOGGLE;
  assign toggle_edge   = odd3 && mode == PROFILE_EDGE;
  assign toggle_sparse = odd3 && mode == PROFILE_SPARSE;

  always_comb
    for (int lane = 0; lane < 2; lane++) begin
      logic [5:0]  bank;
      logic [63:0] background;
      logic [63:0] sparse;
      logic [2:0]  offset;

      bank       = {index3, 1'(lane)};
      background = key ^ {8{2'b00, bank}};

      for (int t = 0; t < 8; t++) begin
        offset = 3'(t) - generated[lane][2:0];
        for (int i = 0; i < 8; i++)
          sparse[8 * t + i] = {1'b0, offset} < count && generated[lane][3 * t + 3 +: 3] == 3'(i);
      end

      if (mode == PROFILE_LITERAL)
        word[lane] = generated[lane];
      else
        word[lane] = background
                     ^ {64{toggle_all}}
                     ^ {toggle_edge, 62'b0, toggle_edge}
                     ^ (toggle_sparse ? sparse : 64'b0);
    end

  // OUTPUT BUFFER
  // Two entries written only while one is free, so admission's ready moves
  // only the read pointer and never reaches the generator's enables.
  logic [1:0][127:0] entry;
  logic              write_pointer;
  logic              read_pointer;
  logic              write;

  assign write = advance && valid3;

  always_ff @(posedge core_clk)
    if (write)
      entry[write_pointer] <= {word[1], word[0]};

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      buffer_count  <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      pair_index    <= '0;
      held          <= 1'b0;
    end else if (!run) begin
      buffer_count  <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      pair_index    <= '0;
      held          <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(write) - 2'(take);
      if (write)
        write_pointer <= !write_pointer;
      if (take) begin
        read_pointer <= !read_pointer;
        pair_index   <= pair_index + 5'd1;
      end
      held <= pair_valid && !pair_ready;
    end

  // Gated by run, so that no pair is presented or taken in the cycle in
  // which run has fallen and the buffer is not yet emptied.
  assign pair_valid = run && buffer_count != 2'd0;
  assign pair_data  = entry[read_pointer];

  // CHECKS
`ifndef SYNTHESIS
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
    end else begin
      assert (buffer_count <= 2'd2)
        else $error("pattern_source: output buffer holds %0d pairs", buffer_count);
      assert (!start || !run)
        else $error("pattern_source: configuration captured while running");
      assert (!(issue && issue_index == 5'd31 && issue_ahead))
        else $error("pattern_source: issue two frames ahead of the output");
      assert (!run || (issue_cycle == (issue_ahead ? next_cycle : cycle) && next_cycle == cycle + 48'd1))
        else $error("pattern_source: issue cycle %h out of step", issue_cycle);
      assert (index_first == (issue_index == 5'd0) && index_last == (issue_index == 5'd31)
              && pace_done == (pace_wait == 16'd0))
        else $error("pattern_source: index or pacing decode out of step");
    end

  // Pairs of a frame carry one cycle, frames step by one, and pair 0 of a
  // frame is taken period cycles after the previous one at the earliest.
  // A core reset or a start begins the record again.
  logic        taken_seen;
  logic [47:0] taken_cycle;
  int          since_first;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      taken_seen  <= 1'b0;
      since_first <= 0;
    end else if (start) begin
      taken_seen  <= 1'b0;
    end else begin
      since_first <= since_first + 1;
      if (take) begin
        if (taken_seen && pair_index != 5'd0)
          assert (frame_cycle == taken_cycle)
            else $error("pattern_source: pair %0d of cycle %h after cycle %h", pair_index, frame_cycle, taken_cycle);
        if (taken_seen && pair_index == 5'd0) begin
          assert (frame_cycle == taken_cycle + 48'd1)
            else $error("pattern_source: frame of cycle %h after cycle %h", frame_cycle, taken_cycle);
          assert (since_first >= int'(period))
            else $error("pattern_source: frame taken %0d cycles after the previous one, divider %0d",
                        since_first, period);
        end
        if (pair_index == 5'd0)
          since_first <= 1;
        taken_seen  <= 1'b1;
        taken_cycle <= frame_cycle;
      end
    end
`endif

endmodule
