#!/usr/bin/env bash
# Scan shift simulation of the placed partition: every chain, at its stitched length.
# Any argument is added to each chain's length, so a wrong length (scan_shift.sh 1) must fail.
set -euo pipefail
cd "$(dirname "$0")/.."
offset=${1:-0}
out=build/scan
mkdir -p "$out"
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

# Netlist of the placed database
cat > "$out/netlist.tcl" <<TCL
read_db build/mir_part/3_place.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[string match {TAPCELL*} [\$master getName]] || [string match {FILLER*} [\$master getName]] || [string match {DECAP*} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $out/mir_part.v
TCL
openroad -no_init -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1

# Cell models from the Liberty functions; the clock gate has its own model in sim/
: > "$out/cells.ys"
for vt in LVT RVT SLVT; do
  for library in "$platform"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz "$platform"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    echo "read_liberty -ignore_miss_func -ignore_miss_dir $library" >> "$out/cells.ys"
  done
done
echo "write_verilog -noattr $out/cells.v" >> "$out/cells.ys"
[ -s "$out/cells.v" ] || TMPDIR=/tmp yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1

# Chain lengths from the stitch report
lengths=()
while read -r _ chain _ _ _ length _; do
  lengths+=("+length$chain=$((length + offset))")
done < <(grep '^chain' build/mir_part/reports/scan_chains.txt)
[ ${#lengths[@]} -eq 8 ] || { echo "SCAN expected 8 chains, found ${#lengths[@]}"; exit 1; }

iverilog -g2012 -o "$out/sim" -s mir_part_scan_tb tests/scan/mir_part_scan_tb.v "$out/mir_part.v" "$out/cells.v" \
  sim/ICGx1_ASAP7_75t_L.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v
vvp -n "$out/sim" "${lengths[@]}" | tee "$out/run.log"
grep -q '^SCAN PASS' "$out/run.log"
