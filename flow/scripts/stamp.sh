#!/bin/bash
set -euo pipefail
stamp=$1
settings=$2
shift 2

# A missing input fails the stage here, before any tool runs.
for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "stamp: input $file is missing" >&2
    exit 1
  fi
done

hash=$( { cat "$settings"; sha256sum -- "$@"; } | sha256sum | cut -c1-64)
if [[ -f $stamp && $(<"$stamp") == "$hash" ]]; then
  exit 0
fi
echo "$hash" > "$stamp.tmp"
mv "$stamp.tmp" "$stamp"
echo "stamp: $(basename "$stamp" .stamp) inputs changed"
