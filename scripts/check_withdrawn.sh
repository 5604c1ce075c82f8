#!/usr/bin/env bash
# No netlist or DEF may use the withdrawn 1024x64 macro
set -u

# The name is put together here so that no file of the project spells it out.
withdrawn="RM_IHPSG13_1P_""1024""x64_c2_bm_bist"

# Files, or the netlists and DEFs in a folder
files=()
for argument in "$@"; do
    if [ -d "$argument" ]; then
        found=$(find "$argument" -type f \( -name '*.v' -o -name '*.def' \) | sort)
        if [ -z "$found" ]; then
            echo "FAIL $argument: holds no netlist or DEF"
            files+=("$argument")
            continue
        fi
        while IFS= read -r file; do
            files+=("$file")
        done <<< "$found"
    else
        files+=("$argument")
    fi
done

if [ ${#files[@]} -eq 0 ]; then
    echo "FAIL withdrawn: no netlist or DEF given"
    exit 1
fi

failed=0
for file in "${files[@]}"; do
    if [ -d "$file" ]; then
        failed=$((failed + 1))
        continue
    fi
    if [ ! -f "$file" ] || [ ! -r "$file" ]; then
        echo "FAIL $file: cannot be read"
        failed=$((failed + 1))
        continue
    fi
    # An empty netlist or DEF is a broken build; an empty source, such as a
    # list of open items with none left, names nothing.
    if [ ! -s "$file" ]; then
        case "$file" in
            *.v|*.def)
                echo "FAIL $file: empty"
                failed=$((failed + 1))
                ;;
            *)
                echo "PASS $file (empty)"
                ;;
        esac
        continue
    fi
    count=$(grep -c -F -e "$withdrawn" -- "$file")
    status=$?
    if [ $status -gt 1 ]; then
        echo "FAIL $file: grep failed"
        failed=$((failed + 1))
    elif [ "$count" -gt 0 ]; then
        echo "FAIL $file: the withdrawn macro is named on $count lines"
        failed=$((failed + 1))
    else
        echo "PASS $file"
    fi
done

if [ $failed -gt 0 ]; then
    echo "withdrawn: FAIL ($failed of ${#files[@]} files)"
    exit 1
fi
echo "withdrawn: PASS (${#files[@]} files)"
