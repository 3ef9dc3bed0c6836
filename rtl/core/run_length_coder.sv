// Run-length coder and bit packer: turns each bank visit into codes and page writes.
module run_length_coder
  import coder_pkg::*;
  import compactor_pkg::*;
#(
    parameter bit PORT = 1'b0,
    parameter bit LANE = 1'b0
) (
    input  logic             core_clk,
    input  logic             core_reset,
    input  logic [7:0]       epoch,

    // CLASSIFIED VISIT
    input  logic             in_valid,
    input  visit_kind_t      in_kind,
    input  logic [4:0]       in_k,
    input  logic [47:0]      in_cycle,
    input  logic             in_last,
    input  logic             in_forced_literal,
    input  change_class_t    in_class,
    input  logic [6:0]       in_count,
    input  logic [7:0][5:0]  in_position,
    input  logic [63:0]      in_mask,
    input  logic [63:0]      in_signal_mask,     // mask in force, for header words 4 and 5

    // ADMISSION
    output logic [31:0]      room_ok,            // per k: used + 84 + 18 <= 8000

    // STAGER BUNDLE
    output logic             bundle_valid,
    output logic [4:0]       bundle_k,
    output logic [1:0]       bundle_old_count,
    output logic [1:0][8:0]  bundle_old_address,
    output logic [1:0][31:0] bundle_old_data,
    output logic             bundle_close,
    output logic             bundle_close_half,
    output logic [31:0]      bundle_close_word,
    output logic             bundle_open,
    output logic             bundle_open_half,
    output logic [2:0][31:0] bundle_open_word,
    output logic             bundle_mask_write,  // words 4 and 5 of the open half
    output logic [1:0][31:0] bundle_open_mask,
    output logic [1:0]       bundle_new_count,
    output logic [2:0][8:0]  bundle_new_address,
    output logic [2:0][31:0] bundle_new_data,
    output logic             half_full_crossed,
    output logic             flush_done          // with the bundle of a flush pass's last visit
);

  // BANK STATE
  // One 79-bit entry per bank in three EBRs. The valid flops stand for the
  // initial state after a core reset, because the EBRs cannot be cleared.
  typedef struct packed {
    logic [15:0] run;          // pending idle cycles
    logic [30:0] residue;      // packed bits of the unfinished body word
    logic [4:0]  fill;         // bits in residue
    logic        half;         // open half
    logic [7:0]  word;         // finished body words
    logic [15:0] page_number;  // sequence of the open page
    logic        start;        // open page is the bank's first of the epoch
    logic        opened;       // open page header written
  } bank_state_t;

  localparam bank_state_t INITIAL_STATE = '{start: 1'b1, default: '0};

  (* ram_style = "block" *) logic [$bits(bank_state_t)-1:0] state_store [32];
  logic [31:0] state_valid;

  localparam int ROOM_LIMIT = BODY_BITS - MAX_GROUP_BITS - RESERVE_BITS;
  localparam int GROUP_LIMIT = BODY_BITS - RESERVE_BITS;

  // READ
  logic [$bits(bank_state_t)-1:0] state_read;

  logic            s1_valid;
  visit_kind_t     s1_kind;
  logic [4:0]      s1_k;
  logic [47:0]     s1_cycle;
  logic            s1_last;
  logic            s1_forced;
  change_class_t   s1_class;
  logic [6:0]      s1_count;
  logic [7:0][5:0] s1_position;
  logic [63:0]     s1_mask;
  logic [63:0]     s1_signal_mask;
  logic            s1_state_valid;

  always_ff @(posedge core_clk) state_read <= state_store[in_k];

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) s1_valid <= 1'b0;
    else s1_valid <= in_valid;
  end

  always_ff @(posedge core_clk) begin
    s1_kind        <= in_kind;
    s1_k           <= in_k;
    s1_cycle       <= in_cycle;
    s1_last        <= in_last;
    s1_forced      <= in_forced_literal;
    s1_class       <= in_class;
    s1_count       <= in_count;
    s1_mask        <= in_mask;
    s1_signal_mask <= in_signal_mask;
    s1_state_valid <= state_valid[in_k];
    for (int i = 0; i < 8; i++) s1_position[i] <= 7'(i) < in_count ? in_position[i] : 6'd0;
  end

  // STATE REGISTER
  logic            s2_valid;
  visit_kind_t     s2_kind;
  logic [4:0]      s2_k;
  logic [47:0]     s2_cycle;
  logic            s2_last;
  logic            s2_forced;
  change_class_t   s2_class;
  logic [6:0]      s2_count;
  logic [7:0][5:0] s2_position;
  logic [63:0]     s2_mask;
  logic [63:0]     s2_signal_mask;
  bank_state_t     s2_state;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) s2_valid <= 1'b0;
    else s2_valid <= s1_valid;
  end

  always_ff @(posedge core_clk) begin
    s2_kind        <= s1_kind;
    s2_k           <= s1_k;
    s2_cycle       <= s1_cycle;
    s2_last        <= s1_last;
    s2_forced      <= s1_forced;
    s2_class       <= s1_class;
    s2_count       <= s1_count;
    s2_position    <= s1_position;
    s2_mask        <= s1_mask;
    s2_signal_mask <= s1_signal_mask;
    s2_state       <= s1_state_valid ? bank_state_t'(state_read) : INITIAL_STATE;
  end

  // CODES
  logic        frame_visit, literal, sparse, is_change, run_max, emit_run, short_run;
  logic [15:0] run_field;
  logic [12:0] used;

  always_comb begin
    frame_visit = s2_kind == VISIT_FRAME;
    literal     = frame_visit && (s2_forced || s2_class == CLASS_LITERAL);
    sparse      = frame_visit && !literal && s2_class == CLASS_SPARSE;
    is_change   = literal || sparse;
    run_max     = frame_visit && !is_change && s2_state.run == 16'hFFFF;
    emit_run    = run_max || ((is_change || !frame_visit) && s2_state.run != 16'd0);
    run_field   = run_max ? s2_state.run : s2_state.run - 16'd1;
    short_run   = !run_max && s2_state.run <= 16'd16;
    used        = {s2_state.word, s2_state.fill};
  end

  logic            s3_valid;
  visit_kind_t     s3_kind;
  logic [4:0]      s3_k;
  logic [47:0]     s3_cycle;
  logic            s3_flush_last;
  logic [47:0]     s3_start_cycle;
  logic            s3_has_group;
  logic [17:0]     s3_run_code;
  logic [4:0]      s3_run_bits;
  logic [65:0]     s3_change_code;
  logic [6:0]      s3_change_bits;
  logic [15:0]     s3_run_next;
  logic            s3_pass_close;
  logic            s3_rewrite;
  logic            s3_mask_rewrite;
  logic [63:0]     s3_signal_mask;
  logic [12:0]     s3_used;
  logic [12:0]     s3_room;            // bits a group may take under the reserve
  bank_state_t     s3_state;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) s3_valid <= 1'b0;
    else s3_valid <= s2_valid;
  end

  always_ff @(posedge core_clk) begin
    s3_kind        <= s2_kind;
    s3_k           <= s2_k;
    s3_cycle       <= s2_cycle;
    s3_flush_last  <= s2_kind == VISIT_FLUSH && s2_last;
    s3_start_cycle <= s2_cycle - 48'(s2_state.run);
    s3_has_group   <= is_change || run_max;
    s3_state       <= s2_state;
    s3_used        <= used;
    s3_room        <= 13'(GROUP_LIMIT) - used;

    // Pending run
    if (!emit_run) begin
      s3_run_code <= '0;
      s3_run_bits <= 5'd0;
    end else if (short_run) begin
      s3_run_code <= {12'd0, run_field[3:0], 2'd0};
      s3_run_bits <= 5'd6;
    end else begin
      s3_run_code <= {run_field, 2'd1};
      s3_run_bits <= 5'd18;
    end

    // Change
    if (literal) begin
      s3_change_code <= {s2_mask, 2'd3};
      s3_change_bits <= 7'd66;
    end else if (sparse) begin
      s3_change_code <= {13'd0, s2_position, 3'(s2_count - 7'd1), 2'd2};
      s3_change_bits <= 7'd5 + (s2_count << 2) + (s2_count << 1);
    end else begin
      s3_change_code <= '0;
      s3_change_bits <= 7'd0;
    end

    s3_run_next   <= frame_visit && !is_change && !run_max ? s2_state.run + 16'd1 : 16'd0;
    s3_pass_close <= !frame_visit && (used != 13'd0 || s2_state.run != 16'd0);
    s3_rewrite    <= s2_kind == VISIT_GAP && used == 13'd0 && s2_state.run == 16'd0;
    // A mask pass leaves a page alone whose header is not yet written,
    // because the header will be written with the new mask
    s3_mask_rewrite <= s2_kind == VISIT_MASK && used == 13'd0 && s2_state.run == 16'd0
                       && s2_state.opened;
    s3_signal_mask  <= s2_signal_mask;
  end

  // FIT
  logic [83:0] group;
  logic [6:0]  group_bits;

  always_comb begin
    case (s3_run_bits)
      5'd6:    group = {s3_change_code, 18'd0} >> 12 | 84'(s3_run_code);
      5'd18:   group = {s3_change_code, 18'd0} | 84'(s3_run_code);
      default: group = 84'(s3_change_code);
    endcase
    group_bits = 7'(s3_run_bits) + s3_change_bits;
  end

  logic            d_valid;
  visit_kind_t     d_kind;
  logic [4:0]      d_k;
  logic [47:0]     d_cycle;
  logic            d_flush_last;
  logic [47:0]     d_start_cycle;
  logic            d_has_group;
  logic [83:0]     d_group;
  logic [6:0]      d_group_bits;
  logic [17:0]     d_run_code;
  logic [4:0]      d_run_bits;
  logic            d_fill_close;
  logic            d_pass_close;
  logic            d_rewrite;
  logic            d_mask_rewrite;
  logic [63:0]     d_signal_mask;
  logic [12:0]     d_used;
  logic [12:0]     d_used_group;       // used after the group if it fits
  logic [15:0]     d_run_next;
  bank_state_t     d_state;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) d_valid <= 1'b0;
    else d_valid <= s3_valid;
  end

  always_ff @(posedge core_clk) begin
    d_kind        <= s3_kind;
    d_k           <= s3_k;
    d_cycle       <= s3_cycle;
    d_flush_last  <= s3_flush_last;
    d_start_cycle <= s3_start_cycle;
    d_has_group   <= s3_has_group;
    d_group       <= group;
    d_group_bits  <= group_bits;
    d_run_code    <= s3_run_code;
    d_run_bits    <= s3_run_bits;
    d_fill_close  <= s3_has_group && s3_room[12:7] == 6'd0 && group_bits > s3_room[6:0];
    d_pass_close  <= s3_pass_close;
    d_rewrite     <= s3_rewrite;
    d_mask_rewrite <= s3_mask_rewrite;
    d_signal_mask  <= s3_signal_mask;
    d_used        <= s3_used;
    d_used_group  <= s3_used + 13'(group_bits);
    d_run_next    <= s3_run_next;
    d_state       <= s3_state;
  end

  // PAGE DECISION
  logic        close, header_open, pass_visit;
  logic [47:0] first_cycle;
  logic [15:0] open_sequence;
  logic [12:0] used_after;
  logic [5:0]  bank;

  always_comb begin
    pass_visit    = d_kind != VISIT_FRAME;
    close         = d_fill_close || d_pass_close;
    header_open   = d_has_group && !d_state.opened;
    first_cycle   = pass_visit ? d_cycle : d_start_cycle;
    open_sequence = close ? d_state.page_number + 16'd1 : d_state.page_number;
    used_after    = d_pass_close ? 13'd0 : d_fill_close ? 13'(d_group_bits) : d_used_group;
    bank          = {d_k, LANE};
  end

  logic            s4_valid;
  logic            s4_pass;
  logic [4:0]      s4_k;
  logic            s4_flush_last;
  logic [83:0]     s4_payload;
  logic [6:0]      s4_payload_bits;
  logic [4:0]      s4_shift;
  logic [30:0]     s4_base;
  logic            s4_fill_close;
  logic            s4_pass_close;
  logic            s4_open;
  logic            s4_open_half;
  logic [2:0][31:0] s4_open_word;
  logic [31:0]     s4_close_word;
  logic            s4_mask_rewrite;
  logic [63:0]     s4_signal_mask;
  logic [15:0]     s4_run_next;
  logic            s4_room_ok;
  bank_state_t     s4_state;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) s4_valid <= 1'b0;
    else s4_valid <= d_valid;
  end

  always_ff @(posedge core_clk) begin
    s4_pass         <= pass_visit;
    s4_k            <= d_k;
    s4_flush_last   <= d_flush_last;
    s4_payload      <= pass_visit ? 84'(d_run_code) : d_group;
    s4_payload_bits <= pass_visit ? 7'(d_run_bits) : d_group_bits;
    s4_shift        <= d_fill_close ? 5'd0 : d_state.fill;
    s4_base         <= d_fill_close ? 31'd0 : d_state.residue;
    s4_fill_close   <= d_fill_close;
    s4_pass_close   <= d_pass_close;
    s4_open         <= close || header_open || d_rewrite;
    s4_open_half    <= d_state.half ^ close;
    s4_open_word[0] <= {open_sequence, epoch, 1'b0, PORT, bank};
    s4_open_word[1] <= first_cycle[31:0];
    s4_open_word[2] <= {14'd0, d_kind == VISIT_GAP, d_state.start && !close, first_cycle[47:32]};
    s4_close_word   <= {17'd0, d_kind == VISIT_MASK, d_kind == VISIT_FLUSH,
                        d_pass_close ? d_used + 13'(d_run_bits) : d_used};
    s4_mask_rewrite <= d_mask_rewrite;
    s4_signal_mask  <= d_signal_mask;
    s4_run_next     <= d_run_next;
    s4_room_ok      <= used_after <= 13'(ROOM_LIMIT);
    s4_state        <= d_state;
  end

  // PACKING
  logic            s5_valid;
  logic            s5_pass;
  logic [4:0]      s5_k;
  logic            s5_flush_last;
  logic [114:0]    s5_packed;
  logic [6:0]      s5_total;
  logic            s5_fill_close;
  logic            s5_pass_close;
  logic            s5_open;
  logic            s5_open_half;
  logic [2:0][31:0] s5_open_word;
  logic [31:0]     s5_close_word;
  logic            s5_mask_rewrite;
  logic [63:0]     s5_signal_mask;
  logic [15:0]     s5_run_next;
  logic            s5_room_ok;
  bank_state_t     s5_state;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) s5_valid <= 1'b0;
    else s5_valid <= s4_valid;
  end

  always_ff @(posedge core_clk) begin
    s5_pass       <= s4_pass;
    s5_k          <= s4_k;
    s5_flush_last <= s4_flush_last;
    s5_packed     <= 115'(s4_base) | (115'(s4_payload) << s4_shift);
    s5_total      <= 7'(s4_shift) + s4_payload_bits;
    s5_fill_close <= s4_fill_close;
    s5_pass_close <= s4_pass_close;
    s5_open       <= s4_open;
    s5_open_half  <= s4_open_half;
    s5_open_word  <= s4_open_word;
    s5_close_word <= s4_close_word;
    s5_mask_rewrite <= s4_mask_rewrite;
    s5_signal_mask  <= s4_signal_mask;
    s5_run_next   <= s4_run_next;
    s5_room_ok    <= s4_room_ok;
    s5_state      <= s4_state;
  end

  // WORDS AND NEXT STATE
  logic [1:0]   full_words;
  logic [30:0]  residue;
  logic [7:0]   new_base;
  logic         new_half;
  bank_state_t  next_state;
  logic [12:0]  next_used;

  always_comb begin
    full_words = s5_total[6:5];
    case (full_words)
      2'd0:    residue = s5_packed[30:0];
      2'd1:    residue = s5_packed[62:32];
      2'd2:    residue = s5_packed[94:64];
      default: residue = 31'(s5_packed[114:96]);
    endcase
    new_base = s5_fill_close ? 8'd0 : s5_state.word;
    new_half = s5_state.half ^ s5_fill_close;

    next_state = s5_state;
    if (s5_pass_close) begin
      next_state.run      = 16'd0;
      next_state.residue  = 31'd0;
      next_state.fill     = 5'd0;
      next_state.word     = 8'd0;
    end else begin
      next_state.run      = s5_run_next;
      next_state.residue  = residue;
      next_state.fill     = s5_total[4:0];
      next_state.word     = new_base + 8'(full_words);
    end
    if (s5_fill_close || s5_pass_close) begin
      next_state.half     = !s5_state.half;
      next_state.page_number = s5_state.page_number + 16'd1;
      next_state.start    = 1'b0;
    end
    next_state.opened = s5_state.opened || s5_open;
    next_used = {next_state.word, next_state.fill};
  end

  // WRITE-BACK
  always_ff @(posedge core_clk) begin
    if (s5_valid) state_store[s5_k] <= next_state;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      state_valid <= '0;
      room_ok     <= '1;
    end else if (s5_valid) begin
      state_valid[s5_k] <= 1'b1;
      room_ok[s5_k]     <= s5_room_ok;
    end
  end

  // BUNDLE
  logic [12:0] old_used;
  assign old_used = {s5_state.word, s5_state.fill};

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      bundle_valid      <= 1'b0;
      bundle_old_count  <= 2'd0;
      bundle_close      <= 1'b0;
      bundle_open       <= 1'b0;
      bundle_mask_write <= 1'b0;
      bundle_new_count  <= 2'd0;
      half_full_crossed <= 1'b0;
      flush_done        <= 1'b0;
    end else begin
      bundle_valid      <= s5_valid;
      flush_done        <= s5_valid && s5_flush_last;
      bundle_close      <= s5_valid && (s5_fill_close || s5_pass_close);
      bundle_open       <= s5_valid && s5_open;
      bundle_mask_write <= s5_valid && (s5_open || s5_mask_rewrite);
      half_full_crossed <= s5_valid && !s5_fill_close && !s5_pass_close
                           && old_used < 13'(HALF_FULL_BITS) && next_used >= 13'(HALF_FULL_BITS);
      if (!s5_valid) bundle_old_count <= 2'd0;
      else if (s5_pass_close) bundle_old_count <= full_words + 2'(s5_total[4:0] != 5'd0);
      else if (s5_fill_close) bundle_old_count <= 2'(s5_state.fill != 5'd0);
      else bundle_old_count <= 2'd0;
      bundle_new_count  <= s5_valid && !s5_pass ? full_words : 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    bundle_k          <= s5_k;
    bundle_close_half <= s5_state.half;
    bundle_close_word <= s5_close_word;
    bundle_open_half  <= s5_open_half;
    bundle_open_word  <= s5_open_word;
    bundle_open_mask  <= s5_signal_mask;
    for (int i = 0; i < 2; i++)
      bundle_old_address[i] <= {s5_state.half, s5_state.word + 8'(HEADER_WORDS + i)};
    bundle_old_data[0] <= s5_fill_close ? 32'(s5_state.residue) : s5_packed[31:0];
    bundle_old_data[1] <= s5_packed[63:32];
    for (int i = 0; i < 3; i++) begin
      bundle_new_address[i] <= {new_half, new_base + 8'(HEADER_WORDS + i)};
      bundle_new_data[i]    <= s5_packed[32*i +: 32];
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // A bank read again before its write-back would code from stale state
  logic [31:0] in_flight;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) in_flight <= '0;
    else begin
      if (s5_valid) in_flight[s5_k] <= 1'b0;
      if (in_valid) begin
        assert (!in_flight[in_k])
          else $error("run_length_coder: bank %0d read before its write-back", {in_k, LANE});
        in_flight[in_k] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (s5_valid) begin
      assert (next_used <= 13'(GROUP_LIMIT) || s5_pass_close)
        else $error("run_length_coder: bank %0d used %0d past the reserve", {s5_k, LANE}, next_used);
      assert (!s5_pass_close || s5_total <= 7'd49)
        else $error("run_length_coder: closing bits %0d", s5_total);
      assert (s5_room_ok == (next_used <= 13'(ROOM_LIMIT)))
        else $error("run_length_coder: room flag disagrees with %0d used bits", next_used);
    end
  end

  // Every cycle of a page is coded under the mask of its header, so a visit
  // that writes no header words carries the mask of the open page. A mask
  // rewrite only touches an empty, opened page with no pending run.
  logic [63:0] page_mask [32];

  always_ff @(posedge core_clk) begin
    if (s5_valid) begin
      if (s5_open || s5_mask_rewrite) page_mask[s5_k] <= s5_signal_mask;
      else if (s5_state.opened)
        assert (s5_signal_mask == page_mask[s5_k])
          else $error("run_length_coder: bank %0d visit mask %h differs from its page's %h",
                      {s5_k, LANE}, s5_signal_mask, page_mask[s5_k]);
      if (s5_mask_rewrite)
        assert (s5_pass && !s5_open && !s5_fill_close && !s5_pass_close && s5_state.opened
                && old_used == 13'd0 && s5_state.run == 16'd0)
          else $error("run_length_coder: bank %0d mask rewrite of a page in use", {s5_k, LANE});
    end
    if (bundle_valid)
      assert (!bundle_open || bundle_mask_write)
        else $error("run_length_coder: bank %0d opened without its mask words", {bundle_k, LANE});
  end
`endif

endmodule
