#!/bin/bash
# write or check digests of built files under a build folder. A database stands for the DEF that it gives, since its
# own bytes differ from run to run, and a GDS and a SPEF are read with their dates of writing left out
set -euo pipefail
usage() {
  echo "usage: $0 write DIGESTS BUILD FILE... | check DIGESTS BUILD" >&2
  exit 2
}
[ $# -ge 3 ] || usage
mode=$1
digests=$2
build=$3
shift 3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "base digests: FAIL $*"
  exit 1
}

digest() {
  local path=$build/$1
  [ -r "$path" ] || fail "cannot read $path"
  case $1 in
    *.odb)
      printf 'read_db %s\nwrite_def %s\n' "$path" "$work/database.def" > "$work/def.tcl"
      openroad -no_init -no_splash -exit -threads 1 "$work/def.tcl" > "$work/def.log" 2>&1 \
        || { tail -5 "$work/def.log"; fail "cannot write the DEF of $path"; }
      [ -s "$work/database.def" ] || fail "empty DEF from $path"
      sha256sum "$work/database.def" | cut -d' ' -f1
      rm -f "$work/database.def"
      ;;
    *.gds)
      python3 - "$path" <<'PY' || fail "cannot read the records of $path"
import hashlib, struct, sys
data = open(sys.argv[1], "rb").read()
digest = hashlib.sha256()
offset = 0
while offset < len(data):
    length, kind = struct.unpack(">HH", data[offset:offset + 4])
    if length < 4:
        sys.exit(1)
    record = data[offset:offset + length]
    # BGNLIB and BGNSTR carry the dates of writing
    digest.update(record[:4] if kind in (0x0102, 0x0502) else record)
    offset += length
print(digest.hexdigest())
PY
      ;;
    *.spef)
      grep -v '^\*DATE ' "$path" | sha256sum | cut -d' ' -f1
      ;;
    *)
      sha256sum "$path" | cut -d' ' -f1
      ;;
  esac
}

if [ "$mode" = write ]; then
  [ $# -ge 1 ] || usage
  {
    echo "# written by flow/eco1/base_digests.sh from the build of release 1.1"
    for name in "$@"; do
      echo "$(digest "$name")  $name"
    done
  } > "$digests.new"
  mv "$digests.new" "$digests"
  cat "$digests"
  exit 0
fi
[ "$mode" = check ] || usage

[ -r "$digests" ] || fail "cannot read $digests"
checked=0
while read -r expected name; do
  case $expected in
    '#'*|'') continue ;;
  esac
  [[ "$expected" =~ ^[0-9a-f]{64}$ && -n "$name" ]] || fail "unparsed line in $digests: $expected $name"
  found=$(digest "$name")
  [ "$found" = "$expected" ] || fail "$build/$name differs from release 1.1 ($found, expected $expected)"
  echo "base digests: $name matches release 1.1"
  checked=$((checked + 1))
done < "$digests"
[ "$checked" -gt 0 ] || fail "$digests holds no digest"
echo "base digests: PASS, $checked files"
