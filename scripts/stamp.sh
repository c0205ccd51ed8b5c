#!/bin/sh
# usage: stamp.sh STAMP FILE...  (settings on standard input)
# STAMP is rewritten only when the settings or the content of a file change.
stamp=$1
shift
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp: $file is missing" >&2; exit 1; }
done
sum=$( { cat; for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
