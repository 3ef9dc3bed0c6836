#!/usr/bin/env bash
# Tools end to end: stimulus, coding and decoding through files, compared with the stimulus.
set -euo pipefail
bin=$1
run=$2
mkdir -p "$run"

# Frames and trace lines reduced to "<cycle> <words>", with gaps marked alike
frames_view() { awk '$1=="F"{$1=""; print substr($0,2)} $1=="G"{print "# gap"}' "$1"; }
trace_view() {
    awk -v port="$2" '$1!="#"{last=$1} $1==port{$1=""; print substr($0,2)} $0=="# gap" && last==port{print}' "$1"
}

for class in idle sparse toggle edge; do
    "$bin/wtu-stim" --class $class --rate 2 --seed 11 --cycles 4000 --first-cycle 1000 \
        --gap 1500:7 --flush 2500 -o "$run/$class.frames"
    "$bin/wtu-stim" --class $class --rate 2 --seed 12 --cycles 4000 -o "$run/$class.frames1"
    "$bin/wtu-code" --pages "$run/$class.pages" -o "$run/$class.packets" "$run/$class.frames" "$run/$class.frames1" 2>/dev/null
    "$bin/wtu-decode" --chunk 333 -o "$run/$class.trace" "$run/$class.packets" 2>/dev/null
    for port in 0 1; do
        frames="$run/$class.frames"
        [ $port = 1 ] && frames="$run/$class.frames1"
        if ! diff -q <(frames_view "$frames") <(trace_view "$run/$class.trace" $port) >/dev/null; then
            echo "model tools: $class port $port trace differs from its frames" >&2
            exit 1
        fi
    done
done

# Planted fault: a word of the packet stream changed must show up in the comparison.
python3 - "$run/sparse.packets" "$run/sparse.bad" <<'PY'
import sys
data = bytearray(open(sys.argv[1], "rb").read())
data[4 * 1000] ^= 0x10
open(sys.argv[2], "wb").write(data)
PY
"$bin/wtu-decode" -o "$run/sparse.badtrace" "$run/sparse.bad" 2>/dev/null || true
if diff -q <(frames_view "$run/sparse.frames") <(trace_view "$run/sparse.badtrace" 0) >/dev/null &&
   diff -q <(frames_view "$run/sparse.frames1") <(trace_view "$run/sparse.badtrace" 1) >/dev/null; then
    echo "model tools: corrupted stream was not detected" >&2
    exit 1
fi

# Planted fault in the coder side: the round trip reports a corrupted page.
if "$bin/wtu-roundtrip" --class sparse --rate 1 --cycles 2000 --corrupt-page 3 >/dev/null; then
    echo "model tools: wtu-roundtrip passed a corrupted page" >&2
    exit 1
fi

# Masks through files: frame words with the mask in force cleared against the trace and its mask lines
masked_compare() {
    python3 - "$1" "$2" "$3" <<'PY'
import sys
frames, trace, port = sys.argv[1], sys.argv[2], sys.argv[3]
zero = ["0" * 16] * 64
mask, want = zero, []
for line in open(frames):
    f = line.split()
    if f and f[0] == "M":
        mask = f[1:]
    elif f and f[0] == "F":
        words = [format(int(w, 16) & ~int(m, 16), "016x") for w, m in zip(f[2:], mask)]
        want.append((int(f[1], 16), words, mask))
mask, got = zero, []
for line in open(trace):
    f = line.split()
    if f[:3] == ["#", "mask", port]:
        mask = f[3:]
    elif f and f[0] == port:
        got.append((int(f[1], 16), f[2:], mask))
sys.exit(0 if got == want and len(want) > 0 else 1)
PY
}
"$bin/wtu-stim" --class noisy --rate 1 --seed 13 --cycles 4000 --mask 0:noisy --mask 1500:none \
    --flush 2500 --mask 2500:all --mask 2600:noisy -o "$run/noisy.frames"
"$bin/wtu-stim" --class noisy --rate 1 --seed 14 --cycles 3000 --mask 700:noisy --gap 1400:9 \
    --flush 1400 -o "$run/noisy.frames1"
"$bin/wtu-code" --pages "$run/noisy.pages" -o "$run/noisy.packets" "$run/noisy.frames" "$run/noisy.frames1" 2>/dev/null
"$bin/wtu-decode" --chunk 333 -o "$run/noisy.trace" "$run/noisy.packets" 2>/dev/null
for port in 0 1; do
    frames="$run/noisy.frames"
    [ $port = 1 ] && frames="$run/noisy.frames1"
    if ! masked_compare "$frames" "$run/noisy.trace" $port; then
        echo "model tools: masked port $port trace differs from its frames" >&2
        exit 1
    fi
done
if ! grep -q ' MASK mask ' "$run/noisy.pages"; then
    echo "model tools: no page closed by a mask pass" >&2
    exit 1
fi

# Planted fault: the same trace against frames without their first mask must differ.
grep -v '^M' "$run/noisy.frames" > "$run/noisy.unmasked"
if masked_compare "$run/noisy.unmasked" "$run/noisy.trace" 0; then
    echo "model tools: masked comparison passed frames without their masks" >&2
    exit 1
fi

"$bin/wtu-roundtrip" --class edge --rate 10 --cycles 20000 --gaps 3 --flushes 3 --resets 1 --faults
"$bin/wtu-roundtrip" --class noisy --rate 1 --cycles 20000 --gaps 3 --flushes 3 --resets 1 --masks 6 --masked --faults
"$bin/wtu-figures" --cycles 2000 >/dev/null

# Command check rates on 2^22 pairs of each kind, and a check one bit weaker that must be caught
"$bin/wtu-command-check" --pairs 4194304 > "$run/command_check.md"
if "$bin/wtu-command-check" --pairs 4194304 --plant > "$run/command_check_planted.md" ||
   ! grep -q '| check | .* | outside |' "$run/command_check_planted.md"; then
    echo "model tools: wtu-command-check passed a check with bit 15 ignored" >&2
    exit 1
fi
echo "model tools: pass"
