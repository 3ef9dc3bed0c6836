# Whole-design flow

The whole-design flow builds the same top level as the pin-level image, in its own
folder `build/full/`, on several seeds and with the routed-delay check of every clock
crossing. Its targets are in `mk/full.mk`.

| Target | What it does |
|---|---|
| `full-synth` | `synth_ecp5` of the sources in `flow/sources.f`, writes `build/full/wicket_tu.json`, `utilisation.txt` and `utilisation.json` and prints a short count. In `make test`. |
| `full-pnr` | nextpnr-ecp5 on the committed seed (`flow/seed`), static placer, `constraints/wicket_tu.lpf` alone, one core, then the report check, the crossing check, the hold check and the placement drawing |
| `full-pack` | `ecppack --compress` of the committed seed's configuration into `build/full/wicket_tu.bit`, only when every clock and hold pass on that seed |
| `full-seeds` | the committed seed and three others, four at a time, in one table. It fails unless the committed seed and at least one other pass every check. |
| `full-record` | the same runs, printed as a run record (tools, utilisation, hold, unit table, seed table, crossing check) and kept in `record.md` of the run folder. It packs the committed seed when its clocks and hold pass, prints failing runs too, then fails. This is the target of `make full`. |
| `crossings-selftest` | the crossing check on a small two-clock design, passing and broken. In `make test`. |
| `hold-selftest` | the hold check on three planted cases placed and routed by `flow/full/pnr.sh`, and on broken copies of their reports. In `make test`. |

Each seed runs `flow/full/pnr.sh` into `build/full/plain/seed-N/`, which keeps a copy of
the netlist it placed, the routed JSON, the SDF, the nextpnr report and log and the
configuration. `flow/full/checks.sh` then runs the checks and writes the placement PNG
and `checks.txt` with one verdict per step (nextpnr, report, crossings, hold, placement),
the netlist's checksum and the run time. A change to a check reruns the checks alone. A
seed that misses timing keeps its reports, and `flow/full/summary.py` decides. A seed
passes only when every check passes and the summary has read an Fmax and a hold slack for
each of the six clocks. The seed table fails when the seeds placed different netlists,
which happens when the shared build folder is resynthesised during a run.

Variables:

| Variable | Default | Use |
|---|---|---|
| `FULL_SYNTH_OPTIONS` | empty | extra `synth_ecp5` options, for example `-nowidelut`; a change resynthesises |
| `FULL_OTHER_SEEDS` | the first three of 1 to 7 other than the committed seed | |
| `FULL_JOBS` | 4 | seeds run at once, one core each |
| `FULL_PRE_PLACE` | empty | `scripts/floorplan/regions.py` turns the floorplan regions on; runs go to `build/full/floorplan/` |
| `FULL_SOURCE_LIST` | `flow/sources.f` | |
| `FULL_DIR` | `build/full` | a private folder keeps a run apart from other users of the build folder |
| `FULL_LPF` | `constraints/wicket_tu.lpf` | environment variable of `pnr.sh`, used by the hold self-test for its own pins |

nextpnr runs with `OMP_NUM_THREADS=1`, because it otherwise starts OpenMP threads
beyond one core. A seed of the whole design takes 20 to 40 minutes, so the full targets
are best run from a clean checkout into a private `FULL_DIR`. In a working tree that
others edit, any changed source resynthesises the netlist and places every seed again.

## Crossing check

`scripts/crossings/crossing_check.py` reads the clock and crossing tables of the clock
and reset plan and fails if it cannot parse them. It then times the routed design on its
own. It reads the cell and routing delays and the setup checks from the SDF that nextpnr
writes, and the clock net of every register from the routed JSON. The arrival at every
register is kept per launching clock. A cross-domain path runs from a register of one
domain to a register of another, and its delay counts from the launching clock edge to
the setup of the capturing register, as nextpnr counts it. The largest delay of each
ordered clock pair must match nextpnr's own `Max delay` line in the log within 0.02 ns,
so the check fails if its timing model drifts from nextpnr's.

- Every ordered clock pair with a path must share at least one crossing with the table
  (either direction), and its largest delay must be within the smallest bound of those
  crossings.
- Every cross-domain path is claimed by one crossing through the cell name patterns in
  `scripts/crossings/crossings.map`. A pattern is matched against the capturing register,
  or with `from:` against the launching one. Rows in the direction of the path are tried
  first, then the table order. A block RAM with ports in two domains is claimed by its
  name in the same way. A path or RAM that no crossing claims fails the check.
- Every crossing must be found, within its bound, unless `flow/full/absent_crossings.txt`
  lists it with a reason. A listed crossing that is found fails, so the list stays true.
