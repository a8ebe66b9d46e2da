#!/usr/bin/env bash
# stamp.sh STAMP FILE... [-- TEXT]
# STAMP is rewritten only when the hash of the files and TEXT changes, so that make
# rebuilds on a change of content and never on a date alone.
set -euo pipefail

stamp=$1
shift
files=()
text=
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        shift
        text="$*"
        break
    fi
    files+=("$1")
    shift
done

for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done

hash=$( { for file in "${files[@]}"; do printf '%s\n' "$file"; cat "$file"; done; printf '%s\n' "$text"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
fi
