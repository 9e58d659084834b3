#!/usr/bin/env bash
# Two layouts that must be the same to the byte

set -u
if [ $# -ne 2 ]; then
    echo "same layout: give two DEF files"
    exit 1
fi
for file in "$1" "$2"; do
    if [ ! -s "$file" ]; then
        echo "same layout: FAIL, $file is missing or empty"
        exit 1
    fi
done
if cmp -s "$1" "$2"; then
    echo "same layout: $1 and $2 are the same, $(sha256sum < "$1" | cut -c1-16): pass"
    exit 0
fi
echo "same layout: FAIL, $1 and $2 differ: $(cmp "$1" "$2" 2>&1 | head -n 1)"
exit 1
