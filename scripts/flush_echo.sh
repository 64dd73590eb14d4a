#!/usr/bin/env bash
# Flush echo terms with late synchronizer resolution (mir_top_echo_tb in Verilator, RTL only); extra arguments go to the run (+late_percent=0 shows that the check fails)
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/flush_echo
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module mir_top_echo_tb -Mdir "$out/obj" -o sim \
  sim/*.v rtl/common/*.v rtl/part/*.v rtl/top/*.v model/mir_model_pkg.sv tb/mir_top_tb.sv tb/mir_top_echo_tb.sv \
  >"$out/build.log" 2>&1
"$out/obj/sim" +test=flush_echo +seed=1 +sync_late +period_ns=0.909 "$@" | tee "$out/run.log"
! grep -q '^BENCH FAIL\|^%Error' "$out/run.log"
[ "$(grep -v '^- ' "$out/run.log" | tail -n 1)" = "BENCH PASS" ]
