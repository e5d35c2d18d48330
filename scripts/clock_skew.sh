#!/bin/sh
database=${1:?usage: $0 DATABASE [SPEF_FILE_OR_FOLDER]}
parasitics=${2:-}
project=$(cd "$(dirname "$0")/.." && pwd)
logs=${MEASURE_WORK:-$project/build/measure}/logs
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

    # signoff names its parasitics after the Liberty corner. A single file,
    # as the flow extracts it, serves both corners.
    spef=$parasitics
    if [ -d "$parasitics" ]; then
        case $corner in
            slow) spef=$parasitics/SS.spef ;;
            fast) spef=$parasitics/FF.spef ;;
        esac
    fi
    if [ -n "$spef" ] && [ ! -f "$spef" ]; then
        echo "FAIL cannot read $spef"
        status=1
        continue
    fi

    DATABASE=$database CORNER=$corner SPEF=$spef \
        openroad -no_init -threads 4 -exit "$project/scripts/clock_skew.tcl" > "$log" 2>&1
    result=$?
    grep -E '^(FIGURE|  |note|clock pins|spare flop|buffer|branch|no path|parasitics|unannotated)' "$log"
    if [ $result -ne 0 ] || ! grep -q '^PASS' "$log"; then
        grep -E '^(FAIL|Error|\[ERROR)' "$log" || echo "FAIL openroad stopped at the $corner corner, see $log"
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "FAIL clock skew"
    exit 1
fi
echo "PASS clock skew"
