#!/usr/bin/env bash
# usage: flow/eco/eco.sh WORK_HOME ORFS_COMMAND...
set -euo pipefail
cd "$(dirname "$0")/../.."
work=$1
shift
base=$work/results/asap7/marina_ddc/base
eco=$work/results/asap7/marina_ddc/eco

# STAMP

# The ECO is redone when the routed database or its scripts change
stamp=$(cat "$base/5_2_route.odb" flow/eco/repair.tcl flow/pre_global_route.tcl | sha256sum | cut -c1-16)
if [ -f "$eco/6_final.odb" ] && [ "$(cat "$eco/eco.stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "eco: stamp $stamp unchanged, results kept"
    exit 0
fi

# WORK AREA

# The eco variant starts as a copy of the routed base, without the routed
# database and what follows from it
for kind in results logs reports objects; do
    rm -rf "$work/$kind/asap7/marina_ddc/eco"
    mkdir -p "$work/$kind/asap7/marina_ddc/eco"
    cp -a "$work/$kind/asap7/marina_ddc/base/." "$work/$kind/asap7/marina_ddc/eco/"
done
rm -f "$eco"/5_2_route.odb "$eco"/5_3_* "$eco"/5_route.* "$eco"/6_* "$eco"/eco.stamp
rm -f "$work"/logs/asap7/marina_ddc/eco/5_2_* "$work"/logs/asap7/marina_ddc/eco/5_3_* "$work"/logs/asap7/marina_ddc/eco/6_*
rm -f "$work"/reports/asap7/marina_ddc/eco/6_*

# REPAIRS

ECO_INPUT=$base/5_2_route.odb ECO_OUTPUT=$eco/5_2_route.odb \
    REPORTS_DIR=$work/reports/asap7/marina_ddc/eco FLOW_DIR=$(pwd)/flow \
    PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 \
    openroad -no_init -no_splash -threads 8 -exit flow/eco/repair.tcl \
    2>&1 | tee "$work/logs/asap7/marina_ddc/eco/5_2_eco.log"
[ -f "$eco/5_2_route.odb" ] || { echo "eco: no database written"; exit 1; }

# FILL AND FINISH

env -u MAKEFLAGS -u MFLAGS "$@" FLOW_VARIANT=eco WORK_HOME="$work" finish
echo "$stamp" > "$eco/eco.stamp"
