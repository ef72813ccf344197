#!/bin/sh
# Rewrites the signature only when the contents of the files or the values
# change, so that make rebuilds a stage on new content and never on new dates.
set -e
signature=$1
shift
for item in "$@"; do
    if [ ! -f "$item" ] && [ "${item#*=}" = "$item" ]; then
        echo "stamp.sh: $item is missing" >&2
        exit 1
    fi
done
new=$(for item in "$@"; do
    if [ -f "$item" ]; then
        printf '%s %s\n' "$item" "$(sha256sum < "$item" | cut -c1-64)"
    elif [ "${item#*=}" != "$item" ]; then
        printf '%s\n' "$item"
    fi
done | sha256sum | cut -c1-64)
mkdir -p "$(dirname "$signature")"
if [ ! -f "$signature" ] || [ "$(cat "$signature")" != "$new" ]; then
    echo "$new" > "$signature"
    echo "$(basename "$signature" .sig): inputs changed"
fi
