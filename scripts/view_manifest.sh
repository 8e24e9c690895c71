#!/bin/sh
# Size and sha256 of every hand-off view of a block, as a table for the release record.
# usage: view_manifest.sh FOLDER TOP
# Fails on a missing or empty view, so a table with a gap is never written.
set -eu
folder=$1
top=$2
status=0
printf '%-28s %14s  %s\n' view bytes sha256
for name in "$top.odb" "$top.def" "$top.gds" "$top.v" "$top.lef" "${top}_slow.lib" "${top}_fast.lib" \
  "${top}_slow.spef" "${top}_fast.spef" "${top}_func.sdc" "${top}_shift.sdc"; do
  file=$folder/$name
  if [ ! -s "$file" ]; then
    echo "FAIL view_manifest: $name is missing or empty in $folder" >&2
    status=1
    continue
  fi
  bytes=$(wc -c < "$file" | tr -d ' ')
  sum=$(sha256sum "$file" | cut -d' ' -f1)
  printf '%-28s %14s  %s\n' "$name" "$bytes" "$sum"
done
exit $status
