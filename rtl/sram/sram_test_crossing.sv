// SRAM test crossings: request count from reg_clk, core quiet from core_clk, results back to reg_clk.
module sram_test_crossing (
  // REG SIDE
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_all_reset,           // all-domain reset, reg_clk copy
  input  logic        start,                   // pulse, start accepted by the register file
  input  logic [1:0]  start_background,
  input  logic [20:0] start_words,
  output logic        reg_busy,
  output logic [7:0]  reg_answers,             // request count of the last request answered
  output logic        reg_passed,
  output logic        reg_failed,
  output logic        reg_aborted,
  output logic        reg_refused,
  output logic [1:0]  reg_background,
  output logic [31:0] reg_errors,
  output logic        reg_device,
  output logic [19:0] reg_address,
  output logic [2:0]  reg_element,
  output logic [35:0] reg_expected,
  output logic [35:0] reg_read,

  // CORE SIDE
  input  logic        core_quiet,              // core_clk level

  // SRAM SIDE
  input  logic        sram_clk,
  input  logic        sram_reset,
  input  logic        sram_all_reset,          // all-domain reset, sram_clk copy
  output logic [7:0]  request_count,
  output logic [1:0]  request_background,
  output logic [20:0] request_words,
  output logic        quiet,
  input  logic        running,
  input  logic        passed,
  input  logic        failed,
  input  logic        aborted,
  input  logic        refused,
  input  logic [7:0]  echo,
  input  logic [1:0]  background,
  input  logic [31:0] errors,
  input  logic        device,
  input  logic [19:0] address,
  input  logic [2:0]  element,
  input  logic [35:0] expected,
  input  logic [35:0] read
);

  // REQUEST COUNT
  // Steps once per accepted start and crosses as a Gray count. Background
  // and word count are held beside it from the start, a cycle before the
  // Gray count moves, and stay until the next start, which the register
  // file sends only once this one is answered.
  logic [7:0]  count;
  logic [7:0]  count_gray;
  logic [7:0]  count_synced;
  logic [7:0]  count_binary;
  logic [1:0]  held_background;
  logic [20:0] held_words;

  always_ff @(posedge reg_clk or posedge reg_all_reset)
    if (reg_all_reset) begin
      count      <= '0;
      count_gray <= '0;
    end else begin
      if (start)
        count <= count + 8'd1;
      count_gray <= count ^ (count >> 1);
    end

  always_ff @(posedge reg_clk)
    if (start) begin
      held_background <= start_background;
      held_words      <= start_words;
    end

  sync_2ff #(
    .WIDTH (8)
  ) count_sync (
    .clk    (sram_clk),
    .reset  (sram_all_reset),
    .data   (count_gray),
    .synced (count_synced)
  );

  always_comb
    for (int bit_index = 0; bit_index < 8; bit_index++)
      count_binary[bit_index] = ^(count_synced >> bit_index);

  always_ff @(posedge sram_clk or posedge sram_all_reset)
    if (sram_all_reset)
      request_count <= '0;
    else
      request_count <= count_binary;

  assign request_background = held_background;
  assign request_words      = held_words;

  // CORE QUIET
  bit_sync quiet_sync (
    .clk    (sram_clk),
    .reset  (sram_reset),
    .data   (core_quiet),
    .synced (quiet)
  );

  // RESULTS
  // A snapshot crosses whenever the last one has been taken. The reg
  // copies take only the all-domain reset, so busy and the results outlive
  // a reg reset.
  localparam int WIDTH = 1 + 4 + 8 + 2 + 32 + 1 + 20 + 3 + 36 + 36;

  /* verilator lint_off UNUSEDSIGNAL */
  logic             snapshot_ready;            // snapshots follow each other at once
  /* verilator lint_on UNUSEDSIGNAL */
  logic             snapshot_valid;
  logic [WIDTH-1:0] snapshot;
  logic             reg_running;

  handshake_sync #(
    .WIDTH (WIDTH)
  ) result_sync (
    .source_clk   (sram_clk),
    .source_reset (sram_reset),
    .source_valid (1'b1),
    .source_ready (snapshot_ready),
    .source_data  ({running, passed, failed, aborted, refused, echo, background, errors,
                    device, address, element, expected, read}),
    .target_clk   (reg_clk),
    .target_reset (reg_reset),
    .target_valid (snapshot_valid),
    .target_data  (snapshot)
  );

  always_ff @(posedge reg_clk or posedge reg_all_reset)
    if (reg_all_reset) begin
      {reg_running, reg_passed, reg_failed, reg_aborted, reg_refused, reg_answers, reg_background,
       reg_errors, reg_device, reg_address, reg_element, reg_expected, reg_read} <= '0;
    end else if (snapshot_valid)
      {reg_running, reg_passed, reg_failed, reg_aborted, reg_refused, reg_answers, reg_background,
       reg_errors, reg_device, reg_address, reg_element, reg_expected, reg_read} <= snapshot;

  // A snapshot taken before the request arrived still holds the old answer
  assign reg_busy = (count != reg_answers) || reg_running;

endmodule
