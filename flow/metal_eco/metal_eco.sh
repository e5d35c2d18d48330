#!/usr/bin/env bash
# usage: flow/metal_eco/metal_eco.sh BASE_RESULTS EDITS WORK_AREA ORFS_COMMAND...
set -euo pipefail
cd "$(dirname "$0")/../.."
[ $# -ge 4 ] || { echo "usage: $0 BASE_RESULTS EDITS WORK_AREA ORFS_COMMAND..."; exit 2; }
base=$(realpath "$1")
edits=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
threads=8

# INPUTS

for file in "$base/6_final.odb" "$base/6_final.sdc" "$edits"; do
    [ -f "$file" ] || { echo "metal_eco: $file is missing"; exit 1; }
done

# The base's own work area is never written, so the ECO cannot disturb the
# signed-off results or the flow's stage stamps
base_work=${base%%/results/*}
case "$work/" in
    "$base_work"/*) echo "metal_eco: $work lies inside the base's work area $base_work"; exit 1 ;;
esac
case "$base_work/" in
    "$work"/*) echo "metal_eco: $work holds the base's work area $base_work"; exit 1 ;;
esac

variant=metal_eco
results=$work/results/asap7/marina_ddc/$variant
logs=$work/logs/asap7/marina_ddc/$variant
reports=$work/reports/asap7/marina_ddc/$variant

# STAMP

stamp=$(cat "$base/6_final.odb" "$edits" flow/metal_eco/metal_eco.tcl flow/metal_eco/metal_eco.sh \
    flow/pre_global_route.tcl | sha256sum | cut -c1-16)
if [ -f "$results/6_final.gds" ] && [ "$(cat "$results/metal_eco.stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "metal_eco: stamp $stamp unchanged, results kept"
    exit 0
fi

# WORK AREA

for kind in results logs reports objects; do
    rm -rf "$work/$kind/asap7/marina_ddc/$variant"
    mkdir -p "$work/$kind/asap7/marina_ddc/$variant"
done

# Netlists and constraints come along for sign-off. Databases, GDS and
# parasitics are all made again from the ECO's own database.
for file in "$base"/*; do
    case $(basename "$file") in
        *.odb | *.gds | *.def | *.spef | *.rtlil | *.stamp | route.guide | 6_*) ;;
        *) cp -a "$file" "$results/" ;;
    esac
done
cp "$base/6_final.sdc" "$results/5_route.sdc"
cp "$edits" "$results/metal_eco.edits"

# EDITS AND ROUTING

ECO_INPUT=$base/6_final.odb ECO_OUTPUT=$results/5_route.odb ECO_EDITS=$edits \
    REPORTS_DIR=$reports FLOW_DIR=$(pwd)/flow \
    openroad -no_init -no_splash -threads $threads -exit flow/metal_eco/metal_eco.tcl \
    2>&1 | tee "$logs/5_2_metal_eco.log"
[ -f "$results/5_route.odb" ] || { echo "metal_eco: no database written"; exit 1; }

# FILL, REPORT AND GDS

# The filler cells came with the base. The do- targets run ORFS's own fill,
# final report and GDS merge without looking at the stages before.
env -u MAKEFLAGS -u MFLAGS "$@" FLOW_VARIANT=$variant WORK_HOME="$work" do-finish do-gds \
    2>&1 | tee "$logs/6_metal_eco_finish.log"
[ -f "$results/6_final.gds" ] || { echo "metal_eco: no GDS written"; exit 1; }
echo "$stamp" > "$results/metal_eco.stamp"
echo "metal_eco: $results/6_final.odb and 6_final.gds written"
