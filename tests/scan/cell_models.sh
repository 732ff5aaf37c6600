#!/usr/bin/env bash
# Behavioural models of the ASAP7 cells from the kit's Liberty: cell_models.sh OUTPUT
set -u

output=${1:?output file}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
command -v yosys >/dev/null || { echo "error: yosys not found" >&2; exit 1; }

# Every threshold flavor at the slow corner; the functions are the same at
# every corner. Clock gates come without a function and are modelled in
# tests/scan/models.
script=$output.ys
: >"$script"
for group in AO INVBUF OA SIMPLE SEQ; do
    for flavor in LVT RVT SLVT; do
        file=$(ls "$library"/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib* 2>/dev/null | head -1)
        if [ -z "$file" ]; then
            echo "error: no $group $flavor Liberty in $library" >&2
            exit 1
        fi
        echo "read_liberty -overwrite -ignore_miss_func $file" >>"$script"
    done
done
echo "write_verilog -noattr $output" >>"$script"
TMPDIR=/tmp timeout 10m yosys -q "$script" >"$output.log" 2>&1 || { echo "error: yosys failed, see $output.log" >&2; exit 1; }
grep -q "^module SDFHx1_ASAP7_75t_R" "$output" || { echo "error: no scan flop model in $output" >&2; exit 1; }
