# Change compactor, out-of-context timing

The change compactor takes one 64-bit change mask per core cycle and returns, five cycles later, the number of set bits, the class of the code and the positions of the lowest eight set bits in ascending order. It is a merge tree. The input register feeds sixteen nibble tables, and each later level merges pairs of sorted lists (nibble to byte, byte to quarter bank, quarter to half, half to bank), with one register per level. A list holds at most eight positions plus a fill mask (bit i set when the list holds more than i positions), so merging is a shift of the upper list by the lower list's count, written as an AND-OR of one-hot selects. The ninth fill bit of the bank list marks a literal. Counts are summed alongside in a small adder tree.

| Port | Direction | Width | Meaning |
|---|---|---|---|
| core_clk, core_reset | in | 1 | clock, asynchronous active-high reset (clears the valid pipe only) |
| in_valid | in | 1 | a bank is presented |
| in_mask | in | 64 | change mask |
| in_sideband | in | SIDEBAND_WIDTH | bank index and flags, passed through |
| out_valid | out | 1 | in_valid delayed by 5 cycles |
| out_mask, out_sideband | out | 64, SIDEBAND_WIDTH | inputs delayed by 5 cycles |
| out_count | out | 7 | set bits, 0 to 64 |
| out_class | out | 2 | 0 none, 2 sparse (1 to 8 changes), 3 literal (9 or more) |
| out_position | out | 8 x 6 | slot i on bits 6i+5..6i |

A bank presented in cycle t leaves in cycle t+5. Slots past the count are zero, and with more than eight changes the slots hold the lowest eight positions. The class values equal the type field of the sparse and literal codes. The unit never stalls and uses no EBR and no multiplier.

## Result

We ran `make ooc-compactor` (synth_ecp5, then nextpnr-ecp5 `--85k --package CABGA756 --speed 8 --out-of-context`, heap placer, seeds 1 to 3 side by side, target 133 MHz on core_clk). The figures are in `summary.txt` and the three nextpnr reports beside this file.

| Seed | Fmax (MHz) | LUT | FF | EBR |
|---|---|---|---|---|
| 1 | 261.10 | 1,832 | 951 | 0 |
| 2 | 258.46 | 1,832 | 951 | 0 |
| 3 | 256.34 | 1,832 | 951 | 0 |

LUT is nextpnr's TRELLIS_COMB count. Synthesis gives 1,778 LUT4, 16 CCU2C, 302 PFUMX and 22 L6MUX21. The requirements estimate 4,500 LUTs per compactor, so the four instances take about 7,300 LUTs against 18,000 estimated.

Placer and LUT mapping, all seeds passing:

| Synthesis | Placer | Fmax seeds 1, 2, 3 (MHz) | LUT |
|---|---|---|---|
| wide LUTs (default) | heap | 261.10, 258.46, 256.34 | 1,832 |
| wide LUTs | static | 253.49, 264.34, 260.08 | 1,832 |
| -nowidelut | heap | 233.15, 257.40, 262.05 | 1,748 |
| -nowidelut | static | 252.53, 247.04, 250.31 | 1,748 |

The make target keeps the default mapping and the heap placer, as the full image flow does. -nowidelut saves 84 LUTs per instance at no cost to timing, which is worth deciding for the whole image rather than per unit.

## Worst path

Seed 1, from nextpnr's critical path report:

```
  clk-to-q  0.40  0.40 Source mask_pipe_TRELLIS_FF_Q_46.Q
   routing  0.93  1.33 Net mask_pipe[62] (39,3) -> (38,2)
     logic  0.18  1.51 Source byte_fill_next_LUT4_Z_28_C_LUT4_C_Z_LUT4_Z.F
   routing  0.82  2.32 Net byte_fill_next_LUT4_Z_15_A[1] (38,2) -> (40,2)
     logic  0.18  2.50 Source byte_fill_next_LUT4_Z_15_A_LUT4_A.F
   routing  0.51  3.01 Net byte_fill_next_LUT4_Z_15_A_LUT4_A_Z[4] (40,2) -> (39,2)
     logic  0.19  3.20 Source byte_position_next_PFUMX_Z_41_BLUT_LUT4_Z.OFX
   routing  0.62  3.83 Net byte_position_next[181] (39,2) -> (40,3)
     setup  0.00  3.83 Source byte_position_TRELLIS_FF_Q_146.M
0.95 ns logic, 2.88 ns routing
```

