#!/usr/bin/env bash
# Usage: source.sh DIR PATCH|- prove|bmc|deep MODEL... -- RTL_FILE...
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
cp tools/proof/enable_gates.sby tools/proof/*.sv "${models[@]}" "$dir/"
if [ "$patch" != "-" ]; then
    patch -s -p1 -d "$dir" < "$patch"
fi

# A fault of the trainer and engine acts only after a record, a few hundred
# steps in. ABC's BMC finds it in seconds, but the SMT solver took minutes for
# the first 43 steps and did not replay ABC's trace of them in 20 minutes. The
# copy keeps only the check that the patch names, so a failure is its failure.
if [ "$mode" = deep ]; then
    expected=$(sed -n '2s/.*\.//p' "$patch")
    sed -i -e 's/^mode prove$/mode bmc\ndepth 400\naigsmt none/' -e '/^[a-z]*: depth /d' \
        -e 's/^\(pdr\|induction\): .*/\1: abc bmc3/' \
        -e "s/^\\[files\\]$/select -set expected c:$expected c:*.$expected\nchformal -assert -remove t:\$check @expected %d\n\n[files]/" "$dir/enable_gates.sby"
    grep -q "^select -set expected c:[a-z_]* " "$dir/enable_gates.sby"
fi

# BMC to 40 steps, 20 cycles of each clock, names the failed check of a fault
# copy faster than PDR, whose counterexample sby does not always turn into a trace.
if [ "$mode" = bmc ]; then
    sed -i -e 's/^mode prove$/mode bmc\ndepth 40/' -e '/^[a-z]*: depth /d' -e 's/^pdr: abc pdr$/pdr: smtbmc yices/' "$dir/enable_gates.sby"
    grep -q "^mode bmc$" "$dir/enable_gates.sby"
fi

# gate checks in their boolean form, other checks left out
sed -i -e '/_covers_/!{/\<assert\>/d}' -e '/_covers_/s/ |-> / -> /' "$dir"/rtl/*.sv
grep -q "_covers_.* -> " "$dir"/rtl/*.sv
# the grade's RTL defines, which the Makefile exports
: "${RTL_DEFINES:?no RTL defines}"
{ printf -- '-D%s\n' $RTL_DEFINES; echo cells.sv; echo reset_start.sv; printf '%s\n' "$@"; } > "$dir/files.f"
