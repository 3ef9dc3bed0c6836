// Placeholder ZBT traffic: writes a counter pattern by blocks and reads it back.
module zbt_exerciser #(
  parameter int READ_LATENCY = 4       // command register to read_data, sram_clk cycles
) (
  input  logic        clk,
  input  logic        reset,
  output logic [19:0] address,
  output logic        adv_ld,
  output logic        cen_n,
  output logic        ce_n,
  output logic        we_n,
  output logic        oe_n,
  output logic [3:0]  bw_n,
  output logic [35:0] write_data,
  output logic        write_drive,
  input  logic [35:0] read_data,
  output logic        error
);

  typedef enum logic [1:0] {
    WRITE,
    TURNAROUND,
    READ,
    DRAIN
  } phase_t;

  phase_t      phase;
  logic [7:0]  index;
  logic [11:0] block;
  logic [11:0] sweep;
  logic [3:0]  drain_count;
  logic        issue_write;
  logic        issue_read;
  logic [35:0] pattern;

  assign issue_write = (phase == WRITE);
  assign issue_read  = (phase == READ);
  assign pattern     = {4'h0, sweep, block, index};

  // SEQUENCE

  // One idle cycle after the writes keeps the last write data off the bus
  // before the SRAM starts to drive read data.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      phase       <= WRITE;
      index       <= '0;
      block       <= '0;
      sweep       <= '0;
      drain_count <= '0;
    end else begin
      case (phase)
        WRITE: begin
          index <= index + 8'd1;
          if (index == '1)
            phase <= TURNAROUND;
        end
        TURNAROUND:
          phase <= READ;
        READ: begin
          index <= index + 8'd1;
          if (index == '1) begin
            phase       <= DRAIN;
            drain_count <= 4'(READ_LATENCY + 1);
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == '0) begin
            phase <= WRITE;
            block <= block + 12'd1;
            if (block == '1)
              sweep <= sweep + 12'd1;
          end
        end
      endcase
    end

  // COMMANDS

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      address <= '0;
      adv_ld  <= 1'b0;
      cen_n   <= 1'b0;
      ce_n    <= 1'b1;
      we_n    <= 1'b1;
      oe_n    <= 1'b1;
      bw_n    <= '1;
    end else begin
      address <= {block, index};
      adv_ld  <= 1'b0;
      cen_n   <= 1'b0;
      ce_n    <= !(issue_write || issue_read);
      we_n    <= !issue_write;
      oe_n    <= !(phase == READ || phase == DRAIN);
      bw_n    <= issue_write ? 4'h0 : 4'hF;
    end

  // WRITE DATA

  // The SRAM takes write data two clocks after the write command.
  logic [1:0]  write_valid;
  logic [35:0] write_stage [2];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      write_valid <= '0;
      write_drive <= 1'b0;
    end else begin
      write_valid <= {write_valid[0], issue_write};
      write_drive <= write_valid[1];
    end

  always_ff @(posedge clk) begin
    write_stage[0] <= pattern;
    write_stage[1] <= write_stage[0];
    write_data     <= write_stage[1];
  end

  // READ CHECK

  // The command reaches the pins one clock after its register, and a
  // pipelined ZBT drives read data after its second clock edge from there,
  // so the input register holds it four clocks after the command register.

  logic [READ_LATENCY:0] expect_valid;
  logic [35:0]           expect_data [READ_LATENCY+1];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      expect_valid <= '0;
      error        <= 1'b0;
    end else begin
      expect_valid <= {expect_valid[READ_LATENCY-1:0], issue_read};
      if (expect_valid[READ_LATENCY] && read_data != expect_data[READ_LATENCY])
        error <= 1'b1;
    end

  always_ff @(posedge clk) begin
    expect_data[0] <= pattern;
    for (int stage = 1; stage <= READ_LATENCY; stage++)
      expect_data[stage] <= expect_data[stage-1];
  end

endmodule
