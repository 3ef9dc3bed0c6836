// Skid buffer of 16 checked frames between a receive clock and the core clock.
module skid_buffer (
  // WRITE SIDE
  input  logic         rx_clk,
  input  logic         rx_reset,
  input  logic         rx_fifo_reset,
  input  logic         write_valid,
  input  logic [5:0]   write_index,
  input  logic [63:0]  write_data,
  input  logic [47:0]  write_cycle,
  input  logic         write_commit,
  output logic         write_space,

  // READ SIDE
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_fifo_reset,
  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [127:0] pair_data,
  output logic [4:0]   pair_index,
  output logic [47:0]  frame_cycle,
  output logic         frame_gap,
  output logic [4:0]   level,
  output logic         frame_committed,     // one cycle per commit seen
  output logic [47:0]  last_commit_cycle,
  input  logic         flush_mark,          // pulse: note the frames committed now
  output logic         flush_frames_due     // consumed count differs from the mark; read while a flush is pending
);

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // STORAGE
  // Beat 2k of slot s goes to the even bank and beat 2k+1 to the odd bank,
  // both at address 32s+k. The cycle number and gap flag of each slot sit
  // in a small LUT memory so that the read side has them with pair 0.
  logic [63:0] even_bank [512];
  logic [63:0] odd_bank  [512];
  logic [48:0] slot_info [16];

  // COMMITTED COUNT
  // The count, its synchronisers and the gap flag are kept through a
  // receive reset. The count is held in Gray code and takes write_commit
  // directly, so a commit cut by the receive reset at an edge can only
  // upset the one bit that steps, and the count reads as before or after
  // the frame. A commit waiting in the frame check when rx_clk stops is
  // cleared by the receive reset, and its frame is dropped with the
  // partial one. Everything else on this side follows the count.
  logic [4:0] committed_gray;
  logic [4:0] committed_gray_q;
  logic [4:0] committed;
  logic       commit_step;             // count stepped at the last edge
  logic       has_committed;
  logic       gap_pending;
  logic [4:0] consumed_rx;

  (* async_reg = "true" *) logic [1:0] reset_seen;
  (* async_reg = "true" *) logic [4:0] consumed_gray_meta;
  (* async_reg = "true" *) logic [4:0] consumed_gray_rx;

  logic [4:0] consumed_gray;

  assign committed   = from_gray(committed_gray);
  assign commit_step = committed_gray != committed_gray_q;

  always_ff @(posedge rx_clk or posedge rx_fifo_reset)
    if (rx_fifo_reset) begin
      committed_gray     <= '0;
      committed_gray_q   <= '0;
      has_committed      <= 1'b0;
      gap_pending        <= 1'b0;
      reset_seen         <= '0;
      consumed_gray_meta <= '0;
      consumed_gray_rx   <= '0;
      consumed_rx        <= '0;
    end else begin
      if (write_commit)
        committed_gray <= to_gray(committed + 5'd1);
      committed_gray_q <= committed_gray;
      has_committed    <= has_committed || commit_step;

      // Gap after any receive reset that follows a committed frame
      /* verilator lint_off SYNCASYNCNET */
      reset_seen <= {reset_seen[0], rx_reset};
      /* verilator lint_on SYNCASYNCNET */
      if (reset_seen[1] && has_committed)
        gap_pending <= 1'b1;
      else if (commit_step)
        gap_pending <= 1'b0;

      consumed_gray_meta <= consumed_gray;
      consumed_gray_rx   <= consumed_gray_meta;
      consumed_rx        <= from_gray(consumed_gray_rx);
    end

  // The count already holds the frame committed at the last edge, so the
  // first beats of a frame that follows at once go to the slot after it.
  logic [4:0] slot_count;

  assign slot_count = committed;

  // Fill is registered for timing. The registered value plus the step of
  // the last edge can only overstate the fill, because frames are only ever
  // taken away by the read side.
  logic [4:0] fill_q;
  logic [5:0] fill_bound;
  logic       space_now;

  assign fill_bound = 6'(fill_q) + 6'(commit_step);
  assign space_now  = fill_bound <= 6'd15;

  // The receiver asks one cycle into the frame; the frame in write_commit
  // is counted too, as it reaches the count next.
  always_ff @(posedge rx_clk or posedge rx_fifo_reset)
    if (rx_fifo_reset) begin
      fill_q      <= '0;
      write_space <= 1'b0;
    end else begin
      fill_q      <= slot_count - consumed_rx;
      write_space <= fill_bound + 6'(write_commit) <= 6'd15;
    end

  // BEAT WRITES
  // The slot is always the next one to commit, so a write cut short by the
  // receive reset can only touch a slot the read side does not own.
  logic        write_even_q;
  logic        write_odd_q;
  logic        info_write_q;
  logic [8:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [3:0]  info_address_q;
  logic [48:0] info_data_q;

  always_ff @(posedge rx_clk or posedge rx_fifo_reset)
    if (rx_fifo_reset) begin
      write_even_q <= 1'b0;
      write_odd_q  <= 1'b0;
      info_write_q <= 1'b0;
    end else begin
      write_even_q <= write_valid && space_now && !write_index[0];
      write_odd_q  <= write_valid && space_now && write_index[0];
      info_write_q <= write_valid && space_now && write_index == 6'd0;
    end

  always_ff @(posedge rx_clk) begin
    write_address_q <= {slot_count[3:0], write_index[5:1]};
    write_data_q    <= write_data;
    info_address_q  <= slot_count[3:0];
    info_data_q     <= {gap_pending && !commit_step, write_cycle};
  end

  always_ff @(posedge rx_clk) begin
    if (write_even_q)
      even_bank[write_address_q] <= write_data_q;
    if (write_odd_q)
      odd_bank[write_address_q] <= write_data_q;
    if (info_write_q)
      slot_info[info_address_q] <= info_data_q;
  end

  // CONSUMED COUNT
  // Kept through a core reset like the committed count; a core reset only
  // restarts the frame being read from its first pair. A frame counts as
  // consumed when its last pair leaves the output stage, so the pairs held
  // in the read pipeline still belong to the level.
  (* async_reg = "true" *) logic [4:0] committed_gray_meta;
  (* async_reg = "true" *) logic [4:0] committed_gray_core;

  logic [4:0] committed_core;
  logic [4:0] consumed;
  logic       done_q;
  logic       frame_done;

  always_ff @(posedge core_clk or posedge core_fifo_reset)
    if (core_fifo_reset) begin
      committed_gray_meta <= '0;
      committed_gray_core <= '0;
      consumed            <= '0;
      consumed_gray       <= '0;
      done_q              <= 1'b0;
    end else begin
      committed_gray_meta <= committed_gray;
      committed_gray_core <= committed_gray_meta;
      done_q              <= frame_done;
      if (done_q) begin
        consumed      <= consumed + 5'd1;
        consumed_gray <= to_gray(consumed + 5'd1);
      end
    end

  assign committed_core = from_gray(committed_gray_core);

  logic [4:0] consumed_now;

  assign consumed_now = consumed + 5'(done_q);

  // READ PIPELINE
  // Stage A is the bank output, which holds while its read enable is low.
  // Stage B is a register beside the banks. Stage C is a two-entry FIFO
  // beside the reader, written only while it has room, so that the reader's
  // ready never reaches the banks or stage B in the same cycle. A take only
  // moves the FIFO's read pointer.
  logic        valid_a;
  logic        ahead;                  // issue has moved on to the next frame
  logic [4:0]  issue_pair;
  logic [4:0]  issue_frame;
  logic        issue;
  logic [4:0]  pair_a;
  logic [47:0] cycle_a;
  logic        gap_a;
  logic [63:0] even_a;
  logic [63:0] odd_a;

  logic         valid_b;
  logic         advance_b;
  logic [127:0] data_b;
  logic [4:0]   pair_b;
  logic [47:0]  cycle_b;
  logic         gap_b;

  logic [1:0]         entry_valid;
  logic               write_entry;
  logic               read_entry;
  logic               full;
  logic               push;
  logic               take;
  logic [1:0][127:0]  entry_data;
  logic [1:0][4:0]    entry_pair;
  logic [1:0][47:0]   entry_cycle;
  logic [1:0]         entry_gap;

  // The issue side follows consumed and ahead, both registers, and never
  // the take of this cycle.
  assign issue_frame = consumed + 5'(ahead);
  assign full        = &entry_valid;
  assign advance_b   = !valid_b || !full;
  assign issue       = issue_frame != committed_core && (!valid_a || advance_b);
  assign push        = valid_b && !full;
  assign take        = pair_valid && pair_ready;
  assign frame_done  = take && pair_index == 5'd31;

  always_ff @(posedge core_clk)
    if (issue) begin
      even_a          <= even_bank[{issue_frame[3:0], issue_pair}];
      odd_a           <= odd_bank[{issue_frame[3:0], issue_pair}];
      {gap_a, cycle_a} <= slot_info[issue_frame[3:0]];
      pair_a          <= issue_pair;
    end

  // A FIFO reset empties the pipeline as well.
  logic read_reset;

  assign read_reset = core_reset || core_fifo_reset;

  always_ff @(posedge core_clk or posedge read_reset)
    if (read_reset) begin
      valid_a     <= 1'b0;
      ahead       <= 1'b0;
      issue_pair  <= '0;
      valid_b     <= 1'b0;
      entry_valid <= '0;
      write_entry <= 1'b0;
      read_entry  <= 1'b0;
    end else begin
      if (issue)
        valid_a <= 1'b1;
      else if (advance_b)
        valid_a <= 1'b0;
      if (advance_b)
        valid_b <= valid_a;
      if (issue)
        issue_pair <= issue_pair + 5'd1;
      if (issue && issue_pair == 5'd31 && !done_q)
        ahead <= 1'b1;
      else if (done_q && !(issue && issue_pair == 5'd31))
        ahead <= 1'b0;

      // The two entries are never both written and taken in one cycle
      for (int entry = 0; entry < 2; entry++)
        if (push && write_entry == 1'(entry))
          entry_valid[entry] <= 1'b1;
        else if (take && read_entry == 1'(entry))
          entry_valid[entry] <= 1'b0;
      if (push)
        write_entry <= !write_entry;
      if (take)
        read_entry <= !read_entry;
    end

  always_ff @(posedge core_clk)
    if (advance_b && valid_a) begin
      data_b  <= {odd_a, even_a};
      pair_b  <= pair_a;
      cycle_b <= cycle_a;
      gap_b   <= gap_a;
    end

  always_ff @(posedge core_clk)
    for (int entry = 0; entry < 2; entry++)
      if (push && write_entry == 1'(entry)) begin
        entry_data[entry]  <= data_b;
        entry_pair[entry]  <= pair_b;
        entry_cycle[entry] <= cycle_b;
        entry_gap[entry]   <= gap_b;
      end

  assign pair_valid  = entry_valid[read_entry];
  assign pair_data   = entry_data[read_entry];
  assign pair_index  = entry_pair[read_entry];
  assign frame_cycle = entry_cycle[read_entry];
  assign frame_gap   = entry_gap[read_entry];

  // LAST COMMIT
  // The newest committed slot is never the one being written, so its cycle
  // number is stable while it is read here.
  logic [4:0] committed_core_q;

  always_ff @(posedge core_clk or posedge core_fifo_reset)
    if (core_fifo_reset) begin
      committed_core_q  <= '0;
      frame_committed   <= 1'b0;
      last_commit_cycle <= '0;
    end else begin
      committed_core_q <= committed_core;
      frame_committed  <= committed_core != committed_core_q;
      if (committed_core != committed_core_q)
        last_commit_cycle <= slot_info[4'(committed_core - 5'd1)][47:0];
    end

  // FLUSH MARK
  // A flush request notes the committed count, and the flush pass waits until
  // every frame up to it has been consumed, so that it covers every frame
  // committed before the request. consumed_now steps by one at most, and the
  // mark is never more than 16 ahead of it, so equality is reached exactly.
  // Past the mark the flag rises again; admission reads it only while a
  // flush is pending. Both comparisons are registered for the next cycle, in
  // which done_q chooses between them, so the flag adds no compare or carry
  // chain to the admission decision.
  logic [4:0] mark;
  logic [4:0] mark_next;
  logic       mark_equal_q;      // consumed == mark
  logic       mark_equal_one_q;  // consumed + 1 == mark

  assign mark_next = flush_mark ? committed_core : mark;

  always_ff @(posedge core_clk or posedge core_fifo_reset)
    if (core_fifo_reset) begin
      mark             <= '0;
      mark_equal_q     <= 1'b1;
      mark_equal_one_q <= 1'b0;
    end else begin
      mark             <= mark_next;
      mark_equal_q     <= consumed_now == mark_next;
      mark_equal_one_q <= 5'(consumed_now + 5'd1) == mark_next;
    end

  assign flush_frames_due = done_q ? !mark_equal_one_q : !mark_equal_q;

  // The level stays true through a core reset because credit is built from it.
  always_ff @(posedge core_clk or posedge core_fifo_reset)
    if (core_fifo_reset)
      level <= '0;
    else
      level <= committed_core - consumed_now;

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // CHECKS
  logic [4:0] committed_core_last;
  logic       counting;

  always_ff @(posedge core_clk) begin
    committed_core_last <= committed_core;
    counting            <= !core_fifo_reset;
    if (counting && !core_fifo_reset)
      assert (5'(committed_core - committed_core_last) <= 5'd1)
        else $error("skid_buffer: committed count stepped from %0d to %0d", committed_core_last, committed_core);
    if (!core_fifo_reset)
      assert (5'(committed_core - consumed) <= 5'd16)
        else $error("skid_buffer: level %0d above 16", 5'(committed_core - consumed));
  end

  always_ff @(posedge rx_clk)
    if (!rx_fifo_reset && write_valid)
      assert (space_now) else $error("skid_buffer: beat written with the buffer full");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
