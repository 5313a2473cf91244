#!/bin/bash
# eqcheck jobs for mutant survivors: each case proves the patched copy equal to the RTL in its
# wrapper, and its broken variant must end as a difference
set -u
cd "$(dirname "$0")/.."
out=${1:?folder for the jobs}
liberty=${2:?slow cell library}
proofs=proofs/mutants

# eqcheck refuses paths through links, so the folder is resolved first
mkdir -p "$out"
out=$(realpath "$out")
liberty=$(realpath "$liberty")

# case: golden top, candidate top, RTL patched in the candidate, other files (both sides);
# a file named after '=' goes to the golden side alone
cases="default_m12:mbist_port:mbist_port:rtl/rcp_mbist.sv:rtl/rcp_mbist_march.sv,rtl/rcp_mbist_stage.sv,$proofs/mbist_port.sv
m11:mbist_port:mbist_port:rtl/rcp_mbist.sv:rtl/rcp_mbist_march.sv,rtl/rcp_mbist_stage.sv,$proofs/mbist_port.sv
m19:march_mirror:rcp_mbist_march:rtl/rcp_mbist_march.sv:=$proofs/m19_mirror.sv"

failed=0
for entry in $cases; do
    IFS=: read -r name golden_top candidate_top module others <<< "$entry"
    for variant in proof broken; do
        dir=$out/$name/$variant
        rm -rf "$dir"
        mkdir -p "$dir/golden" "$dir/candidate" "$dir/inputs"
        cp "$module" "$dir/golden/"
        cp "$module" "$dir/candidate/"
        for file in ${others//,/ }; do
            cp "${file#=}" "$dir/golden/"
            [ "${file:0:1}" = "=" ] || cp "$file" "$dir/candidate/"
        done
        patch -s -d "$dir/candidate" "$(basename "$module")" < "$proofs/$name.patch" || { echo "$name: patch failed"; failed=1; continue; }

        # the broken variant changes a wrapper, on whichever sides hold it
        if [ "$variant" = broken ]; then
            target=$(head -1 "$proofs/${name}_sanity.patch" | awk '{print $2}')
            for side in golden candidate; do
                [ -f "$dir/$side/$target" ] && patch -s -d "$dir/$side" < "$proofs/${name}_sanity.patch"
            done
        fi

        start=$(date +%s)
        gatesyn --top "$candidate_top" --lib "$liberty" --threads 2 --same-polarity --stages "$dir/inputs/stages" \
            -o "$dir/inputs/netlist.v" "$dir"/candidate/*.sv > "$dir/synth.log" 2>&1 || { echo "$name $variant: synthesis failed"; failed=1; continue; }
        gatesyn ref --top "$golden_top" --lib "$liberty" --threads 2 --findings "$dir/inputs/reference.findings" \
            -o "$dir/inputs/reference.v" "$dir"/golden/*.sv > "$dir/reference.log" 2>&1 || { echo "$name $variant: reference failed"; failed=1; continue; }

        cat > "$dir/job.yaml" << JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$candidate_top'
liberty_files: ['$liberty']
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: dont_care
coarse_cells: true
clock: ['clk']
hints: ['inputs/stages']
budget_wall_s: 300
budget_rss_gb: 3
threads: 2
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
        (cd "$dir" && timeout 600 eqcheck --config job.yaml > eqcheck.out 2>&1)
        status=$?
        verdict=$(grep -ho 'Verdict: [A-Z-]*' "$dir/eqcheck.out" | tail -1 | cut -d' ' -f2)
        expected=$([ "$variant" = proof ] && echo 0 || echo 1)
        echo "$name $variant: ${verdict:-no verdict}, exit $status (expected $expected), $(( $(date +%s) - start )) s"
        [ "$status" = "$expected" ] || failed=1
    done
done
exit $failed
