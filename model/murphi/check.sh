#!/usr/bin/env bash
set -euo pipefail

model=$1
name=$2
expect=$3
shift 3

out=${MURPHI_BUILD:-build/murphi}
threads=${MURPHI_THREADS:-12}
limit=${MURPHI_TIMEOUT:-300}
cc=${CC:-cc}

for tool in rumur "$cc" timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "$name: FAIL, $tool not found (install the rumur package)" >&2
    exit 1
  fi
done

mkdir -p "$out"
source=$out/$name.m
cp "$model" "$source"

# CONSTANT OVERRIDES
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -Eq "^  $constant : [0-9]+;" "$source"; then
    echo "$name: FAIL, constant $constant not found in $model" >&2
    exit 1
  fi
  sed -Ei "s/^  $constant : [0-9]+;/  $constant : $value;/" "$source"
done

# GENERATE AND COMPILE
rumur --quiet --threads "$threads" --output "$out/$name.c" "$source"
"$cc" -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c"
if [ "$expect" = build ]; then
  echo "$name: generated and compiled"
  exit 0
fi

# RUN
log=$out/$name.log
start=$(date +%s)
status=0
timeout "$limit" "$out/$name" >"$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s (log $log)" >&2
  exit 1
fi
if [ -z "$states" ]; then
  echo "$name: FAIL, verifier ended without a summary, exit $status (log $log)" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: pass, $states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, $(grep -m1 -A2 'error trace for the error' "$log" | tail -1 | sed 's/^\s*//') (log $log)" >&2
  exit 1
fi

if [ "$status" -ne 0 ] && grep -A2 'error trace for the error\|liveness property' "$log" | grep -qF -- "$expect"; then
  echo "$name: fails as expected ($expect), $states in $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\" but the verifier exited $status (log $log)" >&2
exit 1
