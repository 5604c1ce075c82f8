#!/usr/bin/env bash
# Checks of every landing
set -u

cd "$(dirname "$0")/.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
names=()
verdicts=()
times=()

record() {
    names+=("$1")
    verdicts+=("$2")
    times+=("$3")
}

# Runs one step under a time limit, with its output in build/ci/NAME.log.
step() {
    local name=$1 limit=$2
    shift 2
    local start=$SECONDS
    echo "== $name: $*"
    timeout --kill-after=1m "$limit" "$@" > "$logs/$name.log" 2>&1
    local status=$?
    local took=$((SECONDS - start))
    if [ $status -eq 0 ]; then
        tail -n 3 "$logs/$name.log"
        record "$name" PASS $took
    else
        tail -n 25 "$logs/$name.log"
        [ $status -eq 124 ] && echo "$name: timed out after $limit"
        record "$name" "FAIL ($status)" $took
    fi
    return $status
}

skip() {
    echo "== $1: not run, $2"
    record "$1" "NOT RUN ($2)" 0
}

# Model and benches
step grade 1m make grade-check
step model 10m python3 -m unittest discover -s tests/model
step normalizer 10m make normalizer-test
step pace 10m make pace-checks
step watch 10m make watch-checks
step wait_slowed 10m make wait-test-slowed
step unreset 5m make unreset-proof

# Listed miss: no input makes a coarse unload wait for the integral build, so
# the wait test fails on that rule. Any other outcome fails this step.
wait_miss() {
    if make wait-test; then
        echo "wait-test passed: the listed miss no longer stands"
        return 1
    fi
    grep -q "^wait test: 18540 of 18540 normalizer scores and 18432 top-4 offers compared with the model, 4 of 4 results" \
        build/own_checks/wait/rtl.log || { echo "wait-test: the scores or results did not all compare"; return 1; }
    local mismatches
    mismatches=$(grep -c "mismatch:" build/own_checks/wait/rtl.log)
    if [ "$mismatches" -ne 1 ] || ! grep -q "mismatch: no coarse unload waited for the integral build" build/own_checks/wait/rtl.log; then
        echo "wait-test: failed for another reason ($mismatches mismatches)"
        return 1
    fi
    echo "wait-test: fails only on its listed miss"
}
export -f wait_miss
step wait_miss 10m bash -c wait_miss
for level in ncc_correlator ncc_matcher; do
    step "signoff_$level" 60m signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants
done

# Changed top of the metal-only revision, on the patched copy of the sources
if step eco_sources 5m make eco-src; then
    step errors_proof 5m make errors-proof
    step eco_model 5m make eco-model-test
    step signoff_ncc_matcher_eco 60m signoff run signoff/ncc_matcher_eco.toml --only lock,design,bench,coverage,mutants
else
    skip errors_proof "the patches did not apply"
    skip eco_model "the patches did not apply"
    skip signoff_ncc_matcher_eco "the patches did not apply"
fi

# Partition through global placement, with its equivalence proof
if step flow 60m make ci; then
    step early_ncc_correlator 20m signoff run signoff/ncc_correlator.toml --early build/ncc_correlator/stitch.def
    step floorplan_ncc_correlator 5m python3 scripts/check_floorplan.py ncc_correlator build/ncc_correlator/stitch.def \
        --floorplan build/ncc_correlator/floorplan.def --pending signoff/pending
    step faults 10m scripts/check_faults.sh ncc_correlator build/ncc_correlator
else
    for name in early_ncc_correlator floorplan_ncc_correlator faults; do
        skip $name "the flow failed"
    done
fi

# Top level
# Its early run reads the placed DEF where a make target has built one, and
# the synthesized netlist otherwise.
if step synth_ncc_matcher 60m make synth-ncc_matcher; then
    top=build/ncc_matcher/synth.v
    [ -s build/ncc_matcher/stitch.def ] && top=build/ncc_matcher/stitch.def
    step early_ncc_matcher 20m signoff run signoff/ncc_matcher.toml --early $top
else
    skip early_ncc_matcher "the top was not synthesized"
fi

# Compact top
# Its early run reads the synthesized netlist that it shares with the
# changed top; it places nothing in CI.
if step synth_ncc_matcher_eco 60m make synth-ncc_matcher_eco; then
    step early_ncc_matcher_compact 20m signoff run signoff/ncc_matcher_compact.toml --early build/ncc_matcher_eco/synth.v
else
    skip early_ncc_matcher_compact "the patched top was not synthesized"
fi

# Withdrawn macro in what was built and in the sources
built=()
for level in ncc_correlator ncc_matcher ncc_matcher_eco; do
    [ -d build/$level ] && built+=(build/$level)
done
step withdrawn_built 5m scripts/check_withdrawn.sh "${built[@]}"
if git ls-files --cached --others --exclude-standard > "$logs/files.txt" 2> /dev/null && [ -s "$logs/files.txt" ]; then
    step withdrawn_sources 5m xargs -a "$logs/files.txt" -d '\n' scripts/check_withdrawn.sh
else
    echo "== withdrawn_sources: git lists no files"
    record withdrawn_sources "FAIL (git lists no files)" 0
fi

# Summary
echo
echo "CI summary"
failed=0
for i in "${!names[@]}"; do
    printf '  %-26s %-40s %5d s\n' "${names[$i]}" "${verdicts[$i]}" "${times[$i]}"
    [ "${verdicts[$i]}" = PASS ] || failed=$((failed + 1))
done
echo "  total $SECONDS s"
if [ $failed -gt 0 ]; then
    echo "CI: FAIL ($failed of ${#names[@]} steps)"
    exit 1
fi
echo "CI: PASS"
