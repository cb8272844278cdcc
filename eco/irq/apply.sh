#!/usr/bin/env bash
# Lays the release 1.1 sources in DEST: copies of rtl/ and tb/ with eco/irq/rtl.patch and
# tb.patch applied. A file is replaced only when its content changes, so that the flow, which
# goes by dates, synthesises again only after a real change.
#
#   eco/irq/apply.sh DEST
set -euo pipefail
cd "$(dirname "$0")/../.."
dest=$1
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT
cp -r rtl tb "$stage"/
for part in rtl tb; do
  if [ -s "eco/irq/$part.patch" ]; then
    patch -d "$stage" -p1 --quiet --no-backup-if-mismatch --forward < "eco/irq/$part.patch"
  fi
done
mkdir -p "$dest"
rsync -rc --delete "$stage"/rtl "$stage"/tb "$dest"/
echo "apply: $dest/rtl and $dest/tb from eco/irq"
