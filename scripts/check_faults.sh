#!/usr/bin/env bash
# Each planted fault must turn a passing item of the project's own checks into a failing one
set -u

level=${1:-ncc_correlator}
build=${2:-build/$level}
views=${3:-build/ncc_correlator}
placed=$build/stitch.def
floorplan=$build/floorplan.def
netlist=${4:-${NETLIST:-$build/synth.v}}
settings=flow/$level.tcl
out=build/checks/faults/$level

rm -rf "$out"
mkdir -p "$out"
caught=0
failed=0

verdict() {
    printf '%-11s %-22s %s\n' "$1" "$2" "$3"
    if [ "$1" = CAUGHT ]; then
        caught=$((caught + 1))
    else
        failed=$((failed + 1))
    fi
}

for file in "$placed" "$floorplan" "$netlist" "$settings"; do
    if [ ! -s "$file" ]; then
        echo "FAIL faults: $file is missing"
        exit 1
    fi
done

# Clean inputs
python3 scripts/check_floorplan.py "$level" "$placed" --floorplan "$floorplan" --views "$views" > "$out/clean.txt" 2>&1

# Floorplan faults: levels, name, file that it damages, item that must fail,
# and what that item must say, since several faults can fail one item
while read -r levels fault target item says; do
    [[ ,$levels, == *,$level,* ]] || continue
    case $target in
        placed)    source=$placed;    ext=def ;;
        floorplan) source=$floorplan; ext=def ;;
        settings)  source=$settings;  ext=tcl ;;
    esac
    planted=$out/$fault.$ext
    if ! grep -q "^PASS $item " "$out/clean.txt"; then
        verdict "NOT SHOWN" "$fault" "the clean input does not pass $item"
        continue
    fi
    if ! python3 tests/faults/plant_fault.py "$fault" "$source" "$planted" 2> "$out/$fault.txt"; then
        verdict "NOT PLANTED" "$fault" "$(tail -1 "$out/$fault.txt")"
        continue
    fi
    case $target in
        placed)    arguments=("$planted" --floorplan "$floorplan") ;;
        floorplan) arguments=("$placed" --floorplan "$planted") ;;
        settings)  arguments=("$placed" --floorplan "$floorplan" --settings "$planted") ;;
    esac
    python3 scripts/check_floorplan.py "$level" "${arguments[@]}" --views "$views" > "$out/$fault.txt" 2>&1
    status=$?
    line=$(grep "^FAIL $item " "$out/$fault.txt")
    if [ $status -ne 1 ] || [ -z "$line" ] || grep -q "^FAIL $item *cannot check" <<< "$line" \
            || ! grep -q -F -e "$says" <<< "$line"; then
        verdict MISSED "$fault" "exit $status, $(grep -E "^[A-Z/ ]{4} $item " "$out/$fault.txt" | cut -c1-120)"
    else
        verdict CAUGHT "$fault" "$(cut -c1-120 <<< "$line")"
    fi
