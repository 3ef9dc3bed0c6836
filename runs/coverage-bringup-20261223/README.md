# Line coverage with the bring-up logic

`make tb-top-coverage` on commit edeb4a5 (the RTL of commit 61f9d51) in a private build
folder, 14 jobs. The environment, smoke and directed lists passed (2, 20 and 44 runs) and
line coverage is 97.1 % of 1,645 lines in 55 files. The 48 lines never reached are listed
with their reasons in `uncovered_reasons.txt`, which the release's coverage run reads;
`line_coverage.py` found none without a reason.

Against the mask release (95.3 % of 1,254 lines) the count grows by 391 lines. Of the
lines the bring-up logic added, only the three arms of the SRAM test's background pattern
function and the default of the source register write decode are never reached. The
other entries are the earlier reasons at their new line numbers, and the register file's
two earlier entries (the read decode's default and the RING_SENT read) are no longer in
the list.
