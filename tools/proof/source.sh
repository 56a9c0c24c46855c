#!/usr/bin/env bash
# Usage: source.sh DIR PATCH|- prove|bmc MODEL... -- RTL_FILE...
set -euo pipefail

dir=$1
patch=$2
mode=$3
shift 3
models=()
while [ "$1" != "--" ]; do
    models+=("$1")
    shift
done
shift

rm -rf "$dir"
mkdir -p "$dir"
cp -r rtl "$dir/rtl"
cp tools/proof/enable_gates.sby tools/proof/cells.sv tools/proof/reset_start.sv "${models[@]}" "$dir/"
if [ "$patch" != "-" ]; then
    patch -s -p1 -d "$dir" < "$patch"
fi

# BMC to 40 steps, 20 cycles of each clock, names the failed check of a fault
# copy faster than PDR, whose counterexample sby does not always turn into a trace.
if [ "$mode" = bmc ]; then
    sed -i -e 's/^mode prove$/mode bmc\ndepth 40/' -e 's/^abc pdr$/smtbmc yices/' "$dir/enable_gates.sby"
    grep -q "^mode bmc$" "$dir/enable_gates.sby"
fi

# gate checks in their boolean form, other checks left out
sed -i -e '/_covers_/!{/\<assert\>/d}' -e '/_covers_/s/ |-> / -> /' "$dir"/rtl/*.sv
grep -q "_covers_.* -> " "$dir"/rtl/*.sv
# the grade's RTL defines, which the Makefile exports
: "${RTL_DEFINES:?no RTL defines}"
{ printf -- '-D%s\n' $RTL_DEFINES; echo cells.sv; echo reset_start.sv; printf '%s\n' "$@"; } > "$dir/files.f"
