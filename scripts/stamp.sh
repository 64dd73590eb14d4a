#!/usr/bin/env bash
# Write a stage's stamp when the content of its inputs changes, and only then
set -euo pipefail

stamp=$1
shift
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: missing input $input" >&2
    exit 1
  fi
done

# Names and contents both count, so a renamed or reordered input shows too
hash=$(for input in "$@"; do realpath -s --relative-to=. "$input"; sha256sum < "$input"; done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
