#!/usr/bin/env bash
# Bit-exact unit run of grenadier_stage against the reference model (Verilator, or SIMULATOR=icarus for four-state)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_stage/unit}
seed=${SEED:-1}
simulator=${SIMULATOR:-verilator}
mkdir -p "$build"

for file in model/grenadier_model.py rtl/grenadier_stage.v rtl/fft_pipeline.v rtl/ifft_pipeline.v \
    tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v; do
    [ -f "$root/$file" ] || { echo "FAIL: $file not found"; exit 1; }
done

# vectors
rm -f "$build/stimulus.hex" "$build/expected.hex" "$build/cycles" "$build/run.log"
python3 "$root/tests/unit/stage_vectors.py" --root "$root" --out "$build" --seed "$seed"
cycles=$(cat "$build/cycles")

# Modules are found by file name in rtl/ and tb/models/.
case "$simulator" in
    verilator)
        command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
        verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module stage_tb \
            -y "$root/rtl" -y "$root/tb/models" -Mdir "$build/obj" -o stage_tb \
            "$root/tests/unit/stage_tb.v" > "$build/build.log" 2>&1 \
            || { tail -30 "$build/build.log"; echo "FAIL: build"; exit 1; }
        run=("$build/obj/stage_tb")
        ;;
    icarus)
        command -v iverilog >/dev/null || { echo "FAIL: iverilog not found"; exit 1; }
        iverilog -g2005 -Wall -Wno-timescale -s stage_tb -y "$root/rtl" -y "$root/tb/models" -Y .v \
            -o "$build/stage_tb.vvp" "$root/tests/unit/stage_tb.v"
        run=(vvp -n "$build/stage_tb.vvp")
        ;;
    *)
        echo "FAIL: unknown simulator $simulator"
        exit 1
        ;;
esac

# run
status=0
timeout 900 "${run[@]}" +stimulus="$build/stimulus.hex" +expected="$build/expected.hex" +cycles="$cycles" \
    > "$build/run.log" 2>&1 || status=$?
grep -v readmem "$build/run.log" | tail -12
if [ "$status" -ne 0 ] || ! grep -q "^STAGE PASS" "$build/run.log" || grep -q "STAGE FAIL" "$build/run.log"; then
    echo "FAIL: grenadier_stage seed $seed ($simulator)"
    exit 1
fi
echo "PASS: grenadier_stage seed $seed ($simulator)"
