#!/bin/sh
# CONTENT KEY
# content_key.sh ROOT KEY FILE...
# Writes the SHA-256 of each named file, by its path under ROOT, to KEY, and
# replaces KEY only when that list differs from the one it holds. A stage that
# depends on KEY is then redone when its inputs' content changes, not their
# dates: a fresh checkout or an edit that leaves a file as it was does not
# redo it. A missing file stops the make.
set -eu
root=$1
key=$2
shift 2
mkdir -p "$(dirname "$key")"
for file in "$@"; do
    case $file in
        "$root"/*) ;;
        *) echo "content_key.sh: $file is outside $root" >&2; exit 1 ;;
    esac
done
(cd "$root" && for file in "$@"; do sha256sum "${file#"$root"/}"; done) >"$key.new"
if cmp -s "$key.new" "$key"; then
    rm -f "$key.new"
else
    mv "$key.new" "$key"
fi
