# Coder lane, out-of-context timing

The run is `make ooc-coder`. It synthesises `coder_lane` (change detector, change compactor and run-length coder for 32 banks) with Yosys 0.69+post through read_slang and `synth_ecp5`, and places and routes it with nextpnr-ecp5 0.11.1 `--out-of-context` on the LFE5U-85F, CABGA756, speed 8, with the heap placer on seeds 1, 2 and 3. The target is 133 MHz on `core_clk`, a third above the 100 MHz core clock. We also ran `coder_port` (port admission and both lanes) through the same flow by hand, so that the admission paths between the lanes are timed too. A lane run takes about 3 minutes, a port run about 6.

## Result

All three seeds meet the target, for the lane and for the port.

```
coder_lane
synthesis: CCU2C 166, DP16KD 5, L6MUX21 5, LUT4 3168, PFUMX 501, TRELLIS_FF 3744
run    clock     target  fmax    result  LUT   FF    EBR  nextpnr exit
seed1  core_clk  133.00  148.59  PASS    3638  3744  5    0
seed2  core_clk  133.00  151.84  PASS    3638  3744  5    0
seed3  core_clk  133.00  147.32  PASS    3638  3744  5    0

coder_port
synthesis: CCU2C 359, DP16KD 10, L6MUX21 14, LUT4 6276, PFUMX 742, TRELLIS_FF 7097
run    clock     target  fmax    result  LUT   FF    EBR  nextpnr exit
seed1  core_clk  133.00  149.81  PASS    7276  7097  10   0
seed2  core_clk  133.00  151.35  PASS    7276  7097  10   0
seed3  core_clk  133.00  153.21  PASS    7276  7097  10   0
```

On every seed the worst path is the read of the prior-cycle store into the change mask register, 6.5 to 6.8 ns, of which 4.57 ns is the EBR clock-to-output:

```
seed2 posedge core_clk -> posedge core_clk: 6.59 ns (4.57 logic, 2.02 routing, 1 logic steps)
  from detector.prior_store.0.0.DOB10 to detector.out_mask_TRELLIS_FF_Q_29.M
```

The unit figures below come from separate synthesis runs of each module (Yosys `stat`, before placement). A CCU2C counts as two LUTs.

| Unit | LUT4 | CCU2C | FF | EBR | Budget |
|---|---|---|---|---|---|
| change_detector | 229 | 0 | 406 | 2 | 600 LUTs, 2 EBRs |
| run_length_coder | 1,357 | 150 | 2,142 | 3 | 2,800 LUTs, 3 EBRs |
| port_admission, one per port | 329 | 27 | 293 | 0 | |
| coder_lane placed, compactor included | 3,638 | | 3,744 | 5 | |

The coder's flops are mostly pipeline copies of the 79-bit bank state, the 84-bit group and the 115-bit packer word, which is cheap in a device with 83,640 of them.

## How we got there

The first lane run missed on every seed. In the coder, the fit test (group bits, then used plus group, then a compare against 8046) sat in the same stage as the selects of the packer's shift and residue. Synthesis turned those selects into the flops' local set/reset, so the compare fanned out to 36 LSR pins. We moved the room left under the reserve one stage earlier, where it depends on the bank state alone, and cut the fit test to a 7-bit compare. A register stage now separates the fit test from the selects, which takes the coder from 6 to 7 cycles.

The first port run then missed on two seeds. Its worst path ran from the coder's write-back stage through the 8-bit word sum and the room compare into the 32 `room_ok` flops and on into admission. We now compute the used bits after the visit from the stage before the selects, and carry the room flag down the pipeline as one registered bit. A third run left the admission decision driving the enables of the 48 `last_cycle` flops on one seed (134.3 MHz). The last coded cycle is now taken from the visit register, with a bypass for a flush pass that starts in the next cycle.

| Run | Change | Lane fmax, seeds 1/2/3 (MHz) | Port fmax (MHz) | Lane LUT |
|---|---|---|---|---|
| 1 | first version | 122.4 / 125.9 / 118.6 | | 3,564 |
| 2 | fit test split from the packer selects | 147.0 / 146.5 / 148.1 | 146.5 / 122.1 / 124.6 | 3,581 |
| 3 | room flag computed before write-back | 146.7 / 144.4 / 145.8 | 145.4 / 134.3 / 143.2 | 4,392 |
| 4 | last coded cycle from the visit register | 148.6 / 151.8 / 147.3 | 149.8 / 151.4 / 153.2 | 3,638 |

Run 3 also moved the half-full flag off the write-back sum, and its lane came out 750 LUTs larger. Synthesised alone, the coder grew from about 1,310 to 2,100 LUT4, with 319 L6MUX21 where there had been 4. With nothing but the state write using the write-back sum, Yosys builds the packer's residue and word selects from wide-LUT muxes. We did not find out why. The half-full flag uses the sum again in run 4 (it is a single flop, so its path is short), and the count returned to 1,357.

## Not covered

- The margin is about 10 %, set by the EBR clock-to-output of the prior-cycle store. The EBR output register is not enabled. It would add a cycle to the detector, which the lane's latency budget allows.
- The lane and the port are placed alone. In the full image the page EBRs are spread across the die and the stager sits beside them, so routes from the coder's bundle registers will be longer.
- Hold is not reported by this flow.