done <<'TABLE'
ncc_correlator,ncc_matcher,ncc_matcher_compact  macro_r90               placed     rotation      turned R90 or R270
ncc_correlator                                  macro_flipped           placed     macro_plan    is R0, not MX
ncc_matcher,ncc_matcher_compact                 integral_flipped        placed     macro_plan    is R0 with its pins S
ncc_matcher,ncc_matcher_compact                 integral_south          placed     macro_plan    below the region macros' top
ncc_correlator                                  channel_narrow          placed     bank_channel  um between the banks
ncc_correlator,ncc_matcher,ncc_matcher_compact  keepout_row             placed     keepouts      of rows within
ncc_correlator,ncc_matcher,ncc_matcher_compact  pin_south               placed     pins          S, not
ncc_matcher,ncc_matcher_compact                 side_pin_low            placed     pins          beside a partition, not the strip
ncc_correlator,ncc_matcher,ncc_matcher_compact  clock_off_middle        placed     clock_pin     um from the middle
ncc_correlator,ncc_matcher,ncc_matcher_compact  chain_cut               placed     chains        stops after
ncc_correlator,ncc_matcher,ncc_matcher_compact  unstitched              placed     chains        chain 0 stops after scan_in[0]
ncc_correlator,ncc_matcher,ncc_matcher_compact  sync_end                placed     sync_ends     chain 0 on fault_sync.stage[0]
ncc_matcher,ncc_matcher_compact                 qualified_lookalike     placed     sync_ends     misses 1 first stages: u_ring.cfg_threshold_sync[0]
ncc_matcher,ncc_matcher_compact                 qualified_other_source  placed     sync_ends     misses 1 first stages: u_ring.cfg_threshold[16]
ncc_matcher,ncc_matcher_compact                 qualified_end           placed     sync_ends     destination: chain 8 on u_ring.results_reg[16]
ncc_correlator,ncc_matcher,ncc_matcher_compact  withdrawn_macro         placed     withdrawn     the withdrawn macro is used
ncc_correlator,ncc_matcher,ncc_matcher_compact  signal_layers           settings   layers        reaches TopMetal2
ncc_correlator                                  utilization_outline     floorplan  utilization   of the core in cells and macros
TABLE

# Sign-off configuration missing or unreadable
# Without its crossings sync_ends must fail as unchecked, which the table
# above would count as a miss.
printf 'include = \n' > "$out/signoff_unparsed.toml"
for fault in signoff_missing signoff_unparsed; do
    if ! grep -q "^PASS sync_ends " "$out/clean.txt"; then
        verdict "NOT SHOWN" "$fault" "the clean input does not pass sync_ends"
        continue
    fi
    python3 scripts/check_floorplan.py "$level" "$placed" --floorplan "$floorplan" --views "$views" \
        --signoff "$out/$fault.toml" --only sync_ends > "$out/$fault.txt" 2>&1
    status=$?
    line=$(grep "^FAIL sync_ends *cannot check: sign-off configuration $out/$fault.toml" "$out/$fault.txt")
    if [ $status -ne 1 ] || [ -z "$line" ]; then
        verdict MISSED "$fault" "exit $status, $(head -1 "$out/$fault.txt" | cut -c1-120)"
    else
        verdict CAUGHT "$fault" "$(cut -c1-120 <<< "$line")"
    fi
done

# Withdrawn macro in a netlist and in a DEF
for source in "$netlist" "$placed"; do
    fault=withdrawn_in_${source##*.}
    planted=$out/$fault.${source##*.}
    if ! scripts/check_withdrawn.sh "$source" > "$out/$fault.clean.txt"; then
        verdict "NOT SHOWN" "$fault" "the clean $source fails"
        continue
    fi
    if ! python3 tests/faults/plant_fault.py withdrawn_macro "$source" "$planted" 2> "$out/$fault.txt"; then
        verdict "NOT PLANTED" "$fault" "$(tail -1 "$out/$fault.txt")"
        continue
    fi
    if scripts/check_withdrawn.sh "$planted" > "$out/$fault.txt" || ! grep -q "withdrawn macro is named" "$out/$fault.txt"; then
        verdict MISSED "$fault" "$(head -1 "$out/$fault.txt")"
    else
        verdict CAUGHT "$fault" "$(head -1 "$out/$fault.txt")"
    fi
done

# Nothing to judge
if scripts/check_withdrawn.sh > "$out/withdrawn_none.txt" || ! grep -q "no netlist or DEF given" "$out/withdrawn_none.txt"; then
    verdict MISSED withdrawn_none "$(head -1 "$out/withdrawn_none.txt")"
else
    verdict CAUGHT withdrawn_none "$(head -1 "$out/withdrawn_none.txt")"
fi

echo "faults: $caught caught, $failed not"
[ $failed -eq 0 ]
