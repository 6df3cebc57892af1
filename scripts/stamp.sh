#!/usr/bin/env bash
# ------------------------------------------------------------------
# stamp.sh
# Content hash of a stage's inputs
# ------------------------------------------------------------------
#
# stamp.sh STAMP [WORD..] -- [FILE or FOLDER..]
# Rewrites STAMP only when the hash of the words and of the files'
# names and contents changes, so make redoes a stage on content alone.

set -euo pipefail

stamp=$1
shift

words=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    words+=("$1")
    shift
done
[ $# -gt 0 ] && shift

mkdir -p "$(dirname "$stamp")"
next=$(mktemp "$stamp.XXXXXX")
chmod 644 "$next"

{
    printf '%s\n' "${words[@]+"${words[@]}"}"
    for input in "$@"; do
        if [ -d "$input" ]; then
            find "$input" -type f -print0 | sort -z | xargs -0 -r sha256sum
        elif [ -f "$input" ]; then
            sha256sum "$input"
        else
            echo "stamp.sh: missing input $input" >&2
            rm -f "$next"
            exit 1
        fi
    done
} | sha256sum | cut -d' ' -f1 > "$next"

if cmp -s "$next" "$stamp"; then
    rm -f "$next"
else
    mv -f "$next" "$stamp"
fi
