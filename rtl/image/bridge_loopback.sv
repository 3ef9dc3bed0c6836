// Placeholder bridge traffic: reads one whole word from the host and sends it back.
module bridge_loopback #(
  parameter int CAPTURE_DELAY = 3      // read strobe register to read_data, bridge cycles
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] read_data,
  input  logic [3:0]  read_be,
  input  logic        txe_n,
  input  logic        rxf_n,
  output logic [31:0] write_data,
  output logic [3:0]  write_be,
  output logic        write_drive,
  output logic        wr_n,
  output logic        rd_n,
  output logic        oe_n,
  output logic        siwu_n
);

  typedef enum logic [2:0] {
    IDLE,
    OUTPUT_ENABLE,
    READ,
    CAPTURE,
    RELEASE,
    WRITE_WAIT,
    WRITE
  } state_t;

  state_t     state;
  logic [1:0] capture_count;

  // The bus is driven only in WRITE, at least a cycle after oe_n rises,
  // so the bridge and the FPGA never drive it together.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state         <= IDLE;
      capture_count <= '0;
      write_data    <= '0;
      write_be      <= '0;
      write_drive   <= 1'b0;
      wr_n          <= 1'b1;
      rd_n          <= 1'b1;
      oe_n          <= 1'b1;
    end else begin
      case (state)
        IDLE:
          if (!rxf_n) begin
            oe_n  <= 1'b0;
            state <= OUTPUT_ENABLE;
          end
        OUTPUT_ENABLE: begin
          rd_n  <= 1'b0;
          state <= READ;
        end
        READ: begin
          rd_n          <= 1'b1;
          capture_count <= 2'(CAPTURE_DELAY - 1);
          state         <= CAPTURE;
        end
        CAPTURE: begin
          capture_count <= capture_count - 2'd1;
          if (capture_count == '0) begin
            write_data <= read_data;
            write_be   <= 4'hF;
            oe_n       <= 1'b1;
            if (read_be == 4'hF)
              state <= RELEASE;
            else
              state <= IDLE;
          end
        end
        RELEASE:
          state <= WRITE_WAIT;
        WRITE_WAIT:
          if (!txe_n) begin
            write_drive <= 1'b1;
            wr_n        <= 1'b0;
            state       <= WRITE;
          end
        WRITE: begin
          write_drive <= 1'b0;
          wr_n        <= 1'b1;
          state       <= IDLE;
        end
        default:
          state <= IDLE;
      endcase
    end

  assign siwu_n = 1'b1;

endmodule
