#!/usr/bin/env bash
# Runs every check that a landing needs and prints a pass/fail summary.
set -u
script=$(realpath "$0")
cd "$(dirname "$script")/.."

threads=${THREADS:-8}
bench_jobs=${BENCH_JOBS:-4}
results=build/logs/results
rm -rf "$results"
mkdir -p build/logs "$results"

# Each step leaves its verdict in $results, since steps run in lanes side by
# side and a lane's variables die with its subshell.
step() {
    local name=$1
    shift
    local log=build/logs/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS $((SECONDS - start))" >"$results/$name"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" >"$results/$name"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# A routed level must leave no marker in the router's DRC report.
route_clean() {
    local report=$1
    if [ ! -f "$report" ]; then
        echo "no router DRC report: $report"
        return 1
    fi
    local count
    count=$(grep -c "violation type" "$report")
    echo "$count router DRC violations in $report"
    [ "$count" -eq 0 ]
}

# Negative setup or hold slack after routing must stand in signoff/pending, in
# the level's route row, with a figure no better than the route's own.
route_slack_listed() {
    local level=$1
    local key=$2
    local log=$3
    if [ ! -f "$log" ]; then
        echo "no route log: $log"
        return 1
    fi
    local line
    line=$(grep "^timing at route: " "$log" | tail -n 1)
    local setup hold
    setup=$(echo "$line" | sed -n 's/.* wns \(-\{0,1\}[0-9.]*\) ps, tns .*/\1/p')
    hold=$(echo "$line" | sed -n 's/.*hold wns \(-\{0,1\}[0-9.]*\) ps.*/\1/p')
    if [ -z "$setup" ] || [ -z "$hold" ]; then
        echo "no route timing in $log"
        return 1
    fi
    echo "$level after route: setup WNS $setup ps, hold WNS $hold ps"
    local row
    row=$(grep "^$key " signoff/pending)
    local status=0
    local kind value listed
    for kind in setup hold; do
        if [ "$kind" = setup ]; then value=$setup; else value=$hold; fi
        if awk -v value="$value" 'BEGIN { exit !(value < 0) }'; then
            listed=$(echo "$row" | grep -o -E "$kind -?[0-9.]+ ps" | head -n 1 | sed 's/^[a-z]* //; s/ ps$//')
            if [ -z "$listed" ]; then
                echo "negative $kind slack $value ps has no figure in a $key row of signoff/pending"
                status=1
            elif awk -v value="$value" -v listed="$listed" 'BEGIN { exit !(value < listed) }'; then
                echo "$kind slack $value ps is worse than the $listed ps of signoff/pending"
                status=1
            else
                echo "$kind slack $value ps is within the $listed ps of signoff/pending"
            fi
        fi
    done
    return $status
}

# LANES
# The function lane (sources, unit testbenches, the testbench with coverage
# and mutants) runs beside the layout lane (both flows and their checks). The
# partition's own checks run beside the cluster's flow.
function_lane() {
    step model-test make model-test
    step tables make tables
    step designs make designs-check
    step bus-budgets python3 scripts/bus_plan.py --check
    step lint make lint
    step vectors make vectors

    step signoff-bench-part signoff run signoff/balsam_part.toml -j "$bench_jobs" \
        --only lock,design,bench,coverage,mutants --out build/signoff/balsam_part.bench &
    step signoff-bench-cluster signoff run signoff/balsam_cluster.toml -j "$bench_jobs" \
        --only lock,design,bench,coverage,mutants --out build/signoff/balsam_cluster.bench &
    step unit-encoder make -C tests/unit/encoder
    step unit-part make -C tests/unit/part
    step unit-rate-matcher make -C tests/unit/rate_matcher
    step unit-top-front make -C tests/unit/top_front
    step unit-output-path sh tests/unit/output_path/run.sh
    wait
}

partition_checks() {
    step part-scan make balsam_part-scan-sim
    step part-early signoff run signoff/balsam_part.toml -j 2 --early build/balsam_part/balsam_part_placed.def \
        --out build/signoff/balsam_part.early
    step part-equiv make balsam_part-equiv EQ_STAGE=last
    step part-xcheck make balsam_part-xcheck
}

cluster_chain() {
    step cluster-flow make balsam_cluster-final NUM_CORES="$threads"
    step cluster-drc route_clean build/balsam_cluster/orfs/reports/asap7/balsam_cluster/base/5_route_drc.rpt
    step cluster-slack route_slack_listed balsam_cluster cluster-route build/balsam_cluster/orfs/logs/asap7/balsam_cluster/base/5_2_route.log
    step cluster-names python3 scripts/name_clash.py build/balsam_cluster/orfs/results/asap7/balsam_cluster/base/6_final.v
    step cluster-def make balsam_cluster-def NUM_CORES="$threads"
    step cluster-scan make balsam_cluster-scan-sim
    step floorplan make check-floorplan NUM_CORES="$threads"
    step cluster-early signoff run signoff/balsam_cluster.toml -j "$threads" --early build/balsam_cluster/balsam_cluster_placed.def \
        --out build/signoff/balsam_cluster.early
    step cluster-equiv make balsam_cluster-equiv EQ_STAGE=last
    step cluster-xcheck make balsam_cluster-xcheck
}

# Both levels go through detailed route to GDS, and the last netlist of each
# is proved equal to its RTL. The cluster reads the partition's views, which
# are written before the two chains split.
layout_lane() {
    step part-flow make balsam_part-final NUM_CORES="$threads"
    step part-drc route_clean build/balsam_part/orfs/reports/asap7/balsam_part/base/5_route_drc.rpt
    step part-slack route_slack_listed balsam_part part-route build/balsam_part/orfs/logs/asap7/balsam_part/base/5_2_route.log
    step part-names python3 scripts/name_clash.py build/balsam_part/orfs/results/asap7/balsam_part/base/6_final.v
    step part-def make balsam_part-def NUM_CORES="$threads"
    step part-views make balsam_part-abstract NUM_CORES="$threads"
    partition_checks &
    cluster_chain
    wait
}

function_lane &
layout_lane
wait

# SUMMARY
# A step that left no verdict, because its lane died, counts as failed.
steps=$(sed -n 's/^ *step \([^ ]*\) .*/\1/p' "$script")
passed=0
failures=()
for name in $steps; do
    if grep -q "^PASS" "$results/$name" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failures+=("$name")
    fi
done
echo
if [ "${#failures[@]}" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
