#!/bin/sh
set -eu
root=$1
key=$2
shift 2

# HASHES BY PATH UNDER THE ROOT
for file in "$@"; do
    case $file in
        "$root"/*) ;;
        *) echo "content_key.sh: $file is outside $root" >&2; exit 1 ;;
    esac
done
mkdir -p "$(dirname "$key")"
(cd "$root" && for file in "$@"; do sha256sum "${file#"$root"/}"; done) >"$key.new"

# The key keeps its date unless the content changed, so that the stages behind
# it are redone on a change of content and not on a fresh checkout.
if cmp -s "$key.new" "$key"; then
    rm -f "$key.new"
else
    mv "$key.new" "$key"
fi
