#!/bin/sh
set -eu
from=$1
to=$2

# Each file replaces its namesake only if their content differs, so that an
# unchanged view keeps its date and the stages behind it stand.
count=0
for file in "$from"/*; do
    [ -f "$file" ] || continue
    name=$(basename "$file")
    if cmp -s "$file" "$to/$name"; then
        echo "move_changed.sh: $name unchanged"
    else
        mv -f "$file" "$to/$name"
        echo "move_changed.sh: $name renewed"
    fi
    count=$((count + 1))
done
if [ "$count" = 0 ]; then
    echo "move_changed.sh: no files in $from" >&2
    exit 1
fi
rm -rf "$from"
