#!/usr/bin/env bash
# Register reset probe on one copy of the RTL: scripts/reset_pairs.sh RTL_DIR [plusargs]
set -euo pipefail
cd "$(dirname "$0")/.."
rtl=$(cd "$1" && pwd)
shift
name=${PROBE_NAME:-$(echo "${rtl#/}" | tr -c 'A-Za-z0-9\n' '_')}
out=build/reset_pairs/$name
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module mir_reset_pairs_tb -Mdir "$out/obj" -o sim \
  "$rtl"/top/*.v tb/mir_reset_pairs_tb.sv \
  >"$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "reset_pairs: the probe does not build on $rtl"; exit 1; }

status=0
"$out/obj/sim" "$@" >"$out/run.log" 2>&1 || status=$?
grep -v '^MISS\|^- ' "$out/run.log" | tail -n 12
echo "reset_pairs: $(grep -c '^MISS' "$out/run.log" || true) miss lines in $out/run.log"
[ "$status" -eq 0 ]
! grep -q '^%Error' "$out/run.log"
grep -v '^- ' "$out/run.log" | tail -n 1 | grep -q '^PROBE PASS'
