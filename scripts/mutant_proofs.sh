#!/bin/bash
# module-level proofs that mutant survivors of sign-off's draws change no output;
# each proof must pass, and its broken variant must fail.
# Proof names given as arguments run alone, without the equivalence checker's proofs.
set -u
cd "$(dirname "$0")/.."
proofs=proofs/mutants
out=build/mutant_proofs

# proof name, RTL module patched into the proof's copy, copy's name, other files
cases="m30:rtl/rcp_egress_control.sv:ctl.sv:rtl/rcp_pkg.sv,$proofs/m30_miter.sv=miter.sv
m94:rtl/rcp_tracker_control.sv:control.sv:rtl/rcp_pkg.sv,rtl/rcp_tracker_received.sv,rtl/rcp_tracker_thermometer.sv
m108:rtl/rcp_sequencer_rows.sv:rows.sv:rtl/rcp_pkg.sv,rtl/rcp_clock_gate.sv,tb/cells/sg13g2_slgcp_1.v
default_m5:rtl/rcp_front_end_crc.sv:crc.sv:rtl/rcp_pkg.sv,rtl/rcp_clock_gate.sv,tb/cells/sg13g2_slgcp_1.v,rtl/rcp_front_end_ingress.sv,$proofs/default_m5_miter.sv=miter.sv
m19_reduced:rtl/rcp_mbist_march.sv:march.sv:$proofs/m19_reduced_miter.sv=miter.sv
default_m24:rtl/rcp_egress.sv:egress.sv:rtl/rcp_pkg.sv,rtl/rcp_clock_gate.sv,tb/cells/sg13g2_slgcp_1.v,rtl/rcp_egress_fifo.sv,rtl/rcp_egress_control.sv"

failed=0
for entry in $cases; do
    IFS=: read -r name module copy others <<< "$entry"
    if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
        continue
    fi
    for variant in proof broken; do
        dir=$out/$name/$variant
        rm -rf "$dir"
        mkdir -p "$dir"
        cp "$module" "$dir/$copy"

        # the formal front end reads no concurrent assertion, so the other files lose theirs;
        # each patch takes out those of its own copy
        for file in ${others//,/ }; do
            target=$dir/$(basename "${file##*=}")
            cp "${file%%=*}" "$target"
            perl -0pi -e 's/^ *(\w+: *)?assert property \(.*?\);\n//gms' "$target"
        done
        patch -s -d "$dir" "$copy" < "$proofs/$name.patch" || { echo "$name: patch failed"; failed=1; continue; }
        sed 's/^depth .*/depth 12/' "$proofs/$name.sby" > "$dir/$name.sby"
        if [ "$variant" = broken ]; then
            patch -s -d "$dir" < "$proofs/${name}_sanity.patch" || { echo "$name: broken variant failed to patch"; failed=1; continue; }
        else
            cp "$proofs/$name.sby" "$dir/$name.sby"
        fi
        start=$(date +%s)
        (cd "$dir" && timeout 1800 sby -f -d run "$name.sby" > sby.log 2>&1)
        status=$(grep -o 'DONE ([A-Z]*' "$dir/sby.log" | tail -1 | cut -d'(' -f2)
        expected=$([ "$variant" = proof ] && echo PASS || echo FAIL)
        echo "$name $variant: ${status:-no result} (expected $expected), $(( $(date +%s) - start )) s"
        [ "$status" = "$expected" ] || failed=1
    done
done

# proofs by the equivalence checker, in its own make include
if [ $# -eq 0 ]; then
    make --no-print-directory mutant-equivalence || failed=1
fi
exit $failed
