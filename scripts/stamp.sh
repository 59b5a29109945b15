#!/bin/sh
# Content stamp for make

# Rewrite the stamp only when the inputs' contents change, so make reruns a stage on a real change alone.
stamp="$1"
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done
sum=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    exit 0
fi
echo "$sum" > "$stamp"
echo "inputs of $(basename "$stamp" .stamp) changed"
