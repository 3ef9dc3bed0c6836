# Out-of-context timing flow

`ooc.sh` synthesises one unit with `synth_ecp5`, places and routes it with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context` on one or more seeds side by side, and checks the reports with `ooc_report.py`. A unit's make fragment calls it with the top module, one `-c clock=MHz` per clock and the source files:

```
flow/ooc/ooc.sh -t change_compactor -c core_clk=133 -s "1 2 3" -p heap \
  -o build/ooc/compactor rtl/core/compactor_pkg.sv rtl/core/compactor_merge.sv rtl/core/change_compactor.sv
```

`-w` synthesises with `-nowidelut` and `-p static` selects the static placer. Each listed clock gets its own target through a pre-pack `ctx.addClock`. The output folder holds the netlist, `synth_stat.txt`, one `seedN/` folder per seed (nextpnr log and JSON report) and `summary.txt`.

The run passes only when every seed meets every listed clock. It fails when a report is missing or unreadable, lacks its Fmax, utilisation or critical path section, names a clock that was not listed, misses a listed one, or when nextpnr exited non-zero although timing was met. A missed target is a failure, never a warning. The summary gives Fmax, LUT (TRELLIS_COMB), FF and EBR counts per seed and the worst path of each clock pair.

Each nextpnr runs with `--threads 1` and `OMP_NUM_THREADS=1`, so three seeds use three cores. Out of context the clock is routed in fabric and no hold check is reported, so these runs say nothing about skew or hold in the full image.
