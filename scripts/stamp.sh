#!/bin/sh
# Content stamp

set -e
stamp=$1
shift

# Check the inputs
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: $file is missing" >&2
        exit 1
    fi
done

# Hash names and contents
sum=$(for file in "$@"; do printf '%s\n' "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)

# Rewrite only on a change
# make then redoes a stage on a new input name or content, and not on a new date.
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
echo "stamp: $(basename "$stamp") has new inputs"
