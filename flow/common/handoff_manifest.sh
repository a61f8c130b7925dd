#!/usr/bin/env bash
# Hand-off manifest
set -euo pipefail

if [ $# -ne 1 ] || [ -z "${HANDOFF_KEYS:-}" ] || [ -z "${HANDOFF_VIEWS:-}" ]; then
  echo "usage: HANDOFF_KEYS=... HANDOFF_VIEWS=... HANDOFF_SOURCES=... handoff_manifest.sh MANIFEST"
  exit 2
fi
manifest=$1
folder=$(dirname "$manifest")

# Hash every key's inputs again. A source that changed while the views were built
# leaves views of two versions, so the manifest is refused.
echo "handoff-manifest: checking the sources of $(echo $HANDOFF_KEYS | wc -w) keys"
stale=0
for key in $HANDOFF_KEYS; do
  if [ ! -f "$key" ] || [ ! -f "$key.inputs" ]; then
    echo "handoff-manifest: $key or its list of inputs is missing"
    stale=$((stale + 1))
    continue
  fi
  extra=$(head -n 1 "$key.inputs")
  mapfile -t files < <(tail -n +2 "$key.inputs")
  if ! now=$({ echo "$extra"; sha256sum "${files[@]}"; } | sha256sum); then
    echo "handoff-manifest: an input of $key can't be read"
    stale=$((stale + 1))
  elif [ "$now" != "$(cat "$key")" ]; then
    echo "handoff-manifest: the inputs of $key changed while the views were built"
    stale=$((stale + 1))
  fi
done
if [ $stale -ne 0 ]; then
  echo "handoff-manifest: FAIL $stale keys no longer match their sources; run make handoff again"
  exit 1
fi

# Name the commit, and any local change to the project's files that the views come from
commit=$(git rev-parse HEAD)
mapfile -t tracked < <(for key in $HANDOFF_KEYS; do tail -n +2 "$key.inputs"; done | grep -v -E '^(/|build/)' | sort -u)
changes=$(git status --porcelain -- Makefile flow/handoff.mk flow/common/handoff_manifest.sh "${tracked[@]}" \
  | awk '{ print $2 }' | tr '\n' ' ' | sed 's/ $//')

# List each view with its hash
{
  echo "# saxifrage-slc hand-off views"
  echo "# commit $commit${changes:+ with local changes to $changes}"
  echo "# sources: $HANDOFF_SOURCES"
  echo "# check: cd $folder && grep -v '^#' MANIFEST.txt | sha256sum -c"
  for view in $HANDOFF_VIEWS; do
    test -s "$view" || { echo "handoff-manifest: $view is missing or empty" >&2; exit 1; }
    (cd "$folder" && sha256sum "$(basename "$view")")
  done
} > "$manifest.new"
if cmp -s "$manifest.new" "$manifest"; then
  rm "$manifest.new"
  echo "handoff-manifest: $manifest unchanged"
else
  mv "$manifest.new" "$manifest"
  echo "handoff-manifest: wrote $manifest"
fi
echo "handoff-manifest: $(echo $HANDOFF_VIEWS | wc -w) views, $(du -ch $HANDOFF_VIEWS | tail -1 | cut -f1) in all"
