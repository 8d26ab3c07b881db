#!/bin/sh
# Runs one stage of the flow unless its stamp holds the hash of the same inputs.
# usage: stage.sh STAMP 'INPUT FILES' 'SETTINGS' COMMAND...
#
# The hash covers the content of every input file and the settings text, not
# file dates, because a checkout lays every file anew.
set -eu
stamp=$1
inputs=$2
settings=$3
shift 3

for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "stage.sh: missing input $file" >&2
        exit 1
    fi
done

hash=$(
    for file in $inputs; do
        printf '%s ' "$(basename "$file")"
        sha256sum < "$file"
    done | { cat; printf '%s\n' "$settings"; } | sha256sum | cut -d' ' -f1
)

name=$(basename "$stamp")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: inputs unchanged, kept"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
"$@"
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
