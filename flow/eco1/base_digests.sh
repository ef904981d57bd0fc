#!/bin/bash
# write or check the digests of a built top: the routed database without fill (6_4_eco.odb, compared as the DEF
# that it gives, since the database's own bytes differ from run to run), the final DEF and the final netlist
set -euo pipefail
if [ $# -ne 3 ] || [[ "$1" != write && "$1" != check ]]; then
  echo "usage: $0 write|check BUILD DIGESTS" >&2
  exit 2
fi
mode=$1
build=$2
digests=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "base digests: FAIL $*"
  exit 1
}
for name in 6_4_eco.odb 6_final.def 6_final.v; do
  [ -r "$build/$name" ] || fail "cannot read $build/$name"
done

# the database as DEF
printf 'read_db %s\nwrite_def %s\n' "$build/6_4_eco.odb" "$work/6_4_eco.def" > "$work/def.tcl"
openroad -no_init -no_splash -exit -threads 1 "$work/def.tcl" > "$work/def.log" 2>&1 || { tail -5 "$work/def.log"; fail "cannot write the DEF of $build/6_4_eco.odb"; }
[ -s "$work/6_4_eco.def" ] || fail "empty DEF from $build/6_4_eco.odb"

actual() {
  case $1 in
    6_4_eco.odb) sha256sum "$work/6_4_eco.def" | cut -d' ' -f1 ;;
    *) sha256sum "$build/$1" | cut -d' ' -f1 ;;
  esac
}

if [ "$mode" = write ]; then
  {
    echo "# release 1.1's top, written by flow/eco1/base_digests.sh from the build of the release run"
    echo "# 6_4_eco.odb stands for the DEF that the database gives"
    for name in 6_4_eco.odb 6_final.def 6_final.v; do
      echo "$(actual $name)  $name"
    done
  } > "$digests"
  cat "$digests"
  exit 0
fi

[ -r "$digests" ] || fail "cannot read $digests"
checked=0
while read -r digest name; do
  case $digest in
    '#'*|'') continue ;;
  esac
  [[ "$digest" =~ ^[0-9a-f]{64}$ ]] || fail "unparsed line in $digests: $digest $name"
  [[ "$name" =~ ^(6_4_eco\.odb|6_final\.def|6_final\.v)$ ]] || fail "unknown file $name in $digests"
  found=$(actual "$name")
  if [ "$found" != "$digest" ]; then
    fail "$build/$name differs from release 1.1 ($found, expected $digest)"
  fi
  echo "base digests: $name matches release 1.1"
  checked=$((checked + 1))
done < "$digests"
[ "$checked" -eq 3 ] || fail "$digests holds $checked digests, expected 3"
echo "base digests: PASS"
