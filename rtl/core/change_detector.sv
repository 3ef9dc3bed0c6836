// Change detector: XORs each bank word with the bank's word of the previous cycle, less the masked signals.
module change_detector
  import coder_pkg::*;
(
    input  logic        core_clk,
    input  logic        core_reset,

    // VISIT
    input  logic        visit_valid,
    input  visit_kind_t visit_kind,
    input  logic [1:0]  visit_selection,
    input  logic [4:0]  visit_k,
    input  logic [63:0] visit_word,
    input  logic [47:0] visit_cycle,
    input  logic        visit_last,

    // STAGING WRITES, reg_clk
    input  logic        reg_clk,
    input  logic        mask_write_enable,
    input  logic        mask_write_copy,
    input  logic [4:0]  mask_write_k,
    input  logic        mask_write_upper,
    input  logic [31:0] mask_write_data,

    // CHANGE MASK
    output logic        out_valid,
    output visit_kind_t out_kind,
    output logic [4:0]  out_k,
    output logic [47:0] out_cycle,
    output logic        out_last,
    output logic [63:0] out_change,
    output logic        out_forced_literal,
    output logic [63:0] out_signal_mask
);

  // PRIOR-CYCLE STORE
  // A read never meets the write of its own bank, so no_rw_check keeps
  // synthesis from adding a collision bypass behind the RAM output, which
  // would put a second LUT on the change and write-back paths.
  (* ram_style = "block", no_rw_check *) logic [63:0] prior_store [32];
  logic [31:0] prior_valid;
  logic [63:0] prior_word;

  // MASK COPIES
  // Entry (copy, k). The register file writes only the copy that no visit
  // selects, so the read needs no synchroniser.
  (* ram_style = "distributed" *) logic [63:0] mask_copies [64];

  always_ff @(posedge reg_clk)
    if (mask_write_enable) begin
      if (mask_write_upper) mask_copies[{mask_write_copy, mask_write_k}][63:32] <= mask_write_data;
      else mask_copies[{mask_write_copy, mask_write_k}][31:0] <= mask_write_data;
    end

  // Selection 01 reads copy 1, 11 copy 0 and 00 no copy
  logic [63:0] mask_entry;
  logic [63:0] visit_mask;

  assign mask_entry = mask_copies[{!visit_selection[1], visit_k}];
  assign visit_mask = visit_selection[0] ? mask_entry : '0;

  // READ STAGE
  logic        read_valid;
  visit_kind_t read_kind;
  logic [4:0]  read_k;
  logic [63:0] read_word;
  logic [47:0] read_cycle;
  logic        read_last;
  logic        read_forced;
  logic [63:0] read_mask;
  logic [63:0] read_mask_effective;   // all ones on a pass, so a pass shows no change

  always_ff @(posedge core_clk) prior_word <= prior_store[visit_k];

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) read_valid <= 1'b0;
    else read_valid <= visit_valid;
  end

  always_ff @(posedge core_clk) begin
    read_kind           <= visit_kind;
    read_k              <= visit_k;
    read_word           <= visit_word;
    read_cycle          <= visit_cycle;
    read_last           <= visit_last;
    read_forced         <= !prior_valid[visit_k];
    read_mask           <= visit_mask;
    read_mask_effective <= visit_mask | {64{visit_kind != VISIT_FRAME}};
  end

  // An invalid entry counts as 0
  logic [63:0] prior_counted;
  assign prior_counted = prior_word & {64{!read_forced}};

  // WRITE-BACK
  // A masked signal keeps its stored value. The data is registered, which
  // keeps the store's output off its own input, so the write trails the
  // read by two cycles. The same bank comes back at least 32 cycles later.
  logic        write_enable;
  logic        store_enable;
  logic [4:0]  store_k;
  logic [63:0] store_word;

  assign write_enable = read_valid && read_kind == VISIT_FRAME;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) store_enable <= 1'b0;
    else store_enable <= write_enable;
  end

  always_ff @(posedge core_clk) begin
    store_k <= read_k;
    for (int i = 0; i < 64; i++) store_word[i] <= read_mask[i] ? prior_counted[i] : read_word[i];
  end

  always_ff @(posedge core_clk) begin
    if (store_enable) prior_store[store_k] <= store_word;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) prior_valid <= '0;
    else if (write_enable) prior_valid[read_k] <= 1'b1;
  end

  // OUTPUT
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) out_valid <= 1'b0;
    else out_valid <= read_valid;
  end

  always_ff @(posedge core_clk) begin
    out_kind           <= read_kind;
    out_k              <= read_k;
    out_cycle          <= read_cycle;
    out_last           <= read_last;
    out_forced_literal <= read_forced;
    out_change         <= ~read_mask_effective & (read_word ^ prior_counted);
    out_signal_mask    <= read_mask;
  end

  // CHECKS
`ifndef SYNTHESIS
  // The store takes one write per frame visit, and a bank is read again
  // only after its write
  logic [31:0] store_pending;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) store_pending <= '0;
    else begin
      if (store_enable) store_pending[store_k] <= 1'b0;
      if (write_enable) store_pending[read_k] <= 1'b1;
      if (visit_valid)
        assert (!store_pending[visit_k] && !(write_enable && read_k == visit_k))
          else $error("change_detector: bank %0d read before its write-back", visit_k);
      if (visit_valid)
        assert (visit_selection != 2'b10)
          else $error("change_detector: selection 10 is never used");
    end
`endif

endmodule
