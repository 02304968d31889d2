#!/usr/bin/env bash
# Writes a stage's input stamp from STAMP_NOTE and the files in STAMP_FILES,
# and leaves it untouched, date included, while they stay the same.
# Usage: STAMP_NOTE=... STAMP_FILES=... stamp.sh STAMP OUTPUT
set -eu -o pipefail

stamp=$1
output=$2
stage=$(basename "$stamp" .inputs)
built=${stamp%.inputs}.built
mkdir -p "$(dirname "$stamp")"
new=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$new"' EXIT

echo "note ${STAMP_NOTE:-}" > "$new"
for file in $STAMP_FILES; do
  if [ ! -f "$file" ]; then
    echo "stamp: $stamp: input $file does not exist" >&2
    exit 1
  fi
done
# files in the build folder go by their own names, so that a moved or copied folder keeps its stamps
sha256sum -- $STAMP_FILES | sed "s|  $(dirname "$stamp")/|  BUILD/|" >> "$new"

if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  exit 0
fi
chmod 644 "$new"

# back to the inputs that the output was built from: dated as the output, so it stands
if [ -f "$built" ] && [ -f "$output" ] && cmp -s "$new" "$built"; then
  mv "$new" "$stamp"
  touch -r "$output" "$stamp"
  echo "stamp: $stage is back to the inputs of $output"
  exit 0
fi

# name what changed, so that a rerun says why
if [ -f "$stamp" ]; then
  changed=$({ diff "$stamp" "$new" || true; } | sed -n 's/^> //p' | sed 's/^[0-9a-f]\{64\}  //' | tr '\n' ' ')
  echo "stamp: $stage reruns, changed: $changed"
else
  echo "stamp: $stage has no stamp yet"
fi
mv "$new" "$stamp"
