// One SRAM test engine with its ZBT controller, between flops that stand in for the pad registers.
module sram_test_unit (
  input  logic        sram_clk,
  input  logic        sram_reset,

  // START
  input  logic        test_start,
  input  logic [1:0]  test_background,
  input  logic [20:0] test_words,
  output logic        test_busy,

  // RING SIDE
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        write_first,
  input  logic        write_last,
  output logic        write_ready,
  output logic        page_written,
  output logic        idle,
  input  logic        read_request,
  input  logic [19:0] read_address,
  input  logic        read_tag,
  output logic        return_valid,
  output logic [31:0] return_data,
  output logic        return_tag,

  // RESULTS
  output logic [31:0] error_count,
  output logic        first_valid,
  output logic [19:0] first_address,
  output logic [2:0]  first_element,
  output logic [35:0] first_expected,
  output logic [35:0] first_read,

  // PINS
  output logic [19:0] pad_address,
  output logic [4:0]  pad_control,
  output logic [3:0]  pad_bw_n,
  output logic [35:0] pad_write_data,
  output logic        pad_write_drive,
  input  logic [35:0] pad_read_data
);

  // ENGINE
  logic        access_read;
  logic        access_write;
  logic [19:0] access_address;
  logic [35:0] access_data;
  logic [35:0] read_register;
  logic        test_read_valid;

  sram_test engine (
    .clk             (sram_clk),
    .reset           (sram_reset),
    .test_start      (test_start),
    .test_background (test_background),
    .test_words      (test_words),
    .test_busy       (test_busy),
    .access_read     (access_read),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_register),
    .read_valid      (test_read_valid),
    .error_count     (error_count),
    .first_valid     (first_valid),
    .first_address   (first_address),
    .first_element   (first_element),
    .first_expected  (first_expected),
    .first_read      (first_read)
  );

  // CONTROLLER
  logic [19:0] sram_address;
  logic        sram_adv_ld;
  logic        sram_cen_n;
  logic        sram_ce_n;
  logic        sram_we_n;
  logic        sram_oe_n;
  logic [3:0]  sram_bw_n;
  logic [35:0] sram_write_data;
  logic        sram_write_drive;

  zbt_controller controller (
    .clk              (sram_clk),
    .reset            (sram_reset),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_first      (write_first),
    .write_last       (write_last),
    .write_ready      (write_ready),
    .page_written     (page_written),
    .idle             (idle),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_tag         (read_tag),
    .return_valid     (return_valid),
    .return_data      (return_data),
    .return_tag       (return_tag),
    .test_hold        (test_busy),
    .access_read      (access_read),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .test_read_valid  (test_read_valid),
    .sram_address     (sram_address),
    .sram_adv_ld      (sram_adv_ld),
    .sram_cen_n       (sram_cen_n),
    .sram_ce_n        (sram_ce_n),
    .sram_we_n        (sram_we_n),
    .sram_oe_n        (sram_oe_n),
    .sram_bw_n        (sram_bw_n),
    .sram_write_data  (sram_write_data),
    .sram_write_drive (sram_write_drive),
    .sram_read_data   (read_register)
  );

  // PAD REGISTERS
  // Fabric flops here, so that the paths into and out of the controller
  // and the engine's compare are timed as they are against the I/O cells
  always_ff @(posedge sram_clk) begin
    pad_address     <= sram_address;
    pad_control     <= {sram_adv_ld, sram_cen_n, sram_ce_n, sram_we_n, sram_oe_n};
    pad_bw_n        <= sram_bw_n;
    pad_write_data  <= sram_write_data;
    pad_write_drive <= sram_write_drive;
    read_register   <= pad_read_data;
  end

endmodule

// The engine alone, its access side and read side between stand-in flops.
module sram_test_engine_unit (
  input  logic        sram_clk,
  input  logic        sram_reset,
  input  logic        test_start,
  input  logic [1:0]  test_background,
  input  logic [20:0] test_words,
  output logic        test_busy,
  output logic        access_read,
  output logic        access_write,
  output logic [19:0] access_address,
  output logic [35:0] access_data,
  input  logic [35:0] pad_read_data,
  input  logic        pad_read_valid,
  output logic [31:0] error_count,
  output logic        first_valid,
  output logic [19:0] first_address,
  output logic [2:0]  first_element,
  output logic [35:0] first_expected,
  output logic [35:0] first_read
);

  logic [35:0] read_register;
  logic        read_valid;

  always_ff @(posedge sram_clk) begin
    read_register <= pad_read_data;
    read_valid    <= pad_read_valid;
  end

  sram_test engine (
    .clk             (sram_clk),
    .reset           (sram_reset),
    .test_start      (test_start),
    .test_background (test_background),
    .test_words      (test_words),
    .test_busy       (test_busy),
    .access_read     (access_read),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_register),
    .read_valid      (read_valid),
    .error_count     (error_count),
    .first_valid     (first_valid),
    .first_address   (first_address),
    .first_element   (first_element),
    .first_expected  (first_expected),
    .first_read      (first_read)
  );

endmodule
