#!/bin/sh
set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 MODEL.m BUILD_DIR [FAULT]" >&2
  exit 2
fi
model=$1
build=$2
fault=${3:-0}
name=$(basename "$model" .m)
run=$build/$name.fault$fault
mkdir -p "$build"

command -v rumur > /dev/null || { echo "$name: rumur is not installed (Debian package rumur)" >&2; exit 2; }

sed "s/^  FAULT: 0;/  FAULT: $fault;/" "$model" > "$run.m"

# a seeded fault is searched on one thread, so its trace is a shortest one
threads=4
if [ "$fault" != 0 ]; then
  threads=1
fi
rumur --threads $threads --deadlock-detection stuck --output "$run.c" "$run.m"
cc -O2 -mcx16 -o "$run" "$run.c" -lpthread

start=$(date +%s)
"$run" > "$run.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$run.log" || echo "no count")

if [ "$fault" = 0 ]; then
  if grep -q "No error found" "$run.log"; then
    echo "$name: pass, $states, $seconds s"
  else
    echo "$name: FAIL, see $run.log"
    exit 1
  fi
else
  if grep -q "error(s) found" "$run.log"; then
    reason=$(grep -A2 "error trace for" "$run.log" | tail -1 | sed 's/^[[:space:]]*//')
    echo "$name fault $fault: caught ($reason), $states"
  else
    echo "$name fault $fault: NOT CAUGHT, see $run.log"
    exit 1
  fi
fi
