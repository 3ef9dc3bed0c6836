// Register map of the uploader, executing host commands in order on reg_clk.
module register_file (
  input  logic             clk,
  input  logic             reset,

  // COMMANDS
  input  logic             command_valid,
  input  logic             command_write,
  input  logic [15:0]      command_address,
  input  logic [31:0]      command_data,
  output logic             command_take,

  // RESPONSES
  output logic             response_valid,
  output logic [15:0]      response_address,
  output logic [31:0]      response_data,
  input  logic             response_ready,

  // STATUS SNAPSHOT
  input  logic [1:0]       port_up,
  input  logic [1:0]       port_training,
  input  logic [1:0][31:0] port_frames,
  input  logic [1:0][31:0] port_check_errors,
  input  logic [1:0][31:0] port_link_losses,
  input  logic [1:0][31:0] port_stall_us,
  input  logic [1:0][47:0] port_last_cycle,
  input  logic [31:0]      ring_written,       // W
  input  logic [31:0]      ring_sent,          // S
  input  logic [31:0]      ring_acknowledged,  // A
  input  logic [7:0]       epoch,
  input  logic             flush_complete,     // pulse, both FLUSH_DONE queued or core reset over

  // CONTROL
  output logic [1:0]       port_enable,
  output logic             flush_request,      // pulse
  output logic             flush_busy,
  output logic [31:0]      ack_value,
  output logic             ack_write,          // pulse with a new ack_value
  output logic             restart             // pulse, CONTROL.RESTART
);

  localparam logic [31:0] ID        = 32'h5754_5531;
  localparam logic [31:0] VERSION   = 32'h0000_0001;
  localparam logic [31:0] RING_SLOTS = 32'd8192;

  // ADDRESS DECODE
  localparam logic [15:0] ADDRESS_ID           = 16'h000;
  localparam logic [15:0] ADDRESS_VERSION      = 16'h001;
  localparam logic [15:0] ADDRESS_CONTROL      = 16'h002;
  localparam logic [15:0] ADDRESS_STATUS       = 16'h003;
  localparam logic [15:0] ADDRESS_ACK          = 16'h004;
  localparam logic [15:0] ADDRESS_RING_WRITTEN = 16'h005;
  localparam logic [15:0] ADDRESS_RING_SENT    = 16'h006;
  localparam logic [15:0] ADDRESS_RING_LEVEL   = 16'h007;

  logic        execute;
  logic        read;
  logic        write;
  logic        port_space;     // 0x010 to 0x01F or 0x020 to 0x02F
  logic        port;
  logic [3:0]  port_register;
  logic [31:0] ring_level;
  logic [15:0] latched_high [2];
  logic [31:0] last_cycle_low;
  logic [15:0] last_cycle_high;

  assign command_take = !reset && command_valid && (command_write || response_ready);
  assign execute      = command_take;
  assign read         = execute && !command_write;
  assign write        = execute && command_write;

  assign port_space    = command_address[15:6] == '0 &&
                         (command_address[5:4] == 2'd1 || command_address[5:4] == 2'd2);
  assign port          = command_address[5];
  assign port_register = command_address[3:0];
  assign ring_level    = ring_written - ring_acknowledged;
  assign last_cycle_low  = port ? port_last_cycle[1][31:0]  : port_last_cycle[0][31:0];
  assign last_cycle_high = port ? port_last_cycle[1][47:32] : port_last_cycle[0][47:32];

  // READ DATA
  always_comb begin
    response_data = '0;
    if (port_space)
      case (port_register)
        4'h0: response_data = port_frames[port];
        4'h1: response_data = port_check_errors[port];
        4'h2: response_data = port_link_losses[port];
        4'h3: response_data = port_stall_us[port];
        4'h4: response_data = last_cycle_low;
        4'h5: response_data = {16'h0, latched_high[port]};
        default: ;
      endcase
    else
      case (command_address)
        ADDRESS_ID:           response_data = ID;
        ADDRESS_VERSION:      response_data = VERSION;
        ADDRESS_CONTROL:      response_data = {30'h0, port_enable};
        ADDRESS_STATUS:       response_data = {16'h0, epoch, 1'b0, flush_busy,
                                               ring_written == ring_acknowledged,
                                               ring_level == RING_SLOTS,
                                               port_training, port_up};
        ADDRESS_ACK:          response_data = ring_acknowledged - 32'd1;
        ADDRESS_RING_WRITTEN: response_data = ring_written;
        ADDRESS_RING_SENT:    response_data = ring_sent;
        ADDRESS_RING_LEVEL:   response_data = ring_level;
        default: ;
      endcase
  end

  assign response_valid   = read;
  assign response_address = command_address;

  // REGISTERS
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      port_enable     <= 2'b11;
      flush_request   <= 1'b0;
      flush_busy      <= 1'b0;
      ack_value       <= '1;
      ack_write       <= 1'b0;
      restart         <= 1'b0;
      latched_high[0] <= '0;
      latched_high[1] <= '0;
    end else begin
      flush_request <= 1'b0;
      ack_write     <= 1'b0;
      restart       <= 1'b0;

      if (flush_complete)
        flush_busy <= 1'b0;

      // A flush asked for while one runs is ignored.
      if (write && command_address == ADDRESS_CONTROL) begin
        port_enable <= command_data[1:0];
        restart     <= command_data[8];
        if (command_data[4] && !flush_busy) begin
          flush_request <= 1'b1;
          flush_busy    <= 1'b1;
        end
      end

      if (write && command_address == ADDRESS_ACK) begin
        ack_value <= command_data;
        ack_write <= 1'b1;
      end

      // HI answers from the snapshot of the last LO read, so the pair never tears.
      if (read && port_space && port_register == 4'h4)
        latched_high[port] <= last_cycle_high;
    end

endmodule
