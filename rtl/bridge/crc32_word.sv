// One 32-bit step of the reflected CRC-32 (zlib), word taken as four bytes, low byte first.
module crc32_word (
  input  logic [31:0] crc,
  input  logic [31:0] data,
  output logic [31:0] next
);

  // Bit 0 goes in first, which is byte 0 bit 0, so the little-endian byte
  // order needs no reordering in the reflected form.
  function automatic logic [31:0] step(logic [31:0] state, logic [31:0] word);
    logic feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      feedback = state[0] ^ word[bit_index];
      state    = {1'b0, state[31:1]} ^ (feedback ? 32'hEDB8_8320 : 32'h0);
    end
    return state;
  endfunction

  assign next = step(crc, data);

endmodule
