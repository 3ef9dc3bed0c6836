// Ring writer: splits the flush reader's page stream into even and odd words for the two controllers.
module ring_writer (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush_reset,       // core reset, sram_clk copy

  // PAGE STREAM
  input  logic        page_valid,
  output logic        page_ready,
  input  logic [7:0]  page_word_index,
  input  logic [31:0] page_data,
  input  logic        page_last,
  input  logic        slot_free,

  // CONTROLLERS
  output logic [1:0]  write_valid,
  output logic [31:0] write_data [2],
  output logic [1:0]  write_first,
  output logic [1:0]  write_last,
  input  logic [1:0]  write_ready,

  // PAGE COUNT
  output logic        page_busy,         // a page is in progress
  output logic        page_done,         // its last word goes to the controllers this cycle
  output logic        idle               // no word held, staged or registered
);

  // Each word is held until the next one arrives, so the last word of each
  // SRAM can be tagged. The page's last word and the held word go to
  // different controllers in the same cycle. The words to the controllers
  // are registered, because each controller sits by its own SRAM's pins,
  // and its write FIFO's ready leaves room for the word in that register.
  logic        held_valid;
  logic [31:0] held_data;
  logic [7:0]  word_count;
  logic        accept;
  logic        take_ready;

  logic [1:0]  next_valid;
  logic [31:0] next_data [2];
  logic [1:0]  next_first;
  logic [1:0]  next_last;

  // INPUT STAGE
  // Two entries with a registered ready, because the flush reader sits by
  // the page RAMs and its output pop would otherwise wait on this unit's
  // state across the die. A page's last word may wait here, which the slot
  // count allows: the reader asks for the next slot only after that word,
  // and page_busy still counts the page until the word is taken.
  logic        main_valid;
  logic [31:0] main_data;
  logic [7:0]  main_index;
  logic        main_last;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic [7:0]  spare_index;
  logic        spare_last;
  logic        arrive;

  assign page_ready = !spare_valid && !reset && !flush_reset;
  assign arrive     = page_valid && page_ready;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush_reset) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!main_valid || accept) begin
      main_valid  <= spare_valid || arrive;
      spare_valid <= 1'b0;
    end else if (arrive)
      spare_valid <= 1'b1;

  always_ff @(posedge clk) begin
    if (!main_valid || accept) begin
      if (spare_valid) begin
        main_data  <= spare_data;
        main_index <= spare_index;
        main_last  <= spare_last;
      end else begin
        main_data  <= page_data;
        main_index <= page_word_index;
        main_last  <= page_last;
      end
    end
    if (arrive && main_valid && !accept) begin
      spare_data  <= page_data;
      spare_index <= page_word_index;
      spare_last  <= page_last;
    end
  end

  assign take_ready = !reset && !flush_reset && (&write_ready) && (page_busy || slot_free);
  assign idle       = !main_valid && !spare_valid && !page_busy && write_valid == '0;
  assign accept     = main_valid && take_ready;
  assign page_done  = accept && main_last;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      next_valid[side] = 1'b0;
      next_data[side]  = main_data;
      next_first[side] = 1'b0;
      next_last[side]  = 1'b0;
    end
    if (accept && held_valid) begin
      next_valid[!word_count[0]] = 1'b1;
      next_data[!word_count[0]]  = held_data;
      next_first[!word_count[0]] = (word_count <= 8'd2);
      next_last[!word_count[0]]  = main_last;
    end
    if (accept && main_last) begin
      next_valid[word_count[0]] = 1'b1;
      next_data[word_count[0]]  = main_data;
      next_first[word_count[0]] = (word_count <= 8'd1);
      next_last[word_count[0]]  = 1'b1;
    end
  end

  // OUTPUT REGISTER
  // A word accepted before a core reset still goes to its controller, which
  // keeps the page's words and its last-word tags together.
  always_ff @(posedge clk or posedge reset)
    if (reset)
      write_valid <= '0;
    else
      write_valid <= next_valid;

  always_ff @(posedge clk) begin
    write_data  <= next_data;
    write_first <= next_first;
    write_last  <= next_last;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      held_valid <= 1'b0;
      word_count <= '0;
      page_busy  <= 1'b0;
    end else if (flush_reset) begin
      held_valid <= 1'b0;
      word_count <= '0;
      page_busy  <= 1'b0;
    end else begin
      if (accept) begin
        if (main_last) begin
          held_valid <= 1'b0;
          word_count <= '0;
          page_busy  <= 1'b0;
        end else begin
          held_valid <= 1'b1;
          word_count <= word_count + 8'd1;
          page_busy  <= 1'b1;
        end
      end
    end

  always_ff @(posedge clk)
    if (accept)
      held_data <= main_data;

`ifndef SYNTHESIS
  // Words arrive in order, which the write addresses rely on
  always_ff @(posedge clk)
    if (accept)
      assert (main_index == word_count)
        else $error("ring_writer: word %0d arrived as %0d", word_count, main_index);
`endif

endmodule
