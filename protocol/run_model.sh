#!/bin/sh
# usage: run_model.sh MODEL.m OUTPUT_DIR
set -u

model=$1
out=$2
name=$(basename "$model" .m)
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
  echo "$name: rumur is not installed (apt-get install rumur)"
  exit 1
fi

rumur --quiet --threads 2 --pack-state off --deadlock-detection stuck \
  --output "$out/$name.c" "$model" || exit 1
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# the verifier exits non-zero on an error, and timeout gives 124
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, not finished within $limit s"
  exit 1
fi
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$out/$name.log")
if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log" || [ -z "$states" ]; then
  grep -A3 'error trace for' "$out/$name.log" | sed -n 3p
  echo "$name: FAIL, see $out/$name.log"
  exit 1
fi
echo "$name: pass, $states, $seconds s"
