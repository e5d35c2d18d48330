#!/bin/sh
database=${1:?usage: $0 DATABASE [SPEF]}
spef=${2:-}
project=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
work=${MEASURE_WORK:-$project/build/measure}/power
mkdir -p "$work"

fail() {
    echo "FAIL $*"
    exit 1
}

# An unchanged file keeps its date, so the bench is not built again
keep_if_same() {
    if cmp -s "$1" "$2"; then
        rm "$1"
    else
        mv "$1" "$2"
    fi
}

[ -f "$database" ] || fail "cannot read $database"
[ -z "$spef" ] || [ -f "$spef" ] || fail "cannot read $spef"

# NETLIST

# Written from the database as the flow writes 6_final.v, without fill and taps
netlist=$work/netlist.v
DATABASE=$database NETLIST=$work/new_netlist.v openroad -no_init -no_splash -exit \
    "$project/tests/power/netlist.tcl" > "$work/netlist.log" 2>&1 || fail "cannot write a netlist from $database"
keep_if_same "$work/new_netlist.v" "$netlist"

# CELL MODELS

# Liberty gives the logic of every kit cell except the clock gate, whose
# model is the project's own
libraries=
for threshold in LVT RVT SLVT; do
    for name in AO_${threshold}_TT_nldm_211120.lib.gz INVBUF_${threshold}_TT_nldm_220122.lib.gz \
            OA_${threshold}_TT_nldm_211120.lib.gz SIMPLE_${threshold}_TT_nldm_211120.lib.gz \
            SEQ_${threshold}_TT_nldm_220123.lib; do
        libraries="$libraries $platform/lib/NLDM/asap7sc7p5t_$name"
    done
done
yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/new_cells.v" \
    > "$work/cells.log" 2>&1 || fail "cannot write cell models"
keep_if_same "$work/new_cells.v" "$work/cells.v"

# SIMULATION

sources="$work/cells.v $project/sim/cells/*.v $project/sim/macros/*.sv $netlist
    $project/tb/ring_driver.sv $project/tests/power/power_tb.sv"
binary=$work/obj/Vpower_tb
if [ ! -x "$binary" ] || [ -n "$(find $sources -newer "$binary" 2>/dev/null)" ]; then
    echo "building the gate-level bench, which takes about 15 minutes"
    verilator --binary --timing -j 4 --trace --trace-depth 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module power_tb -Mdir "$work/obj" $sources > "$work/build.log" 2>&1 || fail "bench build, see $work/build.log"
fi

cd "$project" || fail "no project folder"
for run in idle workload; do
    "$binary" +run=$run +dump="$work/$run.vcd" > "$work/$run.log" 2>&1
    grep -E '^(FIGURE|POWER RUN|idle|workload)' "$work/$run.log"
    grep -q '^POWER RUN PASS' "$work/$run.log" || fail "$run run, see $work/$run.log"
done

# POWER

DATABASE=$database SPEF=$spef IDLE_ACTIVITY=$work/idle.vcd LOAD_ACTIVITY=$work/workload.vcd \
    openroad -no_init -no_splash -threads 4 -exit "$project/scripts/power_ratio.tcl" > "$work/power.log" 2>&1
result=$?
grep -E '^(FIGURE|  |note|parasitics|idle:|workload:|PASS|FAIL|Error)' "$work/power.log"
[ $result -eq 0 ] && grep -q '^PASS' "$work/power.log" || fail "idle power ratio, see $work/power.log"
