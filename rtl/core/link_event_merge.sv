// Link events of both ports merged into one stream for the event FIFO.
module link_event_merge (
  input  logic            core_clk,
  input  logic            core_reset,

  // PORTS
  input  logic [1:0]        port_valid,
  output logic [1:0]        port_ready,
  input  logic [1:0][1:0]   port_kind,
  input  logic [1:0][2:0]   port_cause,
  input  logic [1:0][47:0]  port_cycle,

  // MERGED
  output logic            event_valid,
  input  logic            event_ready,
  output logic            event_port,
  output logic [1:0]      event_kind,
  output logic [2:0]      event_cause,
  output logic [47:0]     event_cycle
);

  // ROUND ROBIN
  // The choice is held while an offer waits, so the fields never change
  // under a valid that has not been taken.
  logic held;
  logic held_port;
  logic last_port;
  logic choice;

  always_comb
    if (held)
      choice = held_port;
    else if (port_valid[0] && port_valid[1])
      choice = !last_port;
    else
      choice = port_valid[1];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      held      <= 1'b0;
      held_port <= 1'b0;
      last_port <= 1'b1;
    end else if (event_valid) begin
      held      <= !event_ready;
      held_port <= choice;
      if (event_ready)
        last_port <= choice;
    end

  assign event_valid = |port_valid;
  assign event_port  = choice;
  assign event_kind  = port_kind[choice];
  assign event_cause = port_cause[choice];
  assign event_cycle = port_cycle[choice];
  assign port_ready  = {event_ready && choice, event_ready && !choice};

endmodule
