#!/usr/bin/env bash
# Unit check of output_stream: every frame of tb/output_stream must leave
# without a gap. With --plant the byte queue counts itself full at two
# bytes, as the stream's queue was before it held eight, and the check must
# fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
plant=${2:-}
mkdir -p "$build"

cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
    [[ -f $file ]] || { echo "check-output-stream: missing $file"; exit 1; }
done

# Planted fault: a queue of two bytes
source_file=$root/rtl/chip/output_stream.sv
if [[ $plant == --plant ]]; then
    sed 's/assign queue_full = queue_count == 4'"'"'(QUEUE_BYTES);/assign queue_full = queue_count == 4'"'"'d2;/' \
        "$source_file" > "$build/output_stream.sv"
    if cmp -s "$source_file" "$build/output_stream.sv"; then
        echo "check-output-stream: cannot plant the fault, the queue_full line was not found"
        exit 1
    fi
    source_file=$build/output_stream.sv
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j 4 --Mdir "$build/obj" \
    --top-module output_stream_tb -o output_stream_tb \
    "$root/rtl/chip/erdenet_pkg.sv" "$root/rtl/common/clock_mux.sv" "$source_file" \
    "$root/tb/output_stream/output_stream_tb.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    > "$build/build.log" 2>&1 || { echo "check-output-stream: build failed, see $build/build.log"; exit 1; }

status=0
timeout 600 "$build/obj/output_stream_tb" +seed=1 > "$build/run.log" 2>&1 || status=$?
grep -E "^output stream:|CHECK |ERROR|Assertion failed" "$build/run.log" | head -8 || true

if [[ $plant == --plant ]]; then
    if [[ $status -ne 124 ]] && ! grep -q "^CHECK PASS" "$build/run.log" \
        && grep -qE "^CHECK FAIL|^ERROR|Assertion failed" "$build/run.log"; then
        echo "check-output-stream-fault: the planted two-byte queue was caught"
        exit 0
    fi
    echo "check-output-stream-fault: the planted two-byte queue was not caught"
    exit 1
fi
if [[ $status -eq 0 ]] && grep -q "^CHECK PASS" "$build/run.log"; then
    echo "check-output-stream: pass"
    exit 0
fi
echo "check-output-stream: FAIL (exit $status), see $build/run.log"
exit 1
