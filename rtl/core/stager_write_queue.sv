// Write queue of one lane's bank group: four word slots drained one per core cycle.
module stager_write_queue (
  input  logic             core_clk,
  input  logic             core_reset,

  // BUNDLE SLOTS
  input  logic             load,
  input  logic [2:0]       load_select,       // bank k / 4 within the group
  input  logic [3:0]       load_valid,
  input  logic [3:0][8:0]  load_address,
  input  logic [3:0][31:0] load_data,

  // PAGE RAM WRITE PORT, shared by the group's 8 RAMs
  output logic [7:0]       write_enable,
  output logic [8:0]       write_address,
  output logic [31:0]      write_data
);

  // A bundle reaches a queue at most every four cycles and holds at most
  // four words, so the slots are empty again by the next load. The load
  // happens on the same edge that writes the last slot.
  logic [3:0]       slot_valid;
  logic [3:0][8:0]  slot_address;
  logic [3:0][31:0] slot_data;
  logic [7:0]       select;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      slot_valid <= '0;
      select     <= '0;
    end else if (load) begin
      slot_valid <= load_valid;
      select     <= 8'b1 << load_select;
    end else begin
      slot_valid <= {1'b0, slot_valid[3:1]};
    end

  // Slot 3 keeps its value when shifting, which spares its input mux
  always_ff @(posedge core_clk)
    if (load) begin
      slot_address <= load_address;
      slot_data    <= load_data;
    end else begin
      slot_address <= {slot_address[3], slot_address[3:1]};
      slot_data    <= {slot_data[3], slot_data[3:1]};
    end

  assign write_enable  = slot_valid[0] ? select : 8'd0;
  assign write_address = slot_address[0];
  assign write_data    = slot_data[0];

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (load)
      assert (slot_valid[3:1] == '0)
        else $error("stager_write_queue: bundle loaded over slots %b", slot_valid);
`endif

endmodule
