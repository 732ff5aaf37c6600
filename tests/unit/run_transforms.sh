#!/usr/bin/env bash
# Bit-exact unit run of fft_pipeline and ifft_pipeline (Verilator, or SIMULATOR=icarus for four-state)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_transforms/unit}
seed=${SEED:-1}
simulator=${SIMULATOR:-verilator}
mkdir -p "$build"

sources=(
    "$root"/rtl/prefix_adder.v "$root"/rtl/carry_save_adder.v "$root"/rtl/booth_encoder.v
    "$root"/rtl/product_sum.v "$root"/rtl/twiddle_rom.v "$root"/rtl/twiddle_rotator.v
    "$root"/rtl/ram_tp128x64.v "$root"/rtl/ram_tp64x64.v "$root"/rtl/sdf_butterfly.v
    "$root"/rtl/fft_pipeline.v "$root"/rtl/ifft_pipeline.v
    "$root"/tb/models/fakeregfile_128x64.v "$root"/tb/models/fakeregfile_64x64.v
    "$root"/tests/unit/transform_tb.v
)

for inverse in 0 1; do
    name=$([ "$inverse" = 1 ] && echo ifft || echo fft)
    rm -f "$build/$name.response" "$build/$name.log"
    cycles=$(python3 "$root/tests/unit/check_transforms.py" generate --inverse "$inverse" --seed "$seed" \
        --stimulus "$build/$name.stimulus")
    case "$simulator" in
        verilator)
            command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
            verilator --binary --timing -j 4 --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
                --top-module transform_tb -GINVERSE="$inverse" -Mdir "$build/$name.obj" -o "$name" \
                "${sources[@]}" > "$build/$name.build.log" 2>&1 \
                || { tail -30 "$build/$name.build.log"; echo "FAIL: $name build"; exit 1; }
            run=("$build/$name.obj/$name")
            ;;
        icarus)
            command -v iverilog >/dev/null || { echo "FAIL: iverilog not found"; exit 1; }
            iverilog -g2005 -Wall -Wno-timescale -P transform_tb.INVERSE="$inverse" -s transform_tb \
                -o "$build/$name.vvp" "${sources[@]}"
            run=(vvp -n "$build/$name.vvp")
            ;;
        *)
            echo "FAIL: unknown simulator $simulator"
            exit 1
            ;;
    esac
    timeout 600 "${run[@]}" +stimulus="$build/$name.stimulus" +response="$build/$name.response" \
        +cycles="$cycles" > "$build/$name.log" 2>&1
    grep -q "^DONE" "$build/$name.log" || { cat "$build/$name.log"; echo "FAIL: $name simulation did not finish"; exit 1; }
    python3 "$root/tests/unit/check_transforms.py" compare --inverse "$inverse" --seed "$seed" \
        --response "$build/$name.response" --reference "${REFERENCE:-auto}"
done
