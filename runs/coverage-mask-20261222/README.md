# Line coverage with the per-signal mask

We ran `make tb-top-coverage` from a clean clone of commit 8045d28 (Verilator 5.046,
`--coverage-line`, six runs at a time) over the environment, smoke and directed lists: 39
runs, all passing, the ten directed mask cases among them. The RTL of this commit is that
of the whole-design run in runs/full-mask-20261221.

```
line coverage 95.1 % (1193 of 1254 lines in 46 files), 61 lines never reached, 0 without a reason
```

Release 1.0 reached 94.7 %. The mask cases reach every line of the mask logic, and RESTART
is now reached by m1_mask_restart, so its old reason is gone.

`uncovered_reasons.txt` gives a reason for each of the 61 lines, keyed by the line numbers
of this commit. Against the previous list (runs/coverage-20261221) the lines of the bridge
engine, register file, receiver, stager lane and drain reader moved with the mask's edits,
and two entries are new: a simulation-only assertion branch of the coder's page mask check
and the default of the drain reader's state case. The first pass of the check, with the
old list, reported 20 lines without a reason, all of them these moved or new lines.
