#!/bin/sh
# usage: stamp.sh STAMP FILE... ; rewrites STAMP only when the inputs' content changed, so make
# redoes a stage on a change of content and never on a date alone
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$(for file in "$@"; do
  if [ -e "$file" ]; then sha256sum "$file"; else echo "missing $file"; fi
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
fi
