#!/usr/bin/env bash
# Hand-off SDC of a level and mode read in sta with /opt/signoff hidden, then against constraints/: read_handoff_sdc.sh LEVEL MODE [SDC]
# Slack at every endpoint must agree to 0.01 ps and check_setup item by item. CORNER picks TT or FF in place of SS.
set -euo pipefail
cd "$(dirname "$0")/.."
level=${1:?level}
mode=${2:?mode}
sdc=${3:-}
build=${BUILD_ROOT:-$PWD/build}
reports=${REPORT_DIR:-$build/checks/handoff_sdc}
mkdir -p "$reports"
corner=${CORNER:-SS}
export LEVEL=$level MODE=$mode CORNER=$corner BUILD_ROOT=$build
stem=$reports/${level}_${mode}_$corner
sta_run=(sta -no_init -no_splash -threads 2 -exit scripts/read_handoff_sdc.tcl)
database=$build/$level/6_final.odb
[ -f "$database" ] || { echo "read_handoff_sdc: FAIL, no file $database"; exit 1; }
slacks() {
  sed -E 's/.* setup_ps (\S+) hold_ps (\S+) .*/\1 \2/' <<< "$1"
}

# Hand-off SDC, with the sign-off folder out of reach
# A private mount namespace lays an empty folder over /opt/signoff, so any
# source of the sign-off script fails as it would at chip integration. The
# user namespace lets an ordinary user make the bind mount.
empty=$(mktemp -d)
trap 'rmdir "$empty"' EXIT
hidden_log=${stem}_handoff.log
set +e
SDC=$sdc REPORT=${stem}_handoff.txt unshare --map-root-user --mount sh -c '
  mount --bind "$0" /opt/signoff || exit 3
  [ ! -e /opt/signoff/sdc.tcl ] || exit 3
  exec "$@"' "$empty" "${sta_run[@]}" > "$hidden_log" 2>&1
status=$?
set -e
if [ "$status" -eq 3 ]; then
  echo "read_handoff_sdc: FAIL, /opt/signoff could not be hidden"
  exit 1
fi
handoff=$(grep '^read_handoff_sdc: ' "$hidden_log" | tail -1 || true)
if [ "$status" -ne 0 ] || [[ $handoff != *" check_setup_items "* ]]; then
  echo "${handoff:-read_handoff_sdc: FAIL, $level $mode $corner stopped, see $hidden_log}"
  exit 1
fi
echo "$handoff"

# constraints/ with the sign-off script in reach
# Read in openroad from the final database, as sign-off reads them. In sta
# the script cannot tell the macros' clock pins from the registers', so
# its mean arrival, and with it the reference register, can differ.
direct_log=${stem}_constraints.log
SDC=constraints/${level}_$mode.sdc DATABASE=$database REPORT=${stem}_constraints.txt \
  openroad -no_init -no_splash -threads 2 -exit scripts/read_handoff_sdc.tcl > "$direct_log" 2>&1 \
  || { grep '^read_handoff_sdc: FAIL' "$direct_log" || echo "read_handoff_sdc: FAIL, constraints/ session stopped, see $direct_log"; exit 1; }
direct=$(grep '^read_handoff_sdc: ' "$direct_log" | tail -1 || true)
echo "$direct (constraints/)"

# Slack at every endpoint, to the hundredth of a picosecond, and check_setup
differing=$(diff "${stem}_handoff_endpoints.txt" "${stem}_constraints_endpoints.txt" | grep -c '^<' || true)
endpoints=$(wc -l < "${stem}_constraints_endpoints.txt")
if [ "$differing" -ne 0 ] || [ "$(slacks "$handoff")" != "$(slacks "$direct")" ]; then
  echo "read_handoff_sdc: FAIL, $level $mode $corner $differing of $endpoints endpoints differ, hand-off $(slacks "$handoff") ps, constraints/ $(slacks "$direct") ps (setup, hold)"
  exit 1
fi
if ! cmp -s "${stem}_handoff_check_setup.txt" "${stem}_constraints_check_setup.txt"; then
  echo "read_handoff_sdc: FAIL, $level $mode $corner check_setup differs from that of constraints/"
  exit 1
fi
echo "read_handoff_sdc: $level $mode $corner agrees with constraints/ at all $endpoints endpoints and in check_setup"
