// Unit testbench of the command parser's format-2 check, driven word by word and checked against the command rules.
module command_check_tb #(
    parameter int SHOWN_ERRORS = 10   // lines per check, the rest only counted
);

  import "DPI-C" function int unsigned wtu_command_word0(input int op, input int unsigned address,
                                                         input int unsigned data);
  import "DPI-C" function int unsigned wtu_command_check(input int unsigned word0, input int unsigned word1);
  import "DPI-C" function int wtu_command_valid(input int unsigned word0, input int unsigned word1);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  // CLOCK
  logic clk = 1'b0;

  always #5 clk = !clk;

  // UNIT
  logic        reset         = 1'b1;
  logic        read_valid    = 1'b0;
  logic [31:0] read_word     = '0;
  logic        read_room;
  logic        command_valid;
  logic        command_error;
  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic        command_ready = 1'b1;
  logic [4:0]  command_free  = 5'd16;
  logic [15:0] dropped_words;
  logic        command_lost;

  command_parser parser (
    .clk             (clk),
    .reset           (reset),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_room       (read_room),
    .command_valid   (command_valid),
    .command_error   (command_error),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .command_ready   (command_ready),
    .command_free    (command_free),
    .dropped_words   (dropped_words),
    .command_lost    (command_lost)
  );

  // CHECK HELPERS
  int errors = 0;
  int now    = 0;                      // clk cycles
  int check_errors [string];

  function automatic void fail(input string check, input string message);
    errors++;
    if (!check_errors.exists(check))
      check_errors[check] = 0;
    check_errors[check]++;
    if (check_errors[check] <= SHOWN_ERRORS)
      $display("cycle %0d ERROR %s: %s", now, check, message);
  endfunction

  // CHECK OF A PAIR
  // CRC-16/CCITT-FALSE over {word0[15:0], word1}, most significant bit
  // first, written from the interface specification apart from the model
  function automatic logic [15:0] crc16(input logic [15:0] state, input logic [7:0] data);
    for (int i = 7; i >= 0; i--)
      state = {state[14:0], 1'b0} ^ ((state[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return state;
  endfunction

  function automatic logic [15:0] pair_check(input logic [31:0] word0, input logic [31:0] word1);
    logic [15:0] state;
    logic [47:0] bits;
    state = 16'hFFFF;
    bits  = {word0[15:0], word1};
    for (int b = 5; b >= 0; b--)
      state = crc16(state, bits[8 * b +: 8]);
    return state;
  endfunction

  function automatic bit pair_passes(input logic [31:0] word0, input logic [31:0] word1);
    return (word0[15:12] == OP_WRITE || word0[15:12] == OP_READ) && pair_check(word0, word1) == word0[31:16];
  endfunction

  // Good commands come from the model's command builder
  function automatic logic [31:0] build_word0(input logic [3:0] op, input logic [11:0] address,
                                              input logic [31:0] data);
    logic [31:0] word0;
    word0 = wtu_command_word0(int'(op), 32'(address), data);
    if (word0[15:0] != {op, address} || word0[31:16] != pair_check(word0, data))
      fail("check value", $sformatf("model builds %h for op %0d address %h data %h, specification check %h", word0,
                                    op, address, data, pair_check({16'h0, op, address}, data)));
    return word0;
  endfunction

  // REFERENCE PARSER
  // The rules of the interface specification, Commands: one held first
  // word at most, a pair that passes goes as a command, a pair that fails
  // as an ERROR entry with the held first word, and the new word is then
  // held. An entry is due in the cycle after the pair's second word.
  typedef struct {
    bit          error;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          due;
    string       check;              // group named by a mismatch
  } entry_t;

  entry_t      expected [$];
  bit          held      = 1'b0;
  logic [31:0] held_word;
  string       scenario  = "good pair";
  string       read_label = "good pair"; // scenario of the word on read_word
  int          commands  = 0;
  int          rejected  = 0;
  int          words     = 0;

  function automatic void reference_word(input logic [31:0] word, input string label, input int cycle);
    entry_t entry;
    words++;
    if (!held) begin
      held      = 1'b1;
      held_word = word;
      return;
    end
    if (pair_passes(held_word, word) != (wtu_command_valid(held_word, word) != 0))
      fail("check value", $sformatf("model judges %h %h as %0d, specification as %0b", held_word, word,
                                    wtu_command_valid(held_word, word), pair_passes(held_word, word)));
    entry.due   = cycle + 1;
    entry.check = label;
    if (pair_passes(held_word, word)) begin
      entry.error   = 1'b0;
      entry.write   = held_word[15:12] == OP_WRITE;
      entry.address = held_word[11:0];
      entry.data    = word;
      held          = 1'b0;
      commands++;
    end else begin
      entry.error   = 1'b1;
      entry.write   = 1'b0;
      entry.address = '0;
      entry.data    = held_word;
      held_word     = word;
      rejected++;
    end
    expected.push_back(entry);
  endfunction

  // MONITOR
  // Samples every rising edge. The driver moves the inputs on falling edges.
  int entries_seen = 0;

  string last_label = "timing";          // scenario of the word read in the cycle before

  always @(posedge clk) begin
    entry_t entry;
    string  pushed;
    string  due;

    now++;
    if (reset) begin
      if (command_valid)
        fail("reset", "entry pushed in a bridge reset");
      if (read_room)
        fail("reset", "read room shown in a bridge reset");
    end else begin
      if (read_valid)
        reference_word(read_word, read_label, now);

      // ENTRIES
      // A read's data word is ignored, so it is not compared. An entry with
      // none due goes to the scenario of the word before it.
      if (command_valid) begin
        entries_seen++;
        pushed = command_error ? "ERROR" : "command";
        if (expected.size() == 0 || expected[0].due > now) begin
          fail(last_label, $sformatf("%s entry with data %h and none due", pushed, command_data));
        end else begin
          entry = expected.pop_front();
          if (entry.due != now)
            fail("timing", $sformatf("entry due in cycle %0d pushed in cycle %0d", entry.due, now));
          due = entry.error ? "an ERROR entry" : "a command";
          if (command_error != entry.error)
            fail(entry.check, $sformatf("%s entry where %s was due (first word %h)", pushed, due,
                                        entry.error ? entry.data : {20'h0, entry.address}));
          else if (entry.error && command_data != entry.data)
            fail("error entry", $sformatf("ERROR entry carries %h, the held first word was %h", command_data,
                                          entry.data));
          else if (!entry.error && (command_write != entry.write || command_address != entry.address
                                    || (entry.write && command_data != entry.data)))
            fail(entry.check, $sformatf("command write %b address %h data %h, expected write %b address %h data %h",
                                        command_write, command_address, command_data, entry.write, entry.address,
                                        entry.data));
        end
      end
      while (expected.size() != 0 && expected[0].due < now) begin
        entry = expected.pop_front();
        due = entry.error ? "ERROR" : "command";
        fail("timing", $sformatf("%s entry due in cycle %0d not pushed", due, entry.due));
      end
    end
    last_label = read_valid && !reset ? read_label : "timing";
  end

  // DRIVER
  // Each word carries the name of its scenario to the reference
  int    gap_percent = 0;              // chance of an idle cycle before a word

  task automatic send(input logic [31:0] word);
    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk);
      read_valid = 1'b0;
    end
    @(negedge clk);
    read_valid = 1'b1;
    read_word  = word;
    read_label = scenario;
  endtask

  // Lets the reference take the word just sent
  task automatic settle();
    @(posedge clk);
    #1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      read_valid = 1'b0;
    end
  endtask

  task automatic send_command(input logic [3:0] op, input logic [11:0] address, input logic [31:0] data);
    send(build_word0(op, address, data));
    send(data);
  endtask

  task automatic send_random_command();
    send_command($urandom_range(1) != 0 ? OP_WRITE : OP_READ, 12'($urandom), $urandom);
  endtask

  // A bridge reset with no entry due, after which nothing is held. The
  // caller may send a word in the first cycle after it.
  task automatic bridge_reset(input int cycles);
    idle(2);
    reset = 1'b1;
    idle(cycles);
    reset = 1'b0;
    held  = 1'b0;
  endtask

  // Ends a scenario with a good command, so the next one starts with
  // nothing held. The words between are judged by the reference.
  task automatic realign();
    int tries;
    tries = 0;
    settle();
    while (held && tries < 4) begin
      send_random_command();
      settle();
      tries++;
    end
    if (held)
      fail("sequence", "the parser's reference still holds a word after four good commands");
  endtask

  // TEST SEQUENCE
  initial begin
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] stale;
    int          flips;
    int          stale_runs;
    int          bad_ops;

    // CHECK VALUES
    // The specification's check value and example commands, for the CRC
    // written here and the model's command builder
    if (crc16(crc16(crc16(crc16(crc16(crc16(crc16(crc16(crc16(16'hFFFF, "1"), "2"), "3"), "4"), "5"), "6"), "7"),
                            "8"), "9") != 16'h29B1)
      fail("check value", "CRC of \"123456789\" is not 0x29B1");
    if (pair_check(32'h0000_2000, 32'h0) != 16'h3B18 || build_word0(OP_READ, 12'h000, 32'h0) != 32'h3B18_2000)
      fail("check value", "Read ID is not 0x3B18_2000");
    if (pair_check(32'h0000_2001, 32'h0) != 16'h9149 || build_word0(OP_READ, 12'h001, 32'h0) != 32'h9149_2001)
      fail("check value", "Read VERSION is not 0x9149_2001");
    if (pair_check(32'h0000_1009, 32'h1234_5678) != 16'h08C4
        || build_word0(OP_WRITE, 12'h009, 32'h1234_5678) != 32'h08C4_1009)
      fail("check value", "write of 0x1234_5678 to SCRATCH is not 0x08C4_1009");

    idle(4);
    reset = 1'b0;

    // GOOD PAIRS
    // Back to back, then with idle cycles between words
    scenario = "good pair";
    send(32'h3B18_2000);
    send(32'h0000_0000);
    send(32'h9149_2001);
    send(32'h0000_0000);
    send(32'h08C4_1009);
    send(32'h1234_5678);
    for (int i = 0; i < 400; i++) begin
      gap_percent = i < 200 ? 0 : 40;
      send_random_command();
    end
    gap_percent = 0;

    // SINGLE-BIT ERRORS
    // Every bit of either word flipped in turn, each pair then followed by
    // good commands. The flipped pair must give an ERROR entry with its
    // first word, and its second word is held.
    flips = 0;
    for (int c = 0; c < 24; c++) begin
      for (int b = 0; b < 64; b++) begin
        gap_percent = c % 2 == 0 ? 0 : 30;
        word1 = c == 0 ? 32'h1234_5678 : $urandom;
        word0 = c == 0 ? build_word0(OP_WRITE, 12'h009, word1)
                       : build_word0(c % 3 == 0 ? OP_READ : OP_WRITE, 12'($urandom), word1);
        if (b < 32)
          word0[b] = !word0[b];
        else
          word1[b - 32] = !word1[b - 32];
        if (pair_passes(word0, word1))
          fail("single bit", $sformatf("flipped pair %h %h passes the specification's check", word0, word1));
        scenario = "single bit";
        send(word0);
        send(word1);
        scenario = "good pair";
        realign();
        flips++;
      end
    end
    gap_percent = 0;

    // STALE DATA WORD
    // A data word left from an interrupted command, then a good command.
    // The parser moves on by one word and executes the command. Half of
    // the stale words carry op 1 or 2, the worst case.
    stale_runs = 0;
    for (int i = 0; i < 300; i++) begin
      gap_percent = i % 3 == 0 ? 30 : 0;
      stale = $urandom;
      if (i % 2 == 0)
        stale[15:12] = i % 4 == 0 ? OP_WRITE : OP_READ;
      word1 = $urandom;
      word0 = build_word0(i % 2 == 0 ? OP_WRITE : OP_READ, 12'($urandom), word1);
      scenario = "stale word";
      send(stale);
      send(word0);
      send(word1);
      settle();
      if (held)
        fail("stale word", $sformatf("stale word %h followed by %h %h leaves a word held", stale, word0, word1));
      scenario = "good pair";
      realign();
      stale_runs++;
    end
    gap_percent = 0;

    // A stale word whose pair with the next word passes, the chance of
    // 2^-16: that pair goes as a command and the next word is held
    scenario = "stale word";
    for (int i = 0; i < 4; i++) begin
      word1 = $urandom;
      word0 = build_word0(OP_WRITE, 12'($urandom), word1);
      stale = {16'h0, i % 2 == 0 ? OP_WRITE : OP_READ, 12'($urandom)};
      stale[31:16] = pair_check(stale, word0);
      send(stale);
      send(word0);
      send(word1);
      realign();
    end

    // OP FIELD
    // A pair whose check matches but whose op is neither 1 nor 2 fails
    scenario = "bad op";
    bad_ops = 0;
    for (int op = 0; op < 16; op++)
      if (4'(op) != OP_WRITE && 4'(op) != OP_READ)
        for (int i = 0; i < 4; i++) begin
          word1 = $urandom;
          word0 = {16'h0, 4'(op), 12'($urandom)};
          word0[31:16] = pair_check(word0, word1);
          send(word0);
          send(word1);
          scenario = "good pair";
          realign();
          scenario = "bad op";
          bad_ops++;
        end

    // BRIDGE RESET BETWEEN THE WORDS OF A COMMAND
    // The first word is lost and the data word, sent in the first cycle
    // after the reset, is taken as a first word and answered by an ERROR
    // entry, and the next command is executed whole
    for (int i = 0; i < 40; i++) begin
      word1 = $urandom;
      word0 = build_word0(i % 2 == 0 ? OP_WRITE : OP_READ, 12'($urandom), word1);
      scenario = "reset";
      send(word0);
      bridge_reset(1 + i % 3);
      read_valid = 1'b1;
      read_word  = word1;
      read_label = scenario;
      send_random_command();
      scenario = "good pair";
      realign();
    end

    idle(4);
    if (expected.size() != 0)
      fail("timing", $sformatf("%0d entries due and not pushed at the end", expected.size()));

    // FIGURES
    $display("command_check_tb: %0d words, %0d entries, %0d commands and %0d ERROR entries due", words, entries_seen,
             commands, rejected);
    $display("command_check_tb: %0d single-bit errors, %0d stale words, %0d pairs with a bad op", flips, stale_runs,
             bad_ops);
    foreach (check_errors[check])
      $display("command_check_tb: %0d errors of the %s check", check_errors[check], check);
    if (errors != 0)
      $fatal(1, "command_check_tb: %0d errors", errors);
    $display("command_check_tb: PASS");
    $finish;
  end

endmodule
