#!/bin/bash
# Rewrites the stamp file only when the content of the inputs after it has changed,
# so that make reruns a stage on a change of content and never on a date alone.
set -euo pipefail
stamp=$1
shift
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
  echo "$digest" > "$stamp"
fi
