// SRAM test engine: March C- over one ZBT device through its controller's access path.
module sram_test (
  input  logic        clk,
  input  logic        reset,

  // START
  input  logic        test_start,                // pulse, start accepted in sram_clk
  input  logic [1:0]  test_background,
  input  logic [20:0] test_words,
  output logic        test_busy,

  // ACCESS SIDE
  output logic        access_read,
  output logic        access_write,
  output logic [19:0] access_address,
  output logic [35:0] access_data,

  // READ SIDE, from the input register stage
  input  logic [35:0] read_data,
  input  logic        read_valid,

  // RESULTS
  output logic [31:0] error_count,
  output logic        first_valid,
  output logic [19:0] first_address,
  output logic [2:0]  first_element,
  output logic [35:0] first_expected,
  output logic [35:0] first_read
);

  localparam logic [20:0] ALL_WORDS = 21'h10_0000;

  function automatic logic [35:0] pattern(input logic [19:0] address, input logic [1:0] kind);
    case (kind)
      2'd1:    return address[0] ? 36'hA_AAAA_AAAA : 36'h5_5555_5555;
      2'd2:    return {address[15:0], address};
      default: return '0;
    endcase
  endfunction

  // Elements 3 and 4 run from the top address down
  function automatic logic downward(input logic [2:0] element);
    return element == 3'd3 || element == 3'd4;
  endfunction

  // SETTINGS
  // Taken at the start, so a later request cannot change a running test
  logic [1:0]  background;
  logic [19:0] last_address;
  logic [20:0] element_length;          // addresses less two, the count's start value

  always_ff @(posedge clk)
    if (test_start) begin
      background     <= (test_background == 2'd3) ? 2'd0 : test_background;
      last_address   <= (test_words == '0 || test_words > ALL_WORDS) ? 20'hF_FFFF : 20'(test_words - 21'd1);
      element_length <= (test_words == '0 || test_words > ALL_WORDS) ? ALL_WORDS - 21'd2 : test_words - 21'd2;
    end

  // ISSUE SEQUENCE
  // M0 writes and M5 reads one address a cycle. M1 to M4 take four cycles
  // an address (read, idle, write, idle), and one idle cycle follows M0,
  // so every change of direction on the bus has its idle cycle.
  logic        issuing;
  logic        starting;                // settings are loaded
  logic        gap;
  logic [2:0]  element;
  logic [1:0]  phase;
  logic [19:0] address;
  logic [20:0] left;                    // addresses after this one, negative on the last
  logic        issue_read;
  logic        issue_write;
  logic        write_complement;
  logic        step;

  always_comb begin
    issue_read  = 1'b0;
    issue_write = 1'b0;
    if (issuing && !gap)
      case (element)
        3'd0:    issue_write = 1'b1;
        3'd5:    issue_read  = 1'b1;
        default: begin
          issue_read  = (phase == 2'd0);
          issue_write = (phase == 2'd2);
        end
      endcase
    write_complement = (element == 3'd1 || element == 3'd3);
    step             = issuing && !gap && (element == 3'd0 || element == 3'd5 || phase == 2'd3);
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      starting <= 1'b0;
      issuing  <= 1'b0;
      gap      <= 1'b0;
      element  <= '0;
      phase    <= '0;
      address  <= '0;
      left     <= '0;
    end else if (test_start) begin
      starting <= 1'b1;
      issuing  <= 1'b0;
    end else if (starting) begin
      starting <= 1'b0;
      issuing  <= 1'b1;
      gap      <= 1'b0;
      element  <= '0;
      phase    <= '0;
      address  <= '0;
      left     <= element_length;
    end else if (issuing) begin
      gap   <= 1'b0;
      phase <= (element == 3'd0 || element == 3'd5 || gap) ? 2'd0 : phase + 2'd1;
      if (step) begin
        if (left[20]) begin
          left    <= element_length;
          address <= (element == 3'd2 || element == 3'd3) ? last_address : '0;
          if (element == 3'd5)
            issuing <= 1'b0;
          else begin
            element <= element + 3'd1;
            gap     <= (element == 3'd0);
          end
        end else begin
          left    <= left - 21'd1;
          address <= downward(element) ? address - 20'd1 : address + 20'd1;
        end
      end
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      access_read  <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_read  <= issue_read;
      access_write <= issue_write;
    end

  always_ff @(posedge clk) begin
    access_address <= address;
    access_data    <= pattern(address, background) ^ {36{write_complement}};
  end

  // READ SEQUENCE
  // Reads come back in the order issued, so a second sequence over the
  // read elements names the address and expected word of each return,
  // whatever the controller's latency.
  logic        reading;
  logic [2:0]  read_element;
  logic [19:0] read_address;
  logic [20:0] read_left;
  logic [35:0] expected;

  assign expected = pattern(read_address, background) ^
                    {36{read_element == 3'd2 || read_element == 3'd4}};

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reading      <= 1'b0;
      read_element <= 3'd1;
      read_address <= '0;
      read_left    <= '0;
    end else if (starting) begin
      reading      <= 1'b1;
      read_element <= 3'd1;
      read_address <= '0;
      read_left    <= element_length;
    end else if (read_valid && reading) begin
      if (read_left[20]) begin
        read_left    <= element_length;
        read_address <= (read_element == 3'd2 || read_element == 3'd3) ? last_address : '0;
        if (read_element == 3'd5)
          reading <= 1'b0;
        else
          read_element <= read_element + 3'd1;
      end else begin
        read_left    <= read_left - 21'd1;
        read_address <= downward(read_element) ? read_address - 20'd1 : read_address + 20'd1;
      end
    end

  // COMPARE
  // The word from the input register is compared at once against the
  // expected word, and the difference is registered. The mismatch flag
  // and the count follow, each a stage of its own.
  logic        compare_valid;
  logic [35:0] difference;
  logic [35:0] compare_read;
  logic [35:0] compare_expected;
  logic [19:0] compare_address;
  logic [2:0]  compare_element;
  logic        mismatch;
  logic [35:0] mismatch_read;
  logic [35:0] mismatch_expected;
  logic [19:0] mismatch_address;
  logic [2:0]  mismatch_element;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      compare_valid <= 1'b0;
      mismatch      <= 1'b0;
    end else begin
      compare_valid <= read_valid && reading;
      mismatch      <= compare_valid && (difference != '0);
    end

  always_ff @(posedge clk) begin
    difference        <= read_data ^ expected;
    compare_read      <= read_data;
    compare_expected  <= expected;
    compare_address   <= read_address;
    compare_element   <= read_element;
    mismatch_read     <= compare_read;
    mismatch_expected <= compare_expected;
    mismatch_address  <= compare_address;
    mismatch_element  <= compare_element;
  end

  // COUNT AND FIRST FAILURE
  // Cleared only at a start and never reset, so the figures of a test
  // stay after it, even when a sram reset has cut it short. The mismatch
  // flag takes the reset, so nothing is counted during one.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] count             = '0;
  logic        recorded          = 1'b0;
  logic [19:0] recorded_address  = '0;
  logic [2:0]  recorded_element  = '0;
  logic [35:0] recorded_expected = '0;
  logic [35:0] recorded_read     = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (test_start) begin
      count             <= '0;
      recorded          <= 1'b0;
      recorded_address  <= '0;
      recorded_element  <= '0;
      recorded_expected <= '0;
      recorded_read     <= '0;
    end else if (mismatch) begin
      if (error_count != '1)
        count <= count + 32'd1;
      if (!first_valid) begin
        recorded          <= 1'b1;
        recorded_address  <= mismatch_address;
        recorded_element  <= mismatch_element;
        recorded_expected <= mismatch_expected;
        recorded_read     <= mismatch_read;
      end
    end

  assign error_count    = count;
  assign first_valid    = recorded;
  assign first_address  = recorded_address;
  assign first_element  = recorded_element;
  assign first_expected = recorded_expected;
  assign first_read     = recorded_read;

  // BUSY
  // Falls at the edge that counts the last read, whatever it held, so both
  // engines end in the same cycle
  always_ff @(posedge clk or posedge reset)
    if (reset)
      test_busy <= 1'b0;
    else if (test_start)
      test_busy <= 1'b1;
    else if (!starting && !issuing && !reading && !compare_valid)
      test_busy <= 1'b0;

`ifndef SYNTHESIS
  // Every read issued comes back once, and none arrives unasked
  int unsigned reads_issued;
  int unsigned reads_returned;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reads_issued   <= 0;
      reads_returned <= 0;
    end else begin
      if (test_start) begin
        reads_issued   <= 0;
        reads_returned <= 0;
      end else begin
        reads_issued   <= reads_issued + 32'(access_read);
        reads_returned <= reads_returned + 32'(read_valid);
      end
      if (read_valid)
        assert (reading && reads_returned < reads_issued)
          else $error("sram_test: read data with no read outstanding");
    end
`endif

endmodule
