# Clock status and lane figure copy, out-of-context timing

We ran `make ooc-status` on commit 7e79180: `flow/ooc/ooc.sh` (Yosys 0.69+post,
nextpnr-ecp5 0.11.1, heap placer, seeds 1 to 3) on `clock_status` (PLL lock and clock
presence bits, the frequency counters of both forwarded cable clocks and of bridge_pll_clk
against reg_clk) and on `lane_figure_copy` (the reg_clk copy of both ports' lane figures),
each at 66.7 MHz on reg_clk, a third above its 50 MHz.

| Unit | reg_clk, seeds 1/2/3 (MHz) | LUT | FF |
|---|---|---|---|
| clock_status | 277.1 / 280.4 / 283.5 | 211 | 128 |
| lane_figure_copy | 394.6 / 410.2 / 394.8 | 4 | 776 |

```
seed1 posedge reg_clk -> posedge reg_clk: 3.61 ns (0.95 logic, 2.66 routing, 3 logic steps)
  from gen_cable[1].cable_counter.probe_sync.synced_..._TRELLIS_FF_Q_2.Q to cable_frequency_TRELLIS_FF_Q_21.CE
seed1 posedge reg_clk -> posedge reg_clk: 2.53 ns (0.58 logic, 1.96 routing, 1 logic steps)
  from gen_port[1].toggle_sync_TRELLIS_FF_Q_1.Q to lane_figures_TRELLIS_FF_Q_97.CE
```

Both meet their target by more than four times. The probe counters count in the clocks
they measure and cross to reg_clk through their synchronisers, which out of context are
timed only on the reg_clk side; the crossings are bounded in the whole design by the
crossing check. The receivers' own staging and holding flops of the lane figures are
timed with the receive port (runs/ooc-rx-core-20261221 predates them) and in the whole
design, not here.
