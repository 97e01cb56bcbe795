#!/usr/bin/env bash
# usage: handoff_manifest.sh HANDOFF_DIR BUILD_DIR FILE...
set -euo pipefail
handoff_dir=$1
build_dir=$2
shift 2

commit=$(git rev-parse HEAD)
if [ -z "$(git status --porcelain)" ]; then
  tree="clean"
else
  tree="modified (uncommitted or untracked files)"
fi

echo "Roscoelite-OFB hand-off views"
echo "commit   $commit"
echo "tree     $tree"
echo "run      ${HANDOFF_RUN:-not named}"
for level in ofb_lane ofb_top; do
  database=$build_dir/$level/13_final.odb
  echo "source   $level $(sha256sum "$database" | cut -c1-16) $(date -u -r "$database" '+%Y-%m-%d %H:%M UTC') $database"
done
echo
printf '%-34s %12s  %s\n' file bytes sha256
for file in "$@"; do
  printf '%-34s %12d  %s\n' "${file#"$handoff_dir"/}" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
done
