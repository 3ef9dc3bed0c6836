// Frame parser and check of the aligned beat stream.
module rx_frame_check (
  input  logic        rx_clk,
  input  logic        rx_reset,
  input  logic        enable,          // lanes aligned
  input  logic [63:0] beat,

  output logic        beat_valid,
  output logic [5:0]  beat_index,
  output logic [63:0] beat_data,
  output logic [47:0] frame_cycle,
  output logic        frame_commit,
  input  logic        frame_space,

  output logic        symbol_event,
  output logic        fail_event,
  output logic        locked
);

  localparam logic [63:0] IDLE   = 64'hA5A5_A5A5_A5A5_A5A5;
  localparam logic [7:0]  SYNC   = 8'hD2;
  localparam logic [31:0] MARKER = 32'h3CA5_5AC3;

  // CRC-32 MATRICES
  // Output bit j of one 64-bit step of the reflected zlib CRC is the parity
  // of {data, state} under mask j. Masks are found at elaboration by running
  // the bit-serial CRC on each unit vector.
  typedef logic [95:0] crc_mask_t;

  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [63:0] data);
    logic [31:0] crc;
    crc = state;
    for (int b = 0; b < 64; b++)
      crc = (crc >> 1) ^ ((crc[0] ^ data[b]) ? 32'hEDB8_8320 : 32'h0);
    return crc;
  endfunction

  function automatic crc_mask_t [31:0] crc_masks();
    crc_mask_t [31:0] masks;
    logic [95:0] unit;
    logic [31:0] column;
    for (int k = 0; k < 96; k++) begin
      unit   = 96'd1 << k;
      column = crc_serial(unit[31:0], unit[95:32]);
      for (int j = 0; j < 32; j++)
        masks[j][k] = column[j];
    end
    return masks;
  endfunction

  localparam crc_mask_t [31:0] CRC_MASK = crc_masks();

  // BEAT CLASSES
  logic [63:0] beat_q;
  logic        idle_q;
  logic        sync_q;
  logic        marker_q;
  logic        continuous_q;
  logic [31:0] crc_data_q;
  logic [47:0] next_cycle;

  always_ff @(posedge rx_clk) begin
    beat_q       <= beat;
    idle_q       <= beat == IDLE;
    sync_q       <= beat[63:56] == SYNC;
    marker_q     <= beat[63:32] == MARKER;
    continuous_q <= beat[47:0] == next_cycle;
    for (int j = 0; j < 32; j++)
      crc_data_q[j] <= ^({beat, 32'h0} & CRC_MASK[j]);
  end

  // FRAME STATE
  // The check beat's verdict is registered and acted on in the next cycle,
  // alongside whatever beat follows. Room in the skid buffer is asked for
  // at the second payload beat, when that verdict is already counted on the
  // buffer side; the buffer guards its own slots for the first beat.
  typedef enum logic [1:0] {HUNT, PAYLOAD, CHECK} frame_state_t;

  frame_state_t state;
  logic [5:0]   index;
  logic         armed;                 // cycles must follow on from here
  logic         broken;                // header out of sequence
  logic         dropped;               // no room in the skid buffer
  logic         failed;
  logic [31:0]  crc;
  logic         header;
  logic         verdict;               // check beat seen last cycle
  logic         crc_good;
  logic         marker_good;
  logic         frame_good;

  assign header = state == HUNT && enable && sync_q;

  always_ff @(posedge rx_clk) begin
    crc_good    <= ~crc == beat_q[31:0];
    marker_good <= marker_q;
    frame_good  <= !broken && !dropped;
  end

  always_ff @(posedge rx_clk or posedge rx_reset)
    if (rx_reset) begin
      state        <= HUNT;
      index        <= '0;
      armed        <= 1'b0;
      broken       <= 1'b0;
      dropped      <= 1'b0;
      failed       <= 1'b0;
      locked       <= 1'b0;
      verdict      <= 1'b0;
      beat_valid   <= 1'b0;
      frame_commit <= 1'b0;
      symbol_event <= 1'b0;
      fail_event   <= 1'b0;
    end else begin
      beat_valid   <= 1'b0;
      frame_commit <= 1'b0;
      symbol_event <= 1'b0;
      fail_event   <= 1'b0;
      verdict      <= state == CHECK;

      if (verdict) begin
        if (crc_good && marker_good && frame_good && !failed) begin
          frame_commit <= 1'b1;
        end else begin
          fail_event <= !failed;
          failed     <= 1'b1;
        end
      end

      case (state)
        HUNT:
          if (enable) begin
            if (idle_q) begin
              symbol_event <= 1'b1;
              locked       <= 1'b1;
            end else if (sync_q) begin
              symbol_event <= 1'b1;
              locked       <= 1'b1;
              broken       <= armed && !continuous_q;
              index        <= '0;
              state        <= PAYLOAD;
            end else if (locked) begin
              // Training words still arrive until the far end sees the
              // link come up; anything but idle or a header is an error after that.
              fail_event <= !failed;
              failed     <= 1'b1;
            end
          end
        PAYLOAD: begin
          if (index == 6'd1) begin
            dropped    <= !frame_space;
            beat_valid <= frame_space && !failed;
          end else begin
            beat_valid <= (index == 6'd0 || !dropped) && !failed;
          end
          index <= index + 6'd1;
          if (index == 6'd63)
            state <= CHECK;
        end
        default: begin
          // A failed first frame takes the link down, so the base is set
          // here whatever the verdict.
          symbol_event <= marker_q;
          armed        <= 1'b1;
          state        <= HUNT;
        end
      endcase
    end

  // DATA REGISTERS
  always_ff @(posedge rx_clk) begin
    beat_data  <= beat_q;
    beat_index <= index;
    if (header)
      frame_cycle <= beat_q[47:0];
    next_cycle <= frame_cycle + 48'd1;
  end

  // CRC
  // The state sits at all ones outside a frame, so a header starts from the
  // zlib initial value without a mux in the loop.
  always_ff @(posedge rx_clk)
    if (state == PAYLOAD || header)
      for (int j = 0; j < 32; j++)
        crc[j] <= ^({64'h0, crc} & CRC_MASK[j]) ^ crc_data_q[j];
    else
      crc <= 32'hFFFF_FFFF;

endmodule
