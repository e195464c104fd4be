#!/bin/bash
# Rewrite a stage key only when the hash of its inputs changes, so make reruns on content.
set -euo pipefail
key=$1
shift
hash=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [[ ! -f $key || $(cat "$key") != "$hash" ]]; then
  mkdir -p "$(dirname "$key")"
  echo "$hash" > "$key"
fi
