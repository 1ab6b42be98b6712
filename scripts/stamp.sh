#!/bin/sh
# Content stamp

# Usage: scripts/stamp.sh STAMP FILE...
# The stamp is rewritten only when the names or contents of the files change, so make redoes a stage on a new
# input and not on a new date.
set -e
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: $file is missing" >&2
        exit 1
    fi
done

# Hash names and contents
sum=$(for file in "$@"; do printf '%s\n' "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)

# Rewrite only on a change
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
echo "stamp: $(basename "$stamp") has new inputs"
