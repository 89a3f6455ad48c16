#!/bin/sh
# usage: tests/run_ci.sh
# each step runs whatever the earlier ones gave; the last line counts the steps that passed and failed
passed=0
failed=0
failures=""
mkdir -p build/ci

step() {
    name=$1
    shift
    echo "== $name"
    start=$(date +%s)
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log"
    fi
    grep -E '^(PASS|FAIL|SIGNOFF|figures:|floorplan check|equivalence:)' "build/ci/$name.log" | head -n 40
}

step function signoff run signoff/ncg.toml --only lock,design,bench,coverage,mutants --out build/ci/function-run
step slice_bench make slice-bench
step rev2_source make rev2-source
step rev2_function signoff run signoff/ncg_rev2.toml --only design,bench --out build/ci/rev2-function-run
step slice_place make slice-place
step slice_floorplan make slice-check
step slice_equivalence make slice-equiv
step slice_early make slice-early
step top_early make top-early
step four_state make four-state
step top_ports make check-ports check-ports-bad
step grade_source make GRADE=1100 grade-source
step grade_slice_design signoff run signoff/ncg_slice_1100.toml --only lock,design --out build/ci/grade-slice-design-run
step grade_top_design signoff run signoff/ncg_1100.toml --only lock,design --out build/ci/grade-top-design-run
step grade_slice_early make GRADE=1100 slice-early
step grade_top_early make GRADE=1100 top-early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:$failures"; exit 1; }
