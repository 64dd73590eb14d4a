#!/usr/bin/env bash
# Four-state reset simulation of mir_top in Icarus; extra arguments go to iverilog (-DNO_RESET shows that the check fails)
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p "$out"
iverilog -g2012 -o "$out/sim" "$@" -s mir_top_xcheck_tb \
  tests/xcheck/mir_top_xcheck_tb.v sim/*.v rtl/common/*.v rtl/part/*.v rtl/top/*.v
vvp -n "$out/sim" | tee "$out/run.log"
grep -q '^XCHECK PASS' "$out/run.log"