- A crossing with the bound `none` (the page EBRs) must have no fabric path.

nextpnr has no timing arc from the write clock of a distributed RAM to its read data, so
the check follows the read data of each LUT RAM cell (`TRELLIS_COMB` in `DPRAM` mode)
through logic to the registers it reaches. A cell read in a domain other than that of its
`WCK` pin counts as a RAM of both domains and is claimed like a block RAM, while a cell
read only in its own write domain is no crossing.

Paths from or to an I/O pin (`<async>` in nextpnr) are not crossings and are left out.

nextpnr-ecp5 0.11.1 checks the RSTB pin of a block RAM against CLKA, but the yosys
mapping of a pseudo dual-port RAM makes RSTB the reset of the read port on CLKB. The page
RAMs' zeroing registers therefore appear to nextpnr as paths from sram_clk to core_clk,
and nextpnr never times them against the sram_clk period. The check moves these paths to
the port's own clock, keeps nextpnr's assignment for the comparison with its log, and
fails if one of them is longer than the period of its clock.

## Floorplan

`scripts/floorplan/regions.py` is a pre-place script. It takes the EBR and I/O sites from
the device database and the pin of every interface from the LPF placement of its I/O
cells, and sets these regions: a receiver box at the side edge beside each cable's pins
with at least 4 EBR sites, each port's coder lanes, stager lanes and page RAMs in its own
half, each ZBT controller in the corner of its SRAM pins, and the upload unit, page ring
and flush reader at the top centre under the bridge pins. The cell patterns of every region
are at the top of the script. A region that no cell matches, or that would be filled past
85 %, stops the run. It is off by default.

## Hold check

nextpnr-ecp5 0.11.1 runs a hold analysis after routing, but prints it only when it finds
a violation (`N Hold/min time violations (showing 10 worst paths)`, then one
`Hold/min time violation for ...` block per path). It checks every register input that
has a hold figure (flip-flop DI, M, CE and LSR, distributed RAM write pins, block RAM
pins and the I/O logic registers, whose hold it takes as 0) when the launching register
is on the same clock net and edge, or on a clock that it relates through combinational
cells to the same source. Paths between unrelated clocks, from or to a pin, and between
the two edges of one clock are not checked. The routing delay to the clock pins is
included, and on the global clock network it is zero. nextpnr times routing with one
value, the slow one. For related clocks it counts only the cells between the common source
and each clock net, and with the sign reversed: the capturing clock's cell delay is added
to the hold slack and the launching clock's subtracted. It therefore reports a clock
delayed through LUTs at the launching register as a violation, and can miss a real one
when the delayed clock is the capturing register's.

`scripts/hold/hold_check.py` times every register input itself from the SDF and the
routed JSON, in two ways, and reports the worst slack of each clock:

- nextpnr's model: the minimum cell delays, the slow routing delays and nextpnr's
  treatment of related clocks. Its arrival at every endpoint must match nextpnr's detailed
  net timings (written with `--detailed-timing-report`) within 0.002 ns, every violation
  in the log must be one of its own at the same slack, and it must find as many as
  nextpnr reports. The log's hold lines after routing are parsed strictly, and a log
  without a routed timing report fails.
- the fast corner: the minimum cell delays and the fast routing delays (the first value
  of each SDF triple) for data and both clock trees, from the common source of the two
  clocks, against the slow hold figure of the database.

A clock fails when either slack is 0 or less, and so does the run when nextpnr reports any
violation. The check also retimes the read-side pins of pseudo dual-port block RAMs that
nextpnr times on CLKA (RSTB, see above) against CLKB with the database's hold figure, and
lists the cross-domain endpoints and the I/O pads, which no hold check covers. The EBR
crossings themselves have no timing arc, since the write and the read of one address are
ordered by the FIFO pointers or the page descriptors.

`make hold-selftest` synthesises `tests/cases/hold/hold_case.sv` three times and places and
routes each copy with `pnr.sh`: with both flop banks on one clock (passes), with the
launching bank's clock through four LUTs (nextpnr reports the violation) and with the
capturing bank's clock through them (nextpnr is silent and the fast corner fails). It then
breaks the reports (an altered or missing violation line, a log cut after routing, a
report without detailed net timings, shifted arrivals, an SDF in ns, a missing clock
name) and expects each to fail.

## Unit table

`scripts/unit_table.py` counts the LUT4s (two per CCU2C, four per TRELLIS_DPR16X4),
flip-flops and EBRs of the synthesised netlist under the cell name prefixes of each unit,
and sets them beside the estimates of the specification's logic and block RAM tables. The
estimates are not targets. The record target runs it, and it fails when a unit of the
specification has no prefixes or a prefix matches no cell.
