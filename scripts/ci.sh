#!/usr/bin/env bash
# continuous integration: function checks of both speed grades, the bench's own runs, the slice flow
# through placement and its spare cells, early sign-off of both levels and the floorplan check
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

# a signoff run passes when it ends in PASS, OPEN or PARTIAL
signoff_step() {
    local log=$1
    shift
    signoff run "$@" -j "$threads" 2>&1 | tee "$log"
    local verdict
    verdict=$(tail -n 1 "$log")
    case "$verdict" in
        "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
        *) return 1 ;;
    esac
}

# lock, design and bench of both levels at 800 ps, side by side
function_1g25() {
    signoff_step build/ci/function_top_1g25.log signoff/fic_top_1g25.toml --only lock,design,bench \
        --out build/ci/function_top_1g25 > /dev/null &
    local top=$!
    signoff_step build/ci/function_slice_1g25.log signoff/fic_slice_1g25.toml --only lock,design,bench \
        --out build/ci/function_slice_1g25 > /dev/null &
    local slice=$!
    local failed=0
    wait $top || failed=1
    wait $slice || failed=1
    tail -n 1 build/ci/function_top_1g25.log build/ci/function_slice_1g25.log
    return $failed
}

mkdir -p build/ci

step lock signoff lock
step function-top signoff_step build/ci/function_top.log signoff/fic_top.toml --only lock,design,bench,mutants,coverage --out build/ci/function_top
step function-slice signoff_step build/ci/function_slice.log signoff/fic_slice.toml --only lock,design,bench,mutants,coverage --out build/ci/function_slice
step reset-sample make THREADS="$threads" bench-sample
step grade-designs make check-grade-designs
step grade-designs-fails-on-bad-input make check-grade-designs-fault
step function-1g25 function_1g25
step reset-sample-1g25 make THREADS="$threads" BENCH_PERIOD_NS=0.8 BENCH_SAMPLE_DIR=build/ci/reset_sample_1g25 bench-sample
step bench-bound make THREADS="$threads" bench-bound
step bench-bound-fails-on-bad-input make bench-bound-fault
step bench-mode-fails-on-bad-input make bench-mode-fault
step flow-slice make THREADS="$threads" ci-slice
step spares-slice make check-spares-slice SPARES_SLICE_ODB=build/fic_slice/4_1_spares.odb
step spares-slice-fails-on-bad-input make check-spares-fault SPARES_SLICE_ODB=build/fic_slice/4_1_spares.odb
step early-slice signoff_step build/ci/early_slice.log signoff/fic_slice.toml --early build/fic_slice/4_1_spares.odb --out build/ci/early_slice
step synth-top make THREADS="$threads" synth-top
step early-top signoff_step build/ci/early_top.log signoff/fic_top.toml --early build/fic_top/1_synth.v --out build/ci/early_top
step floorplan-slice make check-floorplan
step floorplan-slice-fails-on-bad-input make check-floorplan-fault

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
