// Copy of the receivers' lane figures in reg_clk, taken when a receiver's figure toggle changes.
module lane_figure_copy (
  input  logic                   reg_clk,
  input  logic                   reg_reset,
  input  logic [1:0]             figures_toggle,   // rx_clk of each port
  input  logic [1:0][15:0][23:0] figures_held,     // rx_clk, still while the toggle crosses
  output logic [1:0][15:0][31:0] lane_figures      // LANE_FIGURES, valid in bit 31
);

  // COPIES
  // The holding register is written one rx_clk cycle before its toggle
  // changes and then stays still for a whole training, so it is read here
  // as a quasi-static word without a synchroniser of its own. The toggle's
  // synchroniser and edge flop take no reset, so a reg reset neither copies
  // the last training again nor loses a change that arrives after it. They
  // start equal from configuration.
  for (genvar port = 0; port < 2; port++) begin : gen_port
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) logic [1:0] toggle_sync = '0;
    logic                                toggle_last = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic                                copy;

    always_ff @(posedge reg_clk) begin
      toggle_sync <= {toggle_sync[0], figures_toggle[port]};
      toggle_last <= toggle_sync[1];
    end

    assign copy = toggle_sync[1] != toggle_last;

    always_ff @(posedge reg_clk or posedge reg_reset)
      if (reg_reset) begin
        lane_figures[port] <= '0;
      end else if (copy) begin
        for (int lane = 0; lane < 16; lane++)
          lane_figures[port][lane] <= {1'b1, 7'd0, figures_held[port][lane]};
      end
  end

endmodule
