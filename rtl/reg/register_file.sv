// Register map of the uploader, executing host commands in order on reg_clk.
module register_file (
  input  logic             clk,
  input  logic             reset,
  input  logic             mask_reset,         // all-domain reset, mask selection only
  input  logic             bridge_reset_seen,  // bridge reset in reg_clk, clears the written maps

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
  output logic             restart,            // pulse, CONTROL.RESTART

  // MASKS
  output logic [1:0][1:0]  mask_selection,
  output logic             mask_write_enable,
  output logic             mask_write_port,
  output logic             mask_write_copy,    // staging copy at the write
  output logic [6:0]       mask_write_word,
  output logic [31:0]      mask_write_data,
  input  logic [1:0][1:0]  mask_acknowledge    // synchronised into reg_clk
);

  localparam logic [31:0] ID        = 32'h5754_5531;
  localparam logic [31:0] VERSION   = 32'h0000_0002;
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
  localparam logic [15:0] ADDRESS_MASK_CONTROL = 16'h008;
  localparam logic [7:0]  MASK_WORDS           = 8'd128;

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
  logic        staging_space;  // 0x100 to 0x1FF
  logic [1:0]  apply_busy;
  logic [1:0]  mask_error;
  logic [1:0]  mask_in_force;
  logic [7:0]  staged [2];     // words in the written map
  logic [127:0] written [2];

  assign command_take = !reset && command_valid && (command_write || response_ready);
  assign execute      = command_take;
  assign read         = execute && !command_write;
  assign write        = execute && command_write;

  assign port_space    = command_address[15:6] == '0 &&
                         (command_address[5:4] == 2'd1 || command_address[5:4] == 2'd2);
  assign port          = command_address[5];
  assign port_register = command_address[3:0];
  assign staging_space = command_address[15:8] == 8'h01;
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
        4'h6: response_data = {24'h0, staged[port]};
        default: ;
      endcase
    else
      case (command_address)
        ADDRESS_ID:           response_data = ID;
        ADDRESS_VERSION:      response_data = VERSION;
        ADDRESS_CONTROL:      response_data = {30'h0, port_enable};
        ADDRESS_STATUS:       response_data = {10'h0, mask_in_force, mask_error, apply_busy,
                                               epoch, 1'b0, flush_busy,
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

  // MASK APPLY AND STAGING
  // Selection steps 00, 01, 11, 01, 11 and so on. Bit 0 is the mask in force
  // and copy 1 is active only at 01, so the staging copy is the other one.
  logic [1:0] staging_copy;
  logic [1:0] apply;
  logic [1:0] clear_error;
  logic [1:0] stage;
  logic [1:0] apply_taken;
  logic [1:0] apply_refused;
  logic [1:0] stage_taken;
  logic [1:0] stage_refused;
  logic       staging_port;
  logic [6:0] staging_word;

  assign staging_port = command_address[7];
  assign staging_word = command_address[6:0];

  for (genvar p = 0; p < 2; p++) begin : gen_mask_port
    assign apply_busy[p]    = mask_selection[p] != mask_acknowledge[p];
    assign mask_in_force[p] = mask_selection[p][0];
    assign staging_copy[p]  = !(mask_selection[p][0] && !mask_selection[p][1]);

    assign apply[p]       = write && command_address == ADDRESS_MASK_CONTROL && command_data[p];
    assign clear_error[p] = write && command_address == ADDRESS_MASK_CONTROL && command_data[8 + p];
    assign stage[p]       = write && staging_space && staging_port == p;

    assign apply_taken[p]   = apply[p] && !apply_busy[p] && staged[p] == MASK_WORDS;
    assign apply_refused[p] = apply[p] && !apply_taken[p];
    assign stage_taken[p]   = stage[p] && !apply_busy[p];
    assign stage_refused[p] = stage[p] && apply_busy[p];

    // Only the all-domain reset, so a reg reset never strands an apply
    always_ff @(posedge clk or posedge mask_reset)
      if (mask_reset)
        mask_selection[p] <= 2'b00;
      else if (apply_taken[p])
        mask_selection[p] <= mask_selection[p] == 2'b01 ? 2'b11 : 2'b01;

    // Written map and count
    // A bridge reset may have lost staging words, rewritten ones too, so the
    // map starts again. The command FIFO is empty meanwhile.
    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        written[p]    <= '0;
        staged[p]     <= '0;
        mask_error[p] <= 1'b0;
      end else begin
        if (apply_taken[p] || bridge_reset_seen) begin
          written[p] <= '0;
          staged[p]  <= '0;
        end else if (stage_taken[p]) begin
          written[p][staging_word] <= 1'b1;
          if (!written[p][staging_word])
            staged[p] <= staged[p] + 8'd1;
        end

        // A clear in the same write as an apply comes first
        mask_error[p] <= (mask_error[p] && !clear_error[p]) || apply_refused[p] ||
                         stage_refused[p];
      end
  end

  // STAGING WRITE BUS
  // Only the enable takes the reg reset. A reset landing on a write then
  // either lets it finish or drops it, but never turns its copy bit towards
  // the active copy.
  always_ff @(posedge clk or posedge reset)
    if (reset)
      mask_write_enable <= 1'b0;
    else
      mask_write_enable <= |stage_taken;

  always_ff @(posedge clk or posedge mask_reset)
    if (mask_reset) begin
      mask_write_port <= 1'b0;
      mask_write_copy <= 1'b0;
      mask_write_word <= '0;
      mask_write_data <= '0;
    end else if (|stage_taken) begin
      mask_write_port <= staging_port;
      mask_write_copy <= staging_copy[staging_port];
      mask_write_word <= staging_word;
      mask_write_data <= command_data;
    end

endmodule
