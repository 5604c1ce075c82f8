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

# Cores
# The three sign-off runs go side by side on 7, 5 and 5 cores, beside one
# lane of single-thread steps. Each run leaves cores idle in its serial
# phases (proofs, the bench's build), so these counts keep the machine's 15
# cores busy without a queue. Synthesis and placement run at the 8 threads
# of the release build, so that CI's netlists are the release build's,
# beside the partition's run alone. The counts are pinned so that a run
# repeats exactly.
export THREADS=8

# Runs one step under a time limit, with its output in build/ci/NAME.log.
# Its time and verdict go to build/ci/NAME.result for the summary, since
# the lanes run in subshells.
step() {
    local name=$1 limit=$2
    shift 2
    local start=$SECONDS
    echo "== $name: $*"
    timeout --kill-after=1m "$limit" "$@" > "$logs/$name.log" 2>&1
    local status=$?
    local took=$((SECONDS - start))
    if [ $status -eq 0 ]; then
        tail -n 3 "$logs/$name.log" | sed "s/^/$name| /"
        printf '%s\n%s\n' $took PASS > "$logs/$name.result"
    else
        tail -n 25 "$logs/$name.log" | sed "s/^/$name| /"
        [ $status -eq 124 ] && echo "$name: timed out after $limit"
        printf '%s\n%s\n' $took "FAIL ($status)" > "$logs/$name.result"
    fi
    echo "== $name: $( [ $status -eq 0 ] && echo passed || echo failed ) in $took s"
    return $status
}

skip() {
    echo "== $1: not run, $2"
    printf '%s\n%s\n' 0 "NOT RUN ($2)" > "$logs/$1.result"
}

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

# Lanes
function_of() {
    step "signoff_$1" 60m signoff run signoff/$1.toml -j $2 --only lock,design,bench,coverage,mutants
}

# Changed top of the metal-only revision, on the patched copy of the sources
eco_lane() {
    if [ $eco_sources = yes ]; then
        step errors_proof 5m make errors-proof
        step eco_model 5m make eco-model-test
        function_of ncc_matcher_eco 5
    else
        skip errors_proof "the patches did not apply"
        skip eco_model "the patches did not apply"
        skip signoff_ncc_matcher_eco "the patches did not apply"
    fi
}

# Benches of the project, and the checks and early runs on what the
# prelude built
check_lane() {
    step model 10m python3 -m unittest discover -s tests/model
    step normalizer 10m make normalizer-test
    step pace 10m make pace-checks
    step watch 10m make watch-checks
    step wait_slowed 10m make wait-test-slowed
    step unreset 5m make unreset-proof
    step wait_miss 10m bash -c wait_miss

    if [ $flow = yes ]; then
        step early_ncc_correlator 20m signoff run signoff/ncc_correlator.toml -j 1 \
            --early build/ncc_correlator/stitch.def
        step floorplan_ncc_correlator 5m python3 scripts/check_floorplan.py ncc_correlator \
            build/ncc_correlator/stitch.def --floorplan build/ncc_correlator/floorplan.def --pending signoff/pending
        step faults 10m scripts/check_faults.sh ncc_correlator build/ncc_correlator
    else
        for name in early_ncc_correlator floorplan_ncc_correlator faults; do
            skip $name "the flow failed"
        done
    fi

    # The top's early run reads the placed DEF where a make target has
    # built one, and the synthesized netlist otherwise.
    if [ $synth_top = yes ]; then
        local top=build/ncc_matcher/synth.v
        [ -s build/ncc_matcher/stitch.def ] && top=build/ncc_matcher/stitch.def
        step early_ncc_matcher 20m signoff run signoff/ncc_matcher.toml -j 1 --early $top
    else
        skip early_ncc_matcher "the top was not synthesized"
    fi

    # The compact top's early run reads the netlist that it shares with the
    # changed top; CI places nothing of it.
    if [ $synth_eco = yes ]; then
        step early_ncc_matcher_compact 20m signoff run signoff/ncc_matcher_compact.toml -j 1 \
            --early build/ncc_matcher_eco/synth.v
    else
        skip early_ncc_matcher_compact "the patched top was not synthesized"
    fi
}

# Prelude
# The patched copy of the sources, then the partition through global
# placement with its equivalence proof and both tops' synthesis, which reads
# the placed partition's views. The partition's function run is the longest
# step and needs none of these, so it starts beside them.
step grade 1m make grade-check
eco_sources=no
step eco_sources 5m make eco-src && eco_sources=yes

function_of ncc_correlator 7 &

flow=no
step flow 60m make ci && flow=yes
synth_top=no
step synth_ncc_matcher 60m make synth-ncc_matcher && synth_top=yes
synth_eco=no
if [ $eco_sources = yes ]; then
    step synth_ncc_matcher_eco 60m make synth-ncc_matcher_eco && synth_eco=yes
else
    skip synth_ncc_matcher_eco "the patches did not apply"
fi

# Lanes side by side
# Their lines interleave in this log; each step's own log is whole.
function_of ncc_matcher 5 &
eco_lane &
check_lane &
wait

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
    printf '%s\n%s\n' 0 "FAIL (git lists no files)" > "$logs/withdrawn_sources.result"
fi

# Summary
# Every step is listed in its lane's order; a step without a result file
# counts as failed.
steps=(grade eco_sources flow synth_ncc_matcher synth_ncc_matcher_eco
       signoff_ncc_correlator
       signoff_ncc_matcher
       errors_proof eco_model signoff_ncc_matcher_eco
       model normalizer pace watch wait_slowed unreset wait_miss early_ncc_correlator
       floorplan_ncc_correlator faults early_ncc_matcher early_ncc_matcher_compact
       withdrawn_built withdrawn_sources)
echo
echo "CI summary (the partition beside the prelude, then the top, changed top and checks beside it)"
failed=0
for name in "${steps[@]}"; do
    if [ -f "$logs/$name.result" ]; then
        took=$(sed -n 1p "$logs/$name.result")
        verdict=$(sed -n 2p "$logs/$name.result")
    else
        took=0
        verdict="FAIL (no result)"
    fi
    printf '  %-26s %-40s %5d s\n' "$name" "$verdict" "$took"
    [ "$verdict" = PASS ] || failed=$((failed + 1))
done
echo "  total $SECONDS s"
if [ $failed -gt 0 ]; then
    echo "CI: FAIL ($failed of ${#steps[@]} steps)"
    exit 1
fi
echo "CI: PASS"
