#!/bin/bash
# Rewrite a stage key only when the content of its inputs changes, so make reruns on content.
# Only the files' hashes count, not their paths, so a build folder can be moved or copied.
set -euo pipefail
key=$1
shift
hash=$(sha256sum "$@" | cut -d' ' -f1 | sha256sum | cut -d' ' -f1)
if [[ ! -f $key || $(cat "$key") != "$hash" ]]; then
  mkdir -p "$(dirname "$key")"
  echo "$hash" > "$key"
fi
