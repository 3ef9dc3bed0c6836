// Developer testbench of the page stager: coder-like bundles on two lanes per port, page scoreboard.
`timescale 1ns / 1ps

module stager_tb;

  localparam int LATENCY     = 14;     // admission to bundle, as in the coder lanes
  localparam int BODY_BITS   = 8000;
  localparam int HEADER      = 6;       // header words ahead of the body
  localparam int RESERVE     = 18;
  localparam int ROOM_BITS   = 84 + RESERVE;
  localparam int HALF_BITS   = 4000;
  localparam int TRAFFIC_NS  = 700_000;
  localparam int URGENT_NS   = 400;     // urgent event to the reader's choice, with margin

  // CLOCKS
  // The sram clock drifts around 133 MHz against a fixed 100 MHz core clock.
  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;
  real  sram_half_ns = 3.75;

  always #5 core_clk = !core_clk;

  initial forever begin
    #(sram_half_ns) sram_clk = !sram_clk;
    if (($urandom % 256) == 0) sram_half_ns = 3.6 + real'($urandom % 30) / 100.0;
  end

  // DEVICE
  logic                  core_reset = 1'b1;
  logic                  sram_reset = 1'b1;
  logic [3:0]            bundle_valid = '0;
  logic [3:0][4:0]       bundle_k;
  logic [3:0][1:0]       bundle_old_count;
  logic [3:0][1:0][8:0]  bundle_old_address;
  logic [3:0][1:0][31:0] bundle_old_data;
  logic [3:0]            bundle_close;
  logic [3:0]            bundle_close_half;
  logic [3:0][31:0]      bundle_close_word;
  logic [3:0]            bundle_open;
  logic [3:0]            bundle_open_half;
  logic [3:0][2:0][31:0] bundle_open_word;
  logic [3:0]            bundle_mask_write;
  logic [3:0][1:0][31:0] bundle_open_mask;
  logic [3:0][1:0]       bundle_new_count;
  logic [3:0][2:0][8:0]  bundle_new_address;
  logic [3:0][2:0][31:0] bundle_new_data;
  logic [3:0]            half_full_crossed;
  logic [127:0]          other_half_free;
  logic                  reader_reset;
  logic                  page_valid;
  logic                  page_ready = 1'b0;
  logic [7:0]            page_word_index;
  logic [31:0]           page_data;
  logic                  page_last;
  logic                  ring_slot_free = 1'b0;
  logic                  reader_idle;

  page_stager dut (.*);

  // CHECK HELPERS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 20) $fatal(1, "stager_tb: too many errors");
  endfunction

  // BANK MODEL
  // Each bank follows the coder's page rules with random group sizes. The
  // words written are remembered so that every flushed page can be checked.
  // Header words 4 and 5 hold the bank's mask, written with every open and
  // rewritten alone by a mask pass on an empty page.
  typedef struct {
    bit        half;
    bit        opened;
    bit        start;
    int        word;
    int        fill;
    int        run;
    int        page_number;
    bit [63:0] mask;
    bit        rewritten;  // words 4 and 5 rewritten since the page opened
    bit [31:0] header [HEADER];
    bit [31:0] body [256 - HEADER];
  } bank_t;

  typedef struct {
    int        page_number;
    bit        rewritten;
    int        words;       // defined body words
    bit [31:0] page [256];
  } page_t;

  typedef struct {
    bit             valid;
    bit [4:0]       k;
    bit [1:0]       old_count;
    bit [1:0][8:0]  old_address;
    bit [1:0][31:0] old_data;
    bit             close;
    bit             close_half;
    bit [31:0]      close_word;
    bit             open;
    bit             open_half;
    bit [2:0][31:0] open_word;
    bit             mask_write;
    bit [1:0][31:0] open_mask;
    bit [1:0]       new_count;
    bit [2:0][8:0]  new_address;
    bit [2:0][31:0] new_data;
    bit             half_full;
    int             bank;
  } bundle_t;

  typedef enum {KIND_FRAME, KIND_GAP, KIND_FLUSH, KIND_MASK} kind_t;

  bank_t   banks [128];
  page_t   expected [128][$];
  int      epoch = 0;
  bit      hot [128];
  int      storm_rounds = 0;
  longint  pages_checked = 0;
  longint  urgent_pages = 0;
  longint  closes = 0;
  longint  mask_closes = 0;
  longint  mask_rewrites = 0;
  longint  masked_pages = 0;
  longint  rewritten_pages = 0;

  function automatic void reset_banks();
    for (int b = 0; b < 128; b++) begin
      banks[b].half     = 1'b0;
      banks[b].opened   = 1'b0;
      banks[b].start    = 1'b1;
      banks[b].word     = 0;
      banks[b].fill     = 0;
      banks[b].run      = 0;
      banks[b].page_number = 0;
      banks[b].mask     = new_mask();  // the mask in force when the reset ends
      expected[b].delete();
    end
  endfunction

  function automatic int used(input int b);
    return 32 * banks[b].word + banks[b].fill;
  endfunction

  function automatic bit room_ok(input int b);
    return used(b) + ROOM_BITS <= BODY_BITS;
  endfunction

  function automatic void open_page(input int b, input bit gap, inout bundle_t bundle);
    bundle.open      = 1'b1;
    bundle.open_half = banks[b].half;
    banks[b].header[0] = {16'(banks[b].page_number), 8'(epoch), 1'b0, 1'(b / 64), 6'(b % 64)};
    banks[b].header[1] = $urandom;
    banks[b].header[2] = {14'd0, gap, banks[b].start, 16'($urandom)};
    for (int i = 0; i < 3; i++) bundle.open_word[i] = banks[b].header[i];
    write_mask(b, bundle);
    banks[b].opened = 1'b1;
    banks[b].rewritten = 1'b0;
  endfunction

  function automatic void write_mask(input int b, inout bundle_t bundle);
    bundle.mask_write   = 1'b1;
    bundle.open_half    = banks[b].half;
    banks[b].header[4]  = banks[b].mask[31:0];
    banks[b].header[5]  = banks[b].mask[63:32];
    bundle.open_mask[0] = banks[b].header[4];
    bundle.open_mask[1] = banks[b].header[5];
  endfunction

  function automatic bit [63:0] new_mask();
    case ($urandom % 4)
      0:       return '0;
      1:       return '1;
      default: return {$urandom, $urandom};
    endcase
  endfunction

  // Writes the closing page's last words and word 3, then opens the other half
  function automatic void close_page(input int b, input int closing_bits, input bit flush,
                                     input bit gap, input bit mask, inout bundle_t bundle);
    page_t page;
    int    old_words;

    old_words = (banks[b].fill + closing_bits + 31) / 32;
    bundle.old_count = 2'(old_words);
    for (int i = 0; i < old_words; i++) begin
      bundle.old_address[i] = {banks[b].half, 8'(HEADER + banks[b].word + i)};
      bundle.old_data[i]    = $urandom;
      banks[b].body[banks[b].word + i] = bundle.old_data[i];
    end
    bundle.close      = 1'b1;
    bundle.close_half = banks[b].half;
    bundle.close_word = {17'd0, mask, flush, 13'(used(b) + closing_bits)};

    page.page_number = banks[b].page_number;
    page.rewritten   = banks[b].rewritten;
    page.words    = banks[b].word + old_words;
    for (int i = 0; i < HEADER; i++) page.page[i] = banks[b].header[i];
    page.page[3] = bundle.close_word;
    for (int i = 0; i < page.words; i++) page.page[HEADER + i] = banks[b].body[i];
    expected[b].push_back(page);
    closes++;
    if (mask) mask_closes++;

    banks[b].half     = !banks[b].half;
    banks[b].page_number = (banks[b].page_number + 1) % 65536;
    banks[b].start    = 1'b0;
    banks[b].word     = 0;
    banks[b].fill     = 0;
    banks[b].run      = 0;
    open_page(b, gap, bundle);
  endfunction

  function automatic void add_words(input int b, input int bits, inout bundle_t bundle);
    int total;
    int full;
    total = banks[b].fill + bits;
    full  = total / 32;
    bundle.new_count = 2'(full);
    for (int i = 0; i < full; i++) begin
      bundle.new_address[i] = {banks[b].half, 8'(HEADER + banks[b].word + i)};
      bundle.new_data[i]    = $urandom;
      banks[b].body[banks[b].word + i] = bundle.new_data[i];
    end
    banks[b].word += full;
    banks[b].fill  = total % 32;
  endfunction

  function automatic int group_bits(input int b);
    int choice;
    if (storm_rounds > 0) return 66;
    choice = int'($urandom % 100);
    if (hot[b]) return choice < 50 ? 84 : 66;
    if (choice < 85) return 0;
    if (choice < 97) return 11 + int'($urandom % 43);
    return 66;
  endfunction

  function automatic bundle_t visit(input int b, input kind_t kind);
    bundle_t bundle;
    int      bits;
    int      used_before;
    int      run_bits;

    // Fields that a bundle does not use carry other data
    bundle = '{default: '0};
    bundle.open_word = {$urandom, $urandom, $urandom};
    bundle.open_mask = {$urandom, $urandom};
    bundle.valid = 1'b1;
    bundle.k     = 5'((b % 64) / 2);
    bundle.bank  = b;
    used_before       = used(b);
    run_bits     = banks[b].run == 0 ? 0 : banks[b].run <= 16 ? 6 : 18;

    if (kind == KIND_FRAME) begin
      bits = group_bits(b);
      if (bits == 0) begin
        // The coder opens a bank's first page of an epoch at its first
        // frame, since the detector's cleared valid bits make it a literal
        if (!banks[b].opened) open_page(b, 1'b0, bundle);
        banks[b].run++;
        return bundle;
      end
      bits += run_bits;
      banks[b].run = 0;
      if (used_before + bits + RESERVE > BODY_BITS) begin
        close_page(b, 0, 1'b0, 1'b0, 1'b0, bundle);
        add_words(b, bits, bundle);
      end else begin
        if (!banks[b].opened) open_page(b, 1'b0, bundle);
        add_words(b, bits, bundle);
        bundle.half_full = used_before < HALF_BITS && used(b) >= HALF_BITS;
      end
    end else begin
      // A mask pass's visits carry the new mask
      if (kind == KIND_MASK) banks[b].mask = new_mask();
      if (used_before != 0 || banks[b].run != 0) begin
        close_page(b, run_bits, kind == KIND_FLUSH, kind == KIND_GAP, kind == KIND_MASK, bundle);
      end else if (kind == KIND_GAP) begin
        open_page(b, 1'b1, bundle);
      end else if (kind == KIND_MASK && banks[b].opened) begin
        write_mask(b, bundle);
        banks[b].rewritten = 1'b1;
        mask_rewrites++;
      end
    end
    return bundle;
  endfunction

  // ADMISSION AND LANE PIPELINES
  // Both lanes of a port take one bank pair per cycle in lockstep. A pair
  // that may close needs the other half free for both banks.
  bundle_t line [4][LATENCY];
  int      next_k [2];
  kind_t   round_kind [2];
  bit      pass_request [2];
  bit      round_open [2];     // a round's kind is chosen and it has not ended
  kind_t   forced_passes [2][$];
  bit      traffic = 1'b0;
  bit      bypass_once = 1'b0;
  bit      urgent_pending [128];
  realtime urgent_time [128];

  function automatic bit admit(input int port, input int k, input kind_t kind);
    for (int lane = 0; lane < 2; lane++) begin
      int b = 64 * port + 2 * k + lane;
      if (kind != KIND_FRAME || !room_ok(b))
        if (!other_half_free[b]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void drive(input int lane, input bundle_t bundle);
    bundle_valid[lane]       <= bundle.valid;
    bundle_k[lane]           <= bundle.k;
    bundle_old_count[lane]   <= bundle.old_count;
    bundle_old_address[lane] <= bundle.old_address;
    bundle_old_data[lane]    <= bundle.old_data;
    bundle_close[lane]       <= bundle.close;
    bundle_close_half[lane]  <= bundle.close_half;
    bundle_close_word[lane]  <= bundle.close_word;
    bundle_open[lane]        <= bundle.open;
    bundle_open_half[lane]   <= bundle.open_half;
    bundle_open_word[lane]   <= bundle.open_word;
    bundle_mask_write[lane]  <= bundle.mask_write;
    bundle_open_mask[lane]   <= bundle.open_mask;
    bundle_new_count[lane]   <= bundle.new_count;
    bundle_new_address[lane] <= bundle.new_address;
    bundle_new_data[lane]    <= bundle.new_data;
    half_full_crossed[lane]  <= bundle.half_full;
    if (bundle.valid && bundle.half_full && expected[bundle.bank].size() != 0
        && !urgent_pending[bundle.bank]) begin
      urgent_pending[bundle.bank] = 1'b1;
      urgent_time[bundle.bank]    = $realtime;
    end
  endfunction

  always @(posedge core_clk) begin
    bundle_t fresh [4];
    for (int lane = 0; lane < 4; lane++) fresh[lane] = '{default: '0};

    if (core_reset) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < LATENCY; i++) line[lane][i] = '{default: '0};
        drive(lane, fresh[lane]);
      end
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (!round_open[port]) begin
          if (forced_passes[port].size() != 0) begin
            round_kind[port]   = forced_passes[port].pop_front();
            pass_request[port] = forced_passes[port].size() != 0;
          end else if (pass_request[port]) begin
            round_kind[port]   = ($urandom % 2) == 0 ? KIND_MASK : kind_t'(1 + $urandom % 2);
            // A pass straight after another finds empty pages
            pass_request[port] = traffic && !ring_quiet && ($urandom % 3) == 0;
          end else if (traffic) round_kind[port] = KIND_FRAME;
          else continue;
          round_open[port] = 1'b1;
        end
        if (($urandom % 8) == 0) continue;
        if (!admit(port, next_k[port], round_kind[port])) continue;
        for (int lane = 0; lane < 2; lane++)
          fresh[2 * port + lane] = visit(64 * port + 2 * next_k[port] + lane, round_kind[port]);
        next_k[port] = (next_k[port] + 1) % 32;
        if (next_k[port] == 0) round_open[port] = 1'b0;
        if (next_k[port] == 0 && port == 1 && storm_rounds > 0) storm_rounds--;
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (bypass_once) drive(lane, fresh[lane]);
        else begin
          drive(lane, line[lane][LATENCY-1]);
          for (int i = LATENCY - 1; i > 0; i--) line[lane][i] = line[lane][i-1];
          line[lane][0] = fresh[lane];
        end
      end
      bypass_once = 1'b0;
    end
  end

  // PAGE MONITOR
  bit [31:0] collected [256];
  int        collect_count = 0;
  int        last_index = 255;
  bit        word0_seen = 1'b0;

  // Every page is queued by an event, so one that starts with no event since
  // the reader reported idle was queued while it did
  bit        idle_since_event = 1'b0;

  always @(posedge sram_clk) begin
    if (reader_reset) begin
      if (page_valid) fail("page word presented while the reader is in reset");
      if (reader_idle) fail("flush reader idle in reset");
      collect_count    = 0;
      last_index       = 255;
      word0_seen       = 1'b0;
      idle_since_event = 1'b0;
    end else begin
      if (reader_idle && page_valid) fail("flush reader idle with a page word presented");
      if (reader_idle) idle_since_event = 1'b1;
      if (dut.reader.event_valid != '0) idle_since_event = 1'b0;
      if (page_valid && page_word_index == 8'd0 && !word0_seen) begin
        if (idle_since_event) fail("page started with no event since the flush reader reported idle");
        word0_seen = 1'b1;
        check_urgent(page_data);
      end
      if (page_valid && page_ready) begin
        if (int'(page_word_index) != (last_index + 1) % 256)
          fail($sformatf("page word %0d follows %0d", page_word_index, last_index));
        if (page_last != (page_word_index == 8'd255))
          fail($sformatf("page_last %0d at word %0d", page_last, page_word_index));
        last_index = int'(page_word_index);
        collected[page_word_index] = page_data;
        if (page_last) begin
          check_page();
          word0_seen = 1'b0;
        end
      end
    end
  end

  function automatic void check_urgent(input bit [31:0] word0);
    int bank = 64 * int'(word0[6]) + int'(word0[5:0]);
    if (urgent_pending[bank]) begin
      urgent_pages++;
      return;
    end
    for (int b = 0; b < 128; b++)
      if (b != bank && urgent_pending[b] && $realtime - urgent_time[b] > URGENT_NS)
        fail($sformatf("bank %0d flushed ahead of urgent bank %0d (waiting %0.0f ns)",
                       bank, b, $realtime - urgent_time[b]));
  endfunction

  function automatic void check_page();
    int    bank = 64 * int'(collected[0][6]) + int'(collected[0][5:0]);
    page_t page;
    if (collected[0][15:8] != 8'(epoch)) begin
      fail($sformatf("page of bank %0d from epoch %0d in epoch %0d", bank, collected[0][15:8], epoch));
      return;
    end
    if (expected[bank].size() == 0) begin
      fail($sformatf("unexpected page of bank %0d sequence %0d", bank, collected[0][31:16]));
      return;
    end
    page = expected[bank].pop_front();
    if (collected[0][31:16] != 16'(page.page_number))
      fail($sformatf("bank %0d sequence %0d flushed, %0d expected", bank, collected[0][31:16], page.page_number));
    for (int i = 0; i < HEADER + page.words; i++)
      if (collected[i] != page.page[i])
        fail($sformatf("bank %0d sequence %0d word %0d is %h, %h expected",
                       bank, page.page_number, i, collected[i], page.page[i]));
    if (collected[4] != 0 || collected[5] != 0) masked_pages++;
    if (page.rewritten) rewritten_pages++;
    urgent_pending[bank] = 1'b0;
    pages_checked++;
  endfunction

  // PAGE RAM HEADER WORDS
  // The page RAMs never take words 0 to 2, 4 and 5, which come from the
  // header RAMs through the reader's OR tree, so they must read 0.
  event ram_scan;

  for (genvar bank = 0; bank < 128; bank++) begin : page_ram_checks
    always @(posedge core_clk) begin
      automatic logic [7:0] word = dut.pages[bank].page_ram.write_address[7:0];
      if (dut.pages[bank].page_ram.write_enable && word != 8'd3 && word < 8'(HEADER))
        fail($sformatf("page RAM of bank %0d written at header word %0d", bank, word));
    end

    always @(ram_scan) begin
      for (int half = 0; half < 2; half++)
        for (int word = 0; word < HEADER; word++) begin
          automatic bit held = 1'b0;
          for (int part = 0; part < 4; part++)
            held |= dut.pages[bank].page_ram.storage.content[4 * (256 * half + word) + part] != '0;
          if (word != 3 && held) fail($sformatf("page RAM of bank %0d holds data at half %0d word %0d", bank, half, word));
        end
    end
  end

  // RING
  // Ready drops now and then, and the ring fills for long stretches so
  // that queues build up behind hot banks.
  int ring_hold = 0;
  bit ring_quiet = 1'b0;

  always @(posedge sram_clk) begin
    page_ready <= ($urandom % 4) != 0;
    if (ring_hold > 0) begin
      ring_hold--;
      ring_slot_free <= 1'b0;
    end else begin
      ring_slot_free <= 1'b1;
      if (traffic && !ring_quiet && ($urandom % 4096) == 0) ring_hold = 2000 + int'($urandom % 8000);
    end
  end

  // SEQUENCE
  task automatic core_reset_pulse(input bit with_sram);
    @(negedge core_clk);
    core_reset = 1'b1;
    if (with_sram) sram_reset = 1'b1;
    epoch = (epoch + 1) % 256;
    reset_banks();
    for (int b = 0; b < 128; b++) urgent_pending[b] = 1'b0;
    next_k = '{0, 0};
    round_open = '{1'b0, 1'b0};
    repeat (4) @(posedge core_clk);
    sram_reset <= 1'b0;
    core_reset <= 1'b0;
    bypass_once = 1'b1;
  endtask

  task automatic drain();
    traffic = 1'b0;
    wait (!round_open[0] && !round_open[1]);
    pass_request = '{1'b1, 1'b1};
    wait (pass_request[0] == 1'b0 && pass_request[1] == 1'b0);
    wait (!round_open[0] && !round_open[1]);
    fork
      begin
        for (int b = 0; b < 128; b++) wait (expected[b].size() == 0);
      end
      begin
        #2_000_000 fail("pages still queued after the drain time");
      end
    join_any
    disable fork;
  endtask

  initial begin
    for (int b = 0; b < 128; b++) hot[b] = ($urandom % 12) == 0;
    hot[5] = 1'b1;
    hot[70] = 1'b1;
    reset_banks();
    for (int b = 0; b < 128; b++) urgent_pending[b] = 1'b0;
    next_k = '{0, 0};
    round_open = '{1'b0, 1'b0};
    pass_request = '{1'b0, 1'b0};
    repeat (5) @(posedge core_clk);
    sram_reset <= 1'b0;
    core_reset <= 1'b0;
    bypass_once = 1'b1;

    // Every bank codes a literal per frame, so all pages fill in one round
    storm_rounds = 260;
    traffic = 1'b1;
    wait (storm_rounds == 0);
    $display("%0t storm done: %0d closes, %0d pages checked", $time, closes, pages_checked);

    // Mixed traffic with passes and a core reset in the middle
    for (int step = 0; step < 6; step++) begin
      #(TRAFFIC_NS / 6);
      if (step == 2) core_reset_pulse(1'b0);
      else if (step == 4) core_reset_pulse(1'b1);
      else pass_request = '{($urandom % 2) == 1, 1'b1};
      $display("%0t step %0d: %0d closes, %0d pages checked, %0d urgent", $time, step,
               closes, pages_checked, urgent_pages);
    end

    // A mask pass straight after a flush or gap pass rewrites words 4 and 5
    // of every page that those opened, and traffic then fills them. The
    // ring takes pages at once meanwhile, so that the passes find free halves.
    ring_quiet = 1'b1;
    forced_passes[0] = '{KIND_FLUSH, KIND_MASK};
    forced_passes[1] = '{KIND_GAP, KIND_MASK};
    fork
      begin
        // Sampled between edges, since a round boundary lasts one cycle
        do @(negedge core_clk); while (forced_passes[0].size() != 0 || forced_passes[1].size() != 0);
        for (int port = 0; port < 2; port++) do @(negedge core_clk); while (round_open[port]);
      end
      begin
        #2_000_000 fail("forced passes not done");
      end
    join_any
    disable fork;
    #(TRAFFIC_NS / 20);
    $display("%0t forced passes: %0d closes, %0d pages checked, %0d rewrites", $time, closes,
             pages_checked, mask_rewrites);

    drain();
    fork
      wait (reader_idle);
      #1000 fail("flush reader not idle a microsecond after the drain");
    join_any
    disable fork;
    $display("%0t drained: %0d closes, %0d pages checked, %0d urgent", $time, closes,
             pages_checked, urgent_pages);
    -> ram_scan;
    #1;
    $display("%0t mask pass closes %0d, rewrites %0d, pages with a mask %0d, rewritten pages flushed %0d",
             $time, mask_closes, mask_rewrites, masked_pages, rewritten_pages);
    if (pages_checked < 200) fail($sformatf("only %0d pages checked", pages_checked));
    if (urgent_pages == 0) fail("no urgent flush happened");
    if (mask_closes == 0 || rewritten_pages == 0 || masked_pages == 0)
      fail("no mask pass close, flushed rewritten page or page with a mask");
    if (errors != 0) $fatal(1, "stager_tb: %0d errors", errors);
    $display("stager_tb: PASS");
    $finish;
  end

  // Passes now and then during mixed traffic
  initial forever begin
    #(20_000 + $urandom % 20_000);
    if (traffic && storm_rounds == 0 && !ring_quiet) pass_request[$urandom % 2] = 1'b1;
  end

  initial begin
    #5_000_000;
    $fatal(1, "stager_tb: timeout");
  end

endmodule
