// ZBT page controller: write FIFO, read and write scheduling, pipelined SRAM bus timing.
module zbt_controller #(
  parameter int SLOT_BITS      = 13,
  parameter int RUN_LIMIT      = 8,
  parameter int CAPTURE_CYCLES = 4      // pad address register to input register
) (
  input  logic                   clk,
  input  logic                   reset,

  // WRITES
  input  logic                   write_valid,
  input  logic [31:0]            write_data,
  input  logic                   write_first,      // first word of a page, address = slot start
  input  logic                   write_last,       // last word of a page for this SRAM
  output logic                   write_ready,
  output logic                   page_written,     // pulse, a page's last word is on the bus
  output logic                   idle,             // nothing queued or in flight

  // READS
  // Requests wait in a queue of 16, and the reader never has more than 16
  // reads in flight, so the queue is never full.
  input  logic                   read_request,
  input  logic [SLOT_BITS+6:0]   read_address,
  input  logic                   read_tag,
  output logic                   return_valid,
  output logic [31:0]            return_data,
  output logic                   return_tag,

  // SELF-TEST ACCESS PATH
  // The engine paces its own accesses with the bus rule. The ring starts a
  // test only with this controller idle and holds its writer and drain
  // reader until the test has ended, so the two never issue together, and
  // the controller's first access after a test comes many cycles after the
  // engine's last. The checks below cover both.
  input  logic                   test_hold,
  input  logic                   access_read,
  input  logic                   access_write,
  input  logic [SLOT_BITS+6:0]   access_address,
  input  logic [35:0]            access_data,
  output logic                   test_read_valid,  // with sram_read_data

  // SRAM I/O CELLS
  output logic [SLOT_BITS+6:0]   sram_address,
  output logic                   sram_adv_ld,
  output logic                   sram_cen_n,
  output logic                   sram_ce_n,
  output logic                   sram_we_n,
  output logic                   sram_oe_n,
  output logic [3:0]             sram_bw_n,
  output logic [35:0]            sram_write_data,
  output logic                   sram_write_drive,
  // Parity bits are driven 0 and ignored on reads
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]            sram_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int ADDRESS_BITS = SLOT_BITS + 7;
  localparam int RETURN_STAGE = CAPTURE_CYCLES + 1;

  // WRITE FIFO
  logic        queue_valid;
  logic [33:0] queue_entry;
  logic        queue_pop;
  logic [9:0]  queue_stored;

  ring_fifo #(
    .WIDTH        (34),
    .ADDRESS_BITS (9)
  ) write_fifo (
    .clk         (clk),
    .reset       (reset),
    .write_valid (write_valid),
    .write_data  ({write_last, write_first, write_data}),
    .write_ready (write_ready),
    .stored      (queue_stored),
    .read_valid  (queue_valid),
    .read_data   (queue_entry),
    .read_ready  (queue_pop)
  );

  // READ QUEUE
  logic                    read_valid;
  logic                    read_pop;
  logic [ADDRESS_BITS:0]   read_head;
  logic [4:0]              read_count;

  ring_lut_fifo #(
    .WIDTH        (ADDRESS_BITS + 1),
    .ADDRESS_BITS (4)
  ) read_queue (
    .clk         (clk),
    .reset       (reset),
    .clear       (1'b0),
    .write_valid (read_request),
    .write_data  ({read_tag, read_address}),
    .read_valid  (read_valid),
    .read_data   (read_head),
    .read_ready  (read_pop),
    .count       (read_count)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (read_request)
      assert (read_count != 5'd16) else $error("zbt_controller: read queue overflow");
`endif

  // SCHEDULE
  // Accesses run in one direction until the other side waits and the run
  // has reached its limit. Writes wait for a batch while reads are served,
  // so turnarounds stay rare. A change of direction costs one idle cycle,
  // unless the bus was idle in the cycle before.
  typedef enum logic {
    WRITING,
    READING
  } mode_t;

  mode_t      mode;
  logic [3:0] run;
  logic       previous_write;
  logic       previous_read;
  logic       write_batch;
  logic       run_done;
  logic       issue_write;
  logic       issue_read;
  logic       switch_mode;

  assign run_done = (run >= 4'(RUN_LIMIT));

  always_comb begin
    issue_write = 1'b0;
    issue_read  = 1'b0;
    switch_mode = 1'b0;
    if (mode == WRITING) begin
      if (queue_valid && (!run_done || !read_valid))
        issue_write = 1'b1;
      else if (read_valid) begin
        switch_mode = 1'b1;
        issue_read  = !previous_write;
      end
    end else begin
      if (read_valid && (!run_done || !write_batch))
        issue_read = 1'b1;
      else if (queue_valid) begin
        switch_mode = 1'b1;
        issue_write = !previous_read;
      end
    end
  end

  assign queue_pop = issue_write;
  assign read_pop  = issue_read;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      mode           <= WRITING;
      run            <= '0;
      previous_write <= 1'b0;
      previous_read  <= 1'b0;
      write_batch    <= 1'b0;
    end else begin
      write_batch <= (queue_stored >= 10'(RUN_LIMIT));
      if (switch_mode)
        mode <= (mode == WRITING) ? READING : WRITING;
      if (switch_mode)
        run <= {3'b000, issue_write || issue_read};
      else if ((issue_write || issue_read) && !run_done)
        run <= run + 4'd1;
      previous_write <= issue_write;
      previous_read  <= issue_read;
    end

  // WRITE ADDRESS
  logic [SLOT_BITS-1:0]    slot;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] issue_address;

  assign issue_address = queue_entry[32] ? {slot, 7'd0} : write_address;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      slot          <= '0;
      write_address <= '0;
    end else if (issue_write) begin
      write_address <= issue_address + 1'b1;
      if (queue_entry[33])
        slot <= slot + 1'b1;
    end

  // COMMANDS
  logic test_access;
  logic any_write;

  logic [ADDRESS_BITS-1:0] other_address;

  // The engine's address joins the read queue's ahead of the scheduler's
  // decision, so the decision still meets one multiplexer before the flop
  assign test_access   = access_read || access_write;
  assign any_write     = issue_write || access_write;
  assign other_address = test_access ? access_address : read_head[ADDRESS_BITS-1:0];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      sram_address <= '0;
      sram_adv_ld  <= 1'b0;
      sram_cen_n   <= 1'b0;
      sram_ce_n    <= 1'b1;
      sram_we_n    <= 1'b1;
      sram_bw_n    <= 4'hF;
    end else begin
      sram_address <= issue_write ? issue_address : other_address;
      sram_adv_ld  <= 1'b0;
      sram_cen_n   <= 1'b0;
      sram_ce_n    <= !(issue_write || issue_read || test_access);
      sram_we_n    <= !any_write;
      sram_bw_n    <= any_write ? 4'h0 : 4'hF;
    end

  // WRITE DATA
  // Data reaches the I/O cells two cycles after its command
  logic [1:0]  write_stage_valid;
  logic [1:0]  write_stage_last;
  logic [35:0] write_stage_data [2];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      write_stage_valid <= '0;
      write_stage_last  <= '0;
      sram_write_drive  <= 1'b0;
      page_written      <= 1'b0;
    end else begin
      write_stage_valid <= {write_stage_valid[0], any_write};
      write_stage_last  <= {write_stage_last[0], issue_write && queue_entry[33]};
      sram_write_drive  <= write_stage_valid[1];
      page_written      <= write_stage_last[1];
    end

  always_ff @(posedge clk) begin
    write_stage_data[0] <= access_write ? access_data : {4'h0, queue_entry[31:0]};
    write_stage_data[1] <= write_stage_data[0];
    sram_write_data     <= write_stage_data[1];
  end

  // READ DATA
  // Output enable covers the two pad cycles around the capture edge
  logic [RETURN_STAGE:0] read_stage;
  logic [RETURN_STAGE:0] tag_stage;
  logic [RETURN_STAGE:0] test_stage;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      read_stage   <= '0;
      tag_stage    <= '0;
      test_stage   <= '0;
      sram_oe_n    <= 1'b1;
      return_valid <= 1'b0;
      return_tag   <= 1'b0;
    end else begin
      read_stage   <= {read_stage[RETURN_STAGE-1:0], issue_read};
      tag_stage    <= {tag_stage[RETURN_STAGE-1:0], issue_read && read_head[ADDRESS_BITS]};
      test_stage   <= {test_stage[RETURN_STAGE-1:0], access_read};
      sram_oe_n    <= !(read_stage[1] || read_stage[2] || test_stage[1] || test_stage[2]);
      return_valid <= read_stage[RETURN_STAGE];
      return_tag   <= tag_stage[RETURN_STAGE];
    end

  // The engine takes its word from the input register in the cycle in
  // which return_data would
  assign test_read_valid = test_stage[RETURN_STAGE];

  always_ff @(posedge clk)
    return_data <= sram_read_data[31:0];

  // IDLE
  always_ff @(posedge clk or posedge reset)
    if (reset)
      idle <= 1'b0;
    else
      idle <= !write_valid && !queue_valid && queue_stored == '0 && write_stage_valid == '0 &&
              !read_valid && read_stage == '0 && test_stage == '0;

`ifndef SYNTHESIS
  // The bus rule: a cycle every clock, and an idle cycle between a read
  // and a write in either order
  logic command_read;
  logic command_write;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      command_read  <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_read  <= !sram_ce_n && sram_we_n;
      command_write <= !sram_ce_n && !sram_we_n;
    end

  always_ff @(posedge clk) begin
    if (test_access)
      assert (test_hold) else $error("zbt_controller: self-test access without the hold");
    if (test_hold)
      assert (!issue_write && !issue_read) else $error("zbt_controller: own access while the self-test holds the bus");
    if (!sram_ce_n && !sram_we_n)
      assert (!command_read) else $error("zbt_controller: write right after a read");
    if (!sram_ce_n && sram_we_n)
      assert (!command_write) else $error("zbt_controller: read right after a write");
  end
`endif

endmodule
