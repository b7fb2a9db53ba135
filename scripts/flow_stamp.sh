#!/usr/bin/env bash
# ==============================================================================
# flow_stamp.sh    Content stamp of a flow stage's inputs
# ==============================================================================

# Usage: flow_stamp.sh STAMP "SETTINGS" FILE...
# The stamp holds an md5 of the settings and of every input's content. It is
# rewritten only when that changes, so make reruns a stage on new content and
# never on new file dates alone.
set -euo pipefail

stamp=$1
settings=$2
shift 2

for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "flow_stamp.sh: missing input $file" >&2
    exit 1
  fi
done

digest=$( { printf '%s\n' "$settings"; md5sum "$@"; } | md5sum | cut -d' ' -f1)

if [[ ! -f $stamp ]] || [[ $(cat "$stamp") != "$digest" ]]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$digest" > "$stamp"
fi
