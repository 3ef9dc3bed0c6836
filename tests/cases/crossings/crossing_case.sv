// Two clock domains joined by a toggle and a Gray count, for the crossing check self-test.
module crossing_case (
  input  logic       clk_a,
  input  logic       clk_b,
  output logic [3:0] led
);

  // A TO B
  logic toggle_a = 1'b0;
  (* async_reg = "true" *) logic [1:0] flag_sync = '0;

  always_ff @(posedge clk_a)
    toggle_a <= !toggle_a;

  always_ff @(posedge clk_b)
    flag_sync <= {flag_sync[0], toggle_a};

  // B TO A
  logic [2:0] count_b = '0;
  logic [2:0] gray_b = '0;
  (* async_reg = "true" *) logic [2:0] count_sync_meta = '0;
  (* async_reg = "true" *) logic [2:0] count_sync = '0;

  always_ff @(posedge clk_b) begin
    count_b <= count_b + 3'd1;
    gray_b  <= (count_b + 3'd1) ^ ((count_b + 3'd1) >> 1);
  end

  always_ff @(posedge clk_a) begin
    count_sync_meta <= gray_b;
    count_sync      <= count_sync_meta;
  end

  // BLOCK RAM, WRITTEN ON A AND READ ON B
  // The read register is cleared by a B register, as the page RAMs are.
  logic [35:0] ram_storage [512];
  logic [8:0]  write_address = '0;
  logic [8:0]  read_address = '0;
  logic        read_zero = 1'b0;
  logic [35:0] read_data;

  always_ff @(posedge clk_a) begin
    write_address <= write_address + 9'd1;
    ram_storage[write_address] <= {4{write_address}};
  end

  always_ff @(posedge clk_b) begin
    read_address <= read_address + 9'd3;
    read_zero    <= read_address[0];
    if (read_zero) read_data <= '0;
    else read_data <= ram_storage[read_address];
  end

  // DISTRIBUTED RAM, WRITTEN ON A AND READ ON B
  (* ram_style = "distributed" *) logic [3:0] tag_storage [16];
  logic [3:0] tag_write_address = '0;
  logic [3:0] tag_read_address = '0;
  logic [3:0] tag_read_data = '0;

  always_ff @(posedge clk_a) begin
    tag_write_address <= tag_write_address + 4'd1;
    tag_storage[tag_write_address] <= tag_write_address ^ count_sync;
  end

  always_ff @(posedge clk_b) begin
    tag_read_address <= tag_read_address + 4'd5;
    tag_read_data    <= tag_storage[tag_read_address];
  end

  // DISTRIBUTED RAM, WRITTEN AND READ ON A
  (* ram_style = "distributed" *) logic [3:0] history_storage [16];
  logic [3:0] history_read_address = '0;
  logic [3:0] history_read_data = '0;

  always_ff @(posedge clk_a) begin
    history_storage[tag_write_address] <= {count_sync, toggle_a};
    history_read_address <= history_read_address + 4'd3;
    history_read_data    <= history_storage[history_read_address];
  end

  assign led = {flag_sync[1] ^ (^read_data) ^ (^tag_read_data) ^ (^history_read_data), count_sync};

endmodule
