#!/usr/bin/env bash
# No instance of the withdrawn fakeram_256x128 in any netlist or DEF under the folders given
set -uo pipefail

roots=("$@")
[ "${#roots[@]}" -gt 0 ] || roots=(build)
shape=fakeram_256x128

for root in "${roots[@]}"; do
  if [ ! -d "$root" ]; then
    echo "check_no_withdrawn: FAIL, no folder $root"
    exit 1
  fi
done

mapfile -t files < <(find -L "${roots[@]}" -type f \( -name '*.v' -o -name '*.sv' -o -name '*.def' -o -name '*.v.gz' -o -name '*.def.gz' \) | sort)
if [ "${#files[@]}" -eq 0 ]; then
  echo "check_no_withdrawn: FAIL, no netlist or DEF under ${roots[*]}"
  exit 1
fi

# A Verilog instance or module of the shape, or a DEF component of it
found=0
for file in "${files[@]}"; do
  case "$file" in
    *.gz) reader=zcat ;;
    *) reader=cat ;;
  esac
  hits=$($reader "$file" | grep -nE "^[[:space:]]*(module[[:space:]]+)?\\\\?$shape[[:space:]]|^[[:space:]]*-[[:space:]]+[^[:space:]]+[[:space:]]+$shape([[:space:]]|;|$)")
  status=$?
  if [ "$status" -eq 1 ]; then
    continue
  elif [ "$status" -ne 0 ]; then
    echo "check_no_withdrawn: FAIL, could not read $file"
    exit 1
  fi
  found=$((found + $(wc -l <<<"$hits")))
  sed "s|^|$file:|" <<<"$hits" | head -n 5
done

if [ "$found" -ne 0 ]; then
  echo "check_no_withdrawn: FAIL, $found uses of $shape in ${#files[@]} files"
  exit 1
fi
echo "check_no_withdrawn: PASS, no $shape in ${#files[@]} netlists and DEFs"
