// Developer testbench for the change compactor against a behavioural count and sort.
module change_compactor_tb;
  import compactor_pkg::*;

  localparam int LATENCY        = 5;
  localparam int SIDEBAND_WIDTH = 24;

  logic                      core_clk = 1'b0;
  logic                      core_reset = 1'b1;
  logic                      in_valid = 1'b0;
  logic [63:0]               in_mask = '0;
  logic [SIDEBAND_WIDTH-1:0] in_sideband = '0;
  logic                      out_valid;
  logic [63:0]               out_mask;
  logic [SIDEBAND_WIDTH-1:0] out_sideband;
  logic [6:0]                out_count;
  change_class_t             out_class;
  logic [7:0][5:0]           out_position;

  change_compactor #(.SIDEBAND_WIDTH(SIDEBAND_WIDTH)) dut (.*);

  always #5 core_clk = ~core_clk;

  // REFERENCE
  // Queued as {mask, sideband, input cycle}
  typedef logic [64+SIDEBAND_WIDTH+32-1:0] bank_t;

  bank_t       expected[$];
  int unsigned cycle;
  int unsigned checked;
  int unsigned errors;
  int unsigned class_seen[4];
  int          random_banks = 200000;

  always @(posedge core_clk) cycle <= core_reset ? 0 : cycle + 1;

  function automatic void check(input bank_t bank);
    logic [63:0]               mask;
    logic [SIDEBAND_WIDTH-1:0] sideband;
    logic [31:0]               sent;
    int                        count;
    logic [7:0][5:0]           position;
    change_class_t             kind;
    {mask, sideband, sent} = bank;
    count    = 0;
    position = '0;
    for (int j = 0; j < 64; j++) begin
      if (mask[j]) begin
        if (count < 8) position[count] = 6'(j);
        count++;
      end
    end
    kind = count == 0 ? CLASS_NONE : count <= 8 ? CLASS_SPARSE : CLASS_LITERAL;
    class_seen[kind]++;
    if (cycle != sent + LATENCY || out_mask !== mask || out_sideband !== sideband
        || out_count !== 7'(count) || out_class !== kind || out_position !== position) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH cycle %0d (in %0d) mask %h: count %0d/%0d class %0d/%0d positions %h/%h sideband %h/%h",
                 cycle, sent, mask, out_count, count, out_class, kind,
                 out_position, position, out_sideband, sideband);
    end
    checked++;
  endfunction

  always @(posedge core_clk) begin
    if (!core_reset && out_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("UNEXPECTED output at cycle %0d", cycle);
      end else begin
        check(expected.pop_front());
      end
    end
  end

  // STIMULUS
  logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_random();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic logic [63:0] random_bits(input int count);
    logic [63:0] mask = '0;
    while ($countones(mask) < count) mask[6'(next_random())] = 1'b1;
    return mask;
  endfunction

  // One bank per call, after a random gap of idle cycles with junk on the inputs
  int gap_percent = 0;

  task automatic send(input logic [63:0] mask);
    logic [SIDEBAND_WIDTH-1:0] tag;
    while (int'(next_random() % 100) < gap_percent) begin
      @(negedge core_clk);
      in_valid    = 1'b0;
      in_mask     = next_random();
      in_sideband = SIDEBAND_WIDTH'(next_random());
    end
    tag = SIDEBAND_WIDTH'(next_random());
    @(negedge core_clk);
    in_valid    = 1'b1;
    in_mask     = mask;
    in_sideband = tag;
    expected.push_back({mask, tag, cycle});
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      in_valid = 1'b0;
      in_mask  = next_random();
    end
  endtask

  // A reset in mid-traffic drops the banks in flight, and the first edge
  // after it takes a new bank.
  task automatic reset_pipeline(input logic [63:0] mask);
    logic [SIDEBAND_WIDTH-1:0] tag;
    @(negedge core_clk);
    core_reset = 1'b1;
    in_valid   = 1'b1;
    repeat (3) @(negedge core_clk);
    expected.delete();
    tag         = SIDEBAND_WIDTH'(next_random());
    core_reset  = 1'b0;
    in_mask     = mask;
    in_sideband = tag;
    expected.push_back({mask, tag, cycle});
  endtask

  initial begin
    logic [63:0] mask;
    if ($value$plusargs("seed=%h", state) && state == 0) state = 1;
    void'($value$plusargs("banks=%d", random_banks));
    repeat (3) @(negedge core_clk);
    core_reset = 1'b0;

    // DIRECTED
    send('0);
    for (int j = 0; j < 64; j++) send(64'd1 << j);
    send('1);
    send(64'hFF);
    send(64'hFF00_0000_0000_0000);
    send(64'h8000_0000_0000_0001);
    send(64'h8000_0001_8000_0001);
    send(64'h0000_0001_8000_0000);
    send(64'h8080_8080_8080_8080);
    send(64'h0101_0101_0101_0101);
    send(64'h1111_1111_0000_0000);
    send(64'h1FF);
    send(64'hFF80_0000_0000_0000);
    send(64'h8080_8080_8080_8081);
    send(64'h0000_0000_0000_01FF);
    send(64'h0000_0001_FF00_0000);
    for (int j = 0; j < 64; j++) send(~(64'd1 << j));
    for (int j = 0; j <= 56; j++) send(64'hFF << j);
    for (int j = 0; j <= 55; j++) send(64'h1FF << j);
    for (int j = 0; j < 63; j++) send(64'h3 << j);

    // RANDOM
    gap_percent = 20;
    for (int n = 0; n < random_banks; n++) begin
      case (next_random() % 8)
        0:       mask = '0;
        1, 2, 3: mask = random_bits(1 + int'(next_random() % 8));
        4:       mask = random_bits(9 + int'(next_random() % 4));
        5:       mask = next_random() & next_random() & next_random();
        default: mask = next_random();
      endcase
      send(mask);
      if (n == random_banks / 2) gap_percent = 0;
    end

    // RESET IN FLIGHT
    send(64'h5);
    send(64'h7);
    reset_pipeline(64'h8000_0000_0000_0000);
    send(64'h0000_0000_0000_0001);
    idle(LATENCY + 2);

    if (expected.size() != 0) begin
      errors++;
      $display("MISSING %0d outputs", expected.size());
    end
    $display("checked %0d banks: none %0d, sparse %0d, literal %0d, errors %0d",
             checked, class_seen[CLASS_NONE], class_seen[CLASS_SPARSE], class_seen[CLASS_LITERAL], errors);
    if (errors != 0 || checked < random_banks) $fatal(1, "change compactor test FAILED");
    $display("change compactor test PASSED");
    $finish;
  end

endmodule
