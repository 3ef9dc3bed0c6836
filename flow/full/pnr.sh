#!/usr/bin/env bash
set -uo pipefail

usage() {
    echo "usage: pnr.sh NETLIST OUT_DIR SEED [PRE_PLACE_SCRIPT]" >&2
    exit 2
}
[[ $# -eq 3 || $# -eq 4 ]] || usage
netlist=$1
out=$2
seed=$3
pre_place=${4:-}
lpf=${FULL_LPF:-constraints/wicket_tu.lpf}

for tool in nextpnr-ecp5 sha256sum timeout; do
    command -v "$tool" >/dev/null || { echo "pnr: $tool not found" >&2; exit 2; }
done
for file in "$netlist" "$lpf" ${pre_place:+"$pre_place"}; do
    [[ -f $file ]] || { echo "pnr: $file not found" >&2; exit 2; }
done
mkdir -p "$out"
rm -f "$out"/run.txt "$out"/nextpnr.status "$out"/nextpnr_report.json "$out"/wicket_tu_routed.json "$out"/wicket_tu.sdf

# The build folder is shared, so each run keeps the netlist that it placed
cp "$netlist" "$out/wicket_tu.json"
netlist_sum=$(sha256sum "$out/wicket_tu.json" | cut -c1-16)

# PLACE AND ROUTE
# One core: the static placer starts its own threads unless --threads limits them, and
# nextpnr starts OpenMP threads unless OMP_NUM_THREADS does.
# A run that misses timing exits non-zero but still writes its reports, so the
# checks decide.
pre_place_options=()
[[ -n $pre_place ]] && pre_place_options=(--pre-place "$pre_place")
# A run past PNR_TIMEOUT seconds is stopped and fails with status 124: the static placer's
# strict legaliser has been seen to run on for over an hour on one seed.
pnr_timeout=${PNR_TIMEOUT:-5400}
router=${PNR_ROUTER:-router1}

# A legaliser that has printed nothing for PNR_LEGALISE_LIMIT seconds is stopped: where it
# finished at all it took under a minute, and where it ran past 20 minutes it never finished
# (runs/full-20261222-closure). nextpnr then ends with status 143.
legalise_limit=${PNR_LEGALISE_LIMIT:-1200}
rm -f "$out/stalled.txt"
watch_legaliser() {
    while sleep 30; do
        [[ -f $out/nextpnr.log ]] || continue
        if [[ $(tail -n 1 "$out/nextpnr.log") == "Info: Strict legalising"* ]] &&
           (( $(date +%s) - $(stat -c %Y "$out/nextpnr.log") > legalise_limit )); then
            echo "legaliser stopped after $legalise_limit s without output" >"$out/stalled.txt"
            pkill -f -- "--log $out/nextpnr.log"
            return
        fi
    done
}
watch_legaliser &
watcher=$!

TIMEFORMAT='%R %U %S'
{ time OMP_NUM_THREADS=1 timeout "$pnr_timeout" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$out/wicket_tu.json" \
    --lpf "$lpf" \
    --seed "$seed" \
    --placer static --threads 1 \
    --router "$router" \
    "${pre_place_options[@]}" \
    --write "$out/wicket_tu_routed.json" \
    --textcfg "$out/wicket_tu.config" \
    --report "$out/nextpnr_report.json" \
    --detailed-timing-report \
    --sdf "$out/wicket_tu.sdf" \
    --log "$out/nextpnr.log" \
    --quiet >"$out/nextpnr.out" 2>&1; echo $? >"$out/nextpnr.status"; } 2>"$out/time.txt"
kill "$watcher" 2>/dev/null
wait "$watcher" 2>/dev/null

{
    echo "seed $seed"
    echo "netlist $netlist_sum"
    echo "pre-place ${pre_place:-none}"
    echo "time $(tail -n 1 "$out/time.txt")"
    echo "timeout $pnr_timeout"
    echo "router $router"
    if [[ -f $out/stalled.txt ]]; then cat "$out/stalled.txt"; fi
} >"$out/run.txt"
