#!/usr/bin/env bash
# ----------------------------------------------------------------
# layout_picture.sh: small PNG of a level's layout
# ----------------------------------------------------------------
# scripts/layout_picture.sh DESIGN PNG [WIDTH [HEIGHT]]
# DESIGN is a database (.odb), drawn with its units, macros and pins,
# or a GDS (.gds), drawn as metal layers. WIDTH and HEIGHT are limits
# in pixels (900 each).
set -euo pipefail

scripts=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "layout_picture.sh: FAIL, $*"
  exit 1
}

if [ $# -lt 2 ] || [ $# -gt 4 ]; then
  sed -n '5,8p' "$0" | sed 's/^# //'
  exit 2
fi
design=$1
png=$2
width=${3:-900}
height=${4:-900}

[ -f "$design" ] || fail "no design $design"
command -v klayout >/dev/null || fail "klayout not found"
mkdir -p "$(dirname "$png")"
rm -f "$png"

case $design in
  *.odb)
    command -v openroad >/dev/null || fail "openroad not found"
    work=$(mktemp -d "${TMPDIR:-/tmp}/layout_picture.XXXXXX")
    trap 'rm -rf "$work"' EXIT
    openroad -python -exit -threads 1 "$scripts/layout_picture_dump.py" \
      "$design" "$work/shapes.json" > "$work/dump.log" 2>&1 ||
      { tail -n 20 "$work/dump.log"; fail "shapes not read from $design"; }
    grep '^layout_picture_dump.py:' "$work/dump.log"
    klayout -zz -r "$scripts/layout_picture_units.py" -rd shapes="$work/shapes.json" \
      -rd png="$png" -rd width="$width" -rd height="$height" ||
      fail "picture not drawn"
    ;;
  *.gds | *.gds.gz)
    klayout -zz -r "$scripts/layout_picture.py" -rd gds="$design" -rd png="$png" \
      -rd width="$width" || fail "picture not drawn"
    ;;
  *)
    fail "$design is neither a database (.odb) nor a GDS"
    ;;
esac

[ -s "$png" ] || fail "no picture in $png"
echo "layout_picture.sh: $png, $(stat -c %s "$png") bytes"
