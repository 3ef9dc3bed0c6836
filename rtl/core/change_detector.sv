// Change detector: XORs each bank word with the bank's word of the previous cycle.
module change_detector
  import coder_pkg::*;
(
    input  logic        core_clk,
    input  logic        core_reset,

    // VISIT
    input  logic        visit_valid,
    input  visit_kind_t visit_kind,
    input  logic [4:0]  visit_k,
    input  logic [63:0] visit_word,
    input  logic [47:0] visit_cycle,
    input  logic        visit_last,

    // CHANGE MASK
    output logic        out_valid,
    output visit_kind_t out_kind,
    output logic [4:0]  out_k,
    output logic [47:0] out_cycle,
    output logic        out_last,
    output logic [63:0] out_mask,
    output logic        out_forced_literal
);

  // PRIOR-CYCLE STORE
  (* ram_style = "block" *) logic [63:0] prior_store [32];
  logic [31:0] prior_valid;
  logic [63:0] prior_word;

  // READ STAGE
  logic        read_valid;
  visit_kind_t read_kind;
  logic [4:0]  read_k;
  logic [63:0] read_word;
  logic [47:0] read_cycle;
  logic        read_last;
  logic        read_forced;

  always_ff @(posedge core_clk) prior_word <= prior_store[visit_k];

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) read_valid <= 1'b0;
    else read_valid <= visit_valid;
  end

  always_ff @(posedge core_clk) begin
    read_kind   <= visit_kind;
    read_k      <= visit_k;
    read_word   <= visit_word;
    read_cycle  <= visit_cycle;
    read_last   <= visit_last;
    read_forced <= !prior_valid[visit_k];
  end

  // WRITE-BACK
  // The write trails the read by one cycle. The same bank comes back at
  // least 32 cycles later, so a read never meets the write of its own bank.
  logic write_enable;
  assign write_enable = read_valid && read_kind == VISIT_FRAME;

  always_ff @(posedge core_clk) begin
    if (write_enable) prior_store[read_k] <= read_word;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) prior_valid <= '0;
    else if (write_enable) prior_valid[read_k] <= 1'b1;
  end

  // MASK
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
    if (read_kind != VISIT_FRAME) out_mask <= '0;
    else if (read_forced) out_mask <= read_word;
    else out_mask <= read_word ^ prior_word;
  end

endmodule
