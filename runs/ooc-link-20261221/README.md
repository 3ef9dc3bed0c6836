# Credit flow and link monitor, out-of-context timing

The run is `make ooc-link`. It synthesises `link_control` (both link monitors, both credit flows and the event merge) with Yosys 0.69+post through read_slang and `synth_ecp5`, and places and routes it with nextpnr-ecp5 0.11.1 `--out-of-context` on the LFE5U-85F, CABGA756, speed 8, with the heap placer on seeds 1, 2 and 3. The target is 133 MHz on `core_clk`, a third above the 100 MHz core clock. A run of three seeds takes about 11 s.

## Result

All three seeds meet the target with about 65 % margin.

```
synthesis: CCU2C 204, L6MUX21 44, LUT4 494, PFUMX 171, TRELLIS_FF 489
run    clock     target  fmax    result  LUT   FF   EBR  nextpnr exit
seed1  core_clk  133.00  221.43  PASS    1008  489  0    0
seed2  core_clk  133.00  222.42  PASS    1008  489  0    0
seed3  core_clk  133.00  224.77  PASS    1008  489  0    0
```

| Resource | Both ports | Budget |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 1,008 | 2,000 LUTs |
| TRELLIS_FF | 489 | |
| DP16KD | 0 | 0 |

Most of the logic is the counters. Each port has four 32-bit counters (frames, check errors, link losses, stall microseconds), a 14-bit state timer, the clock window and a two-entry event queue with a 48-bit cycle field. The worst paths run from a synchronised toggle through the fault decision to the enable of a counter or of the cause register, 4 logic steps and about 4.5 ns, most of it routing.

| Run | Change | fmax, seeds 1/2/3 (MHz) | LUT |
|---|---|---|---|
| 1 | first version | 199.8 / 190.4 / 195.6 | 895 |
| 2 | LINK_EVENT packet payload added as an output | 221.4 / 222.4 / 224.8 | 1,008 |

The payload is only a rearrangement of the event fields, yet synthesis came out about 110 LUTs larger, with more PFUMX cells in the event field muxes. We did not chase this, since the unit is at half its budget.

## Unit testbench

`make unit-link` builds the testbench in about 17 s and runs about 710 us of simulated time in 0.3 s. We ran it on seeds 1 to 40, all passing. Detection is measured from the fault to link-status low at the unit output (the pad flop in the cable I/O cell adds 10 ns), or to the receive reset for a port that is not up.

| Fault | Cause | Fastest (us) | Slowest (us) |
|---|---|---|---|
| stuck symbols, clock running | 2 | 1.623 | 2.033 |
| check failure | 3 | 0.035 | 0.039 |
| cycle jump | 3 | 0.035 | 0.039 |
| stopped clock | 1 | 0.261 | 1.175 |
| chattering input, 10 MHz (rx_clk 5 MHz) | 1 | 0.266 | 1.201 |
| chattering input, 400 MHz (rx_clk 200 MHz) | 1 | 0.661 | 1.756 |
| pulled cable mid-frame | 1 | 0.200 | 1.200 |
| pulled cable in training | 1 | 0.212 | 1.231 |
| port disabled | 0 | 0.015 | 0.015 |
| training timeout | 4 | 100.000 | 100.000 |

All loss cases are inside the specification's 2.07 us budget and the 10 us requirement. In the chattering cases the stand-in keeps toggling its symbol flag, so only the clock window can catch them. With the core stalled the skid held at most 13 frames, against 15 by the credit thresholds.

We checked that the testbench fails on faulty RTL by building it against copies with one line changed each. All eight were caught.

| Change | First failure reported |
|---|---|
| symbol window 12 us instead of 2 us | stuck symbols not detected in time |
| clock window lower bound 0 edges | chattering 10 MHz gives cause 2, expected 1 |
| clock window upper bound 15 edges | chattering 400 MHz gives cause 2, expected 1 |
| credit returns at level + 1 <= 5 | credit rose at level 4 |
| port leaves DOWN with events queued | a port left DOWN with its down event not taken |
| toggle reference not taken after reset | a check error counted after the core reset |
| merge choice not held under backpressure | event fields changed under a waiting offer |
| clock readiness not required | CLKDIVF reset with a bad clock |

## Not covered

Hold is not reported by this flow, and the unit is placed alone. The first flops of the probe, symbol, check and training synchronisers are in this unit, and their routed delay bound (5.0 ns for the receive crossings) can only be checked in the placed full design. The testbench drives a behavioural receive side, not the receiver RTL, and the skid's commit pulse and last committed cycle come from the stand-in because the skid buffer does not provide them yet.