Every stage now ends within about 4 ns, and the worst paths of the three seeds fall in three different stages (nibble to byte, byte to quarter, quarter count to bank count). Routing is three quarters of each path, so in the full image the limit will be the placement of the four compactors among the page RAM routes, not their logic depth.

## Iterations

| Version | Latency | LUT | FF | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|
| byte lists from an integer running count | 5 | 1,945 | 1,012 | 122.23, 119.83, 122.37 (fail) |
| byte lists from a shifting fill mask | 5 | 2,458 | 972 | 248.32, 258.46, 252.02 |
| as above, byte register removed | 4 | 2,745 | 643 | 170.36, 169.72, 171.47 |
| as above, half register removed instead | 4 | 2,008 | 789 | 173.46, 182.48, 175.25 |
| both removed | 3 | 3,037 | 460 | 167.03, 165.65, 160.69 |
| nibble tables and a nibble merge, half register removed | 4 | 1,995 | 773 | 178.95, 186.01, 184.54 |
| nibble tables, every level registered (final) | 5 | 1,832 | 951 | 261.10, 258.46, 256.34 |

The first version built each byte list with a loop that wrote the position at an integer count and then incremented it. Synthesis turned the count into CCU2C adders and index comparators, and the first stage became a chain of three carry chains and four LUTs (8.2 ns, 2.8 ns of it logic). Keeping the running count as a shifting fill mask removed the adders and gave 250 MHz.

Removing registers cost more LUTs than it saved in latency, because abc duplicates logic to shorten the deeper stages. Building the byte lists from 4-input nibble tables and a merge gave the smallest mapping. We kept five stages: one more cycle of latency and 178 flip-flops buy about 150 LUTs per instance and nearly double the margin, and latency costs nothing in a pipeline that never stalls. The four-stage tree remains a fallback at about 180 MHz. Its figures were measured before the byte count was rewritten as a plain loop, which changed the final mapping by 11 LUTs.

Icarus 13 computed `$countones` of a part-select inside a loop wrongly (byte counts of 2 for bytes with one bit set), so the byte count is a loop of single-bit additions. The developer testbench passes under both simulators.

## What was run and what was not

- `make ooc-compactor` as above, and the variants in the tables through `flow/ooc/ooc.sh` with the RTL edited by hand. The variant sources were not kept.
- `make unit-compactor`: 200,318 banks (directed masks, then random masks of 0, 1 to 8, 9 to 12 and dense bits, with and without idle gaps, a reset with banks in flight and a bank on the first edge after it) against the testbench's reference, no errors. An earlier revision of the testbench was run once under Icarus 13 with the full bank count (no errors, 25 minutes), and the final one with `+banks=5000`.
- The testbench was seen to fail on four planted faults in copies of the RTL: the fill merge missing its last term (174,201 errors), slot 7 of the bank merge dropping its upper-list term (4,939 errors), a valid pipe that holds its state through reset (stale banks reported), and a latency change from 4 to 5 before the testbench was updated (every bank reported).
- `make unit-ooc-report` runs the report parser on a hand-written report, on a copy exactly at target, and on 12 cases that must fail (target missed by 0.1 MHz, missing sections, unlisted or missing clock, truncated or absent report, non-zero nextpnr exit). A parser copy that allowed 5 MHz below target was caught by the 0.1 MHz case. `make ooc-compactor` itself was seen to fail on the first RTL version at 122 MHz.
- Not run: timing in context, hold (nextpnr reports none out of context), and routed clock skew, because out-of-context runs route the clock in fabric without the global network.
