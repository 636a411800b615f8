#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$root/build/output_path}
mkdir -p "$work"

verilator --binary --timing -j 2 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module tb_output_path -Mdir "$work/obj" -o tb_output_path \
    "$root"/rtl/common/sync_fifo.v "$root"/rtl/common/skid_buffer.v \
    "$root"/rtl/top/ret_buffer.v "$root"/rtl/top/collector.v "$root"/rtl/top/symbol_gearbox.v \
    "$root"/rtl/top/scrambler.v "$root"/rtl/top/mapper.v "$root"/rtl/top/out_port.v \
    "$root"/rtl/top/output_path.v "$here/tb_output_path.sv" > "$work/build.log"

passed=0
failed=0

run() {
    name=$1
    vectors=$2
    shift 2
    if "$work/obj/tb_output_path" +dir="$work/$vectors" "$@" > "$work/$name.log" 2>&1 &&
        grep -q '^PASS' "$work/$name.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    grep -E '^(ERROR|PASS|FAIL)|symbols_per_cycle' "$work/$name.log" | head -5 | sed "s/^/$name: /"
}

for seed in 1 2 3 4; do
    python3 "$here/make_vectors.py" --case random --seed $seed --codewords 50 \
        --out "$work/random$seed" 2> /dev/null
    run random${seed}_open random$seed +valid=100 +ready=100
    run random${seed}_stalls random$seed +valid=60 +ready=70
    run random${seed}_held random$seed +valid=90 +ready=20
done
run random1_reset random1 +valid=80 +ready=70 +reset_at=3000

python3 "$here/make_vectors.py" --case workload --codewords 12 --out "$work/workload" 2> /dev/null
run workload workload +valid=100 +ready=100

echo "$passed passed, $failed failed"
test "$failed" -eq 0
