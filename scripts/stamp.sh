#!/usr/bin/env bash
# Rewrites the stamp only when the files' content has changed, so that make
# redoes a stage for new content and never for a new date alone.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
