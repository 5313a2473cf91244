#!/bin/bash
# module-level proofs that mutants 30, 94 and 108 of sign-off's seed-2 draw
# change no output; each proof must pass, and its broken variant must fail
set -u
cd "$(dirname "$0")/.."
proofs=proofs/mutants
out=build/mutant_proofs
rm -rf "$out"
mkdir -p "$out"

# proof name, RTL module patched into the proof's copy, copy's name, other files
cases="m30:rtl/rcp_egress_control.sv:ctl.sv:rtl/rcp_pkg.sv,$proofs/m30_miter.sv=miter.sv
m94:rtl/rcp_tracker_control.sv:control.sv:rtl/rcp_pkg.sv,rtl/rcp_tracker_received.sv,rtl/rcp_tracker_thermometer.sv
m108:rtl/rcp_sequencer_rows.sv:rows.sv:rtl/rcp_pkg.sv,rtl/rcp_clock_gate.sv,tb/cells/sg13g2_slgcp_1.v"

failed=0
for entry in $cases; do
    IFS=: read -r name module copy others <<< "$entry"
    for variant in proof broken; do
        dir=$out/$name/$variant
        mkdir -p "$dir"
        cp "$module" "$dir/$copy"
        for file in ${others//,/ }; do
            cp "${file%%=*}" "$dir/$(basename "${file##*=}")"
        done
        patch -s -d "$dir" "$copy" < "$proofs/$name.patch" || { echo "$name: patch failed"; failed=1; continue; }
        sed 's/^depth .*/depth 12/' "$proofs/$name.sby" > "$dir/$name.sby"
        if [ "$variant" = broken ]; then
            patch -s -d "$dir" < "$proofs/${name}_sanity.patch" || { echo "$name: broken variant failed to patch"; failed=1; continue; }
        else
            cp "$proofs/$name.sby" "$dir/$name.sby"
        fi
        (cd "$dir" && timeout 1800 sby -f -d run "$name.sby" > sby.log 2>&1)
        status=$(grep -o 'DONE ([A-Z]*' "$dir/sby.log" | tail -1 | cut -d'(' -f2)
        expected=$([ "$variant" = proof ] && echo PASS || echo FAIL)
        echo "$name $variant: ${status:-no result} (expected $expected)"
        [ "$status" = "$expected" ] || failed=1
    done
done
exit $failed
