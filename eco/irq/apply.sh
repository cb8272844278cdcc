#!/usr/bin/env bash
# Lays the release 1.1 sources in DEST: copies of rtl/ and tb/ with the patches of eco/irq
# applied. A file is replaced only when its content changes, so that the flow, which
# goes by dates, synthesises again only after a real change.
#
#   eco/irq/apply.sh DEST
set -euo pipefail
cd "$(dirname "$0")/../.."
dest=$1
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT
cp -r rtl tb "$stage"/
# The interrupt (rtl.patch), the snapshot fix (rtl_snapshot.patch), the handshakes in reset
# (rtl_handshake.patch), then the bench.
for patch_file in eco/irq/rtl.patch eco/irq/rtl_snapshot.patch eco/irq/rtl_handshake.patch eco/irq/tb.patch; do
  patch -d "$stage" -p1 --quiet --no-backup-if-mismatch --forward < "$patch_file"
done
mkdir -p "$dest"
rsync -rc --delete "$stage"/rtl "$stage"/tb "$dest"/
echo "apply: $dest/rtl and $dest/tb from eco/irq"
