#!/bin/sh
database=${1:?usage: $0 DATABASE [SPEF_FOLDER]}
spef_folder=${2:-}
project=$(cd "$(dirname "$0")/.." && pwd)
logs=$project/build/measure/logs
mkdir -p "$logs"

if [ ! -f "$database" ]; then
    echo "FAIL cannot read $database"
    exit 1
fi

# One session for each corner, since with both loaded OpenSTA mixes them in
# the latency of a generated clock
status=0
for corner in slow fast; do
    log=$logs/clock_skew_$corner.log

    # signoff names its parasitics after the Liberty corner
    spef=
    if [ -n "$spef_folder" ]; then
        case $corner in
            slow) spef=$spef_folder/SS.spef ;;
            fast) spef=$spef_folder/FF.spef ;;
        esac
        if [ ! -f "$spef" ]; then
            echo "FAIL cannot read $spef"
            status=1
            continue
        fi
    fi

    DATABASE=$database CORNER=$corner SPEF=$spef \
        openroad -no_init -threads 4 -exit "$project/scripts/clock_skew.tcl" > "$log" 2>&1
    result=$?
    grep -E '^(FIGURE|  |note|clock pins|buffer|branch|no path|parasitics)' "$log"
    if [ $result -ne 0 ] || ! grep -q '^PASS' "$log"; then
        grep -E '^(FAIL|Error)' "$log" || echo "FAIL openroad stopped at the $corner corner, see $log"
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "FAIL clock skew"
    exit 1
fi
echo "PASS clock skew"
