#!/usr/bin/env bash
# Runs every check that a landing needs and prints a pass/fail summary.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()
mkdir -p build/logs

step() {
    local name=$1
    shift
    local log=build/logs/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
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

# Negative setup slack after routing must stand in signoff/pending.
slack_listed() {
    local level=$1
    local log=$2
    if [ ! -f "$log" ]; then
        echo "no route log: $log"
        return 1
    fi
    local wns
    wns=$(sed -n 's/^timing at route: wns \(-\{0,1\}[0-9.]*\) ps.*/\1/p' "$log" | tail -n 1)
    if [ -z "$wns" ]; then
        echo "no route timing in $log"
        return 1
    fi
    echo "$level setup WNS after route: $wns ps"
    if awk -v wns="$wns" 'BEGIN { exit !(wns < 0) }'; then
        if ! grep -q "^$level:slack " signoff/pending; then
            echo "negative slack is not listed in signoff/pending"
            return 1
        fi
        grep "^$level:slack " signoff/pending
    fi
}

# SOURCES
step model-test make model-test
step tables make tables
step designs make designs-check
step lint make lint
step vectors make vectors

# UNIT TESTBENCHES
step unit-encoder make -C tests/unit/encoder
step unit-part make -C tests/unit/part
step unit-rate-matcher make -C tests/unit/rate_matcher
step unit-top-front make -C tests/unit/top_front
step unit-output-path sh tests/unit/output_path/run.sh

# SIGN-OFF FUNCTION GROUPS
for level in balsam_part balsam_cluster; do
    step "signoff-bench-$level" signoff run "signoff/$level.toml" -j "$threads" --only lock,design,bench,coverage,mutants --out "build/signoff/$level.bench"
done

# FLOW AT FULL SIZE
# Both levels go through detailed route to GDS, and the last netlist of each
# is proved equal to its RTL.
step part-flow make balsam_part-final NUM_CORES="$threads"
step part-drc route_clean build/balsam_part/orfs/reports/asap7/balsam_part/base/5_route_drc.rpt
step part-slack slack_listed balsam_part build/balsam_part/orfs/logs/asap7/balsam_part/base/5_2_route.log
step part-names python3 scripts/name_clash.py build/balsam_part/orfs/results/asap7/balsam_part/base/6_final.v
step part-def make balsam_part-def NUM_CORES="$threads"
step part-scan make balsam_part-scan-sim
step part-early signoff run signoff/balsam_part.toml -j "$threads" --early build/balsam_part/balsam_part_placed.def --out build/signoff/balsam_part.early
step part-equiv make balsam_part-equiv EQ_STAGE=last
step cluster-flow make balsam_cluster-final NUM_CORES="$threads"
step cluster-drc route_clean build/balsam_cluster/orfs/reports/asap7/balsam_cluster/base/5_route_drc.rpt
step cluster-slack slack_listed balsam_cluster build/balsam_cluster/orfs/logs/asap7/balsam_cluster/base/5_2_route.log
step cluster-names python3 scripts/name_clash.py build/balsam_cluster/orfs/results/asap7/balsam_cluster/base/6_final.v
step cluster-def make balsam_cluster-def NUM_CORES="$threads"
step cluster-scan make balsam_cluster-scan-sim
step floorplan make check-floorplan NUM_CORES="$threads"
step cluster-early signoff run signoff/balsam_cluster.toml -j "$threads" --early build/balsam_cluster/balsam_cluster_placed.def --out build/signoff/balsam_cluster.early
step cluster-equiv make balsam_cluster-equiv EQ_STAGE=last

# RESET STATE
step xcheck make balsam_part-xcheck balsam_cluster-xcheck

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
