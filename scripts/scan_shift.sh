#!/usr/bin/env bash
# Scan shift simulation of a placed level (mir_part by default, or mir_top): every chain, at its stitched length.
# A number after the level is added to each chain's length, so a wrong length (scan_shift.sh mir_top 1) must fail.
set -euo pipefail
cd "$(dirname "$0")/.."
level=mir_part
case ${1:-} in
  mir_part|mir_top) level=$1; shift ;;
esac
offset=${1:-0}

# SCAN_BUILD can name a copy of build/ to read the placed databases and stitch reports from,
# and SCAN_TOP_DB another database of the top (release 1.1's final one, after its ECO)
build=${SCAN_BUILD:-build}
top_db=${SCAN_TOP_DB:-$build/mir_top/3_place.odb}
out=$build/scan/$level
mkdir -p "$out"
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

# Netlists of the placed databases
write_netlist() {
  local db=$build/$1/3_place.odb
  [ "$1" = mir_top ] && db=$top_db
  cat > "$out/$1_netlist.tcl" <<TCL
read_db $db
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[string match {TAPCELL*} [\$master getName]] || [string match {FILLER*} [\$master getName]] || [string match {DECAP*} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $out/$1.v
TCL
  openroad -no_init -exit "$out/$1_netlist.tcl" > "$out/$1_netlist.log" 2>&1
  [ -s "$out/$1.v" ] || { echo "SCAN FAIL no netlist written from $db"; exit 1; }
}

# Cell models from the Liberty functions; the clock gate has its own model in sim/
cells=$build/scan/cells.v
if [ ! -s "$cells" ]; then
  : > "$build/scan/cells.ys"
  for vt in LVT RVT SLVT; do
    for library in "$platform"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz "$platform"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
      echo "read_liberty -ignore_miss_func -ignore_miss_dir $library" >> "$build/scan/cells.ys"
    done
  done
  echo "write_verilog -noattr $cells" >> "$build/scan/cells.ys"
  TMPDIR=/tmp yosys -q -s "$build/scan/cells.ys" > "$build/scan/cells.log" 2>&1
fi

# Chain lengths from the stitch reports
chain_lengths() {
  local report=$build/$1/reports/scan_chains.txt count=0
  while read -r _ chain _ _ label length _; do
    [[ $label = length && $chain =~ ^[0-9]+$ && $length =~ ^[0-9]+$ ]] || { echo "SCAN FAIL unparsed line in $report"; exit 1; }
    for base in $2; do
      lengths+=("+length$((base + chain))=$((length + offset))")
    done
    count=$((count + 1))
  done < <(grep '^chain' "$report")
  [ "$count" -eq "$3" ] || { echo "SCAN FAIL expected $3 chains in $report, found $count"; exit 1; }
}

lengths=()
write_netlist mir_part
sources=("$out/mir_part.v" sim/fakeram_256x64.v sim/fakeregfile_128x64.v "$cells" sim/ICGx1_ASAP7_75t_L.v)

if [ "$level" = mir_part ]; then
  chain_lengths mir_part 0 8
  iverilog -g2012 -o "$out/sim" -I tests/scan -s mir_part_scan_tb tests/scan/mir_part_scan_tb.v "${sources[@]}"
  vvp -n "$out/sim" "${lengths[@]}" | tee "$out/run.log"
else
  # Top ports 8p to 8p+7 run through partition p's chains 0 to 7
  write_netlist mir_top
  chain_lengths mir_part "0 8 16 24" 8
  chain_lengths mir_top 0 5

  # Icarus needs about 6 minutes on the whole block, so the top runs in Verilator.
  # Note that Verilator is two-state, so X isolation of the shift path is only checked at the partition.
  # The netlists leave out unconnected pins, and the spare gates' outputs are
  # open by design: Verilator's warnings do not stop the build, and
  # verilator_warnings.awk then fails on any warning but a missing pin of a spare cell.
  # A fresh object folder each build: a build left half done by a crashed
  # compiler gave truncated headers to the next one
  rm -rf "$out/obj"
  verilator --binary --timing --hierarchical -j 4 -Wno-fatal -I"$PWD/tests/scan" --top-module mir_top_scan_tb -Mdir "$out/obj" \
    tests/scan/mir_top_scan.vlt tests/scan/mir_top_scan_tb.v "$out/mir_top.v" sim/fakeram7_256x32.v sim/fakeregfile_64x64.v \
    "${sources[@]}" > "$out/verilator.log" 2>&1 || { tail -20 "$out/verilator.log"; echo "SCAN FAIL Verilator build"; exit 1; }
  awk -f scripts/verilator_warnings.awk "$out/verilator.log" || { echo "SCAN FAIL Verilator warnings"; exit 1; }
  # Shifting reads the queue macros at random, which their model's read check would stop
  "$out/obj/Vmir_top_scan_tb" "${lengths[@]}" +no_read_check | tee "$out/run.log"
fi
grep -q '^SCAN PASS' "$out/run.log"
