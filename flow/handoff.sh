#!/usr/bin/env bash
# Hand-off views of one level

set -euo pipefail

database=$DATABASE
level=$VIEW_LEVEL
source_dir=$SOURCE_DIR
work=$BUILD_DIR
out=build/handoff/$database/$level
staging=$work/views
corners="slow typ fast"
modes="func shift"

fail() {
    echo "FAIL: handoff $database $level: $*" >&2
    exit 1
}

# Check every input before anything is written
inputs="$source_dir/final.odb $source_dir/final.gds $source_dir/final.v pins/$level.pins"
for corner in $corners; do
    inputs="$inputs $source_dir/final_$corner.spef"
    if [[ $level == afc_stream ]]; then
        inputs="$inputs $source_dir/$level.lef $source_dir/${level}_$corner.lib"
    else
        inputs="$inputs $PARTITION_DIR/afc_stream.lef $PARTITION_DIR/afc_stream_$corner.lib"
    fi
done
for mode in $modes; do
    inputs="$inputs constraints/$level.$mode.sdc"
done
inputs="$inputs /opt/signoff/sdc.tcl"
missing=0
for file in $inputs; do
    if [[ ! -f $file ]]; then
        echo "FAIL: handoff $database $level: $file is missing" >&2
        missing=$((missing + 1))
    fi
done
(( missing == 0 )) || fail "$missing inputs are missing"

# Build the views beside the delivery folder and move them in once complete, so that a failed run leaves none
rm -rf "$out" "$staging"
mkdir -p "$staging" "$(dirname "$out")"

# Copy the layout, netlist, parasitics and constraints
echo "handoff: $database $level from $source_dir into $out"
cp "$source_dir/final.gds" "$staging/$level.gds"
cp "$source_dir/final.v" "$staging/$level.v"
for corner in $corners; do
    cp "$source_dir/final_$corner.spef" "$staging/${level}_$corner.spef"
done

# Write the constraints in plain SDC, one file a mode and corner, and time them against the project's
# The port budgets count from the register nearest the mean clock arrival at the corner, which is another
# register at each corner in the partition, so one file a mode could not time every port as sign-off does.
echo "handoff: writing the SDCs, log $work/sdc.log"
flow/handoff_sdc.sh LEVEL="$level" DATABASE="$database" SOURCE_DIR="$source_dir" ${PARTITION_DIR:+PARTITION_DIR="$PARTITION_DIR"} \
    WORK="$work/sdc" OUT="$staging" JOBS="${SDC_JOBS:-4}" >"$work/sdc.log" 2>&1 ||
    fail "the delivered SDCs differ from the project's or did not run, see $work/sdc.log"
grep -E '^handoff_sdc: PASS|^    (slow|typ|fast) +[0-9]+ ports' "$work/sdc.log"

# Take the partition's abstract views, and write the top's on the partition's delivered ones, one corner per session
if [[ $level == afc_stream ]]; then
    cp "$source_dir/$level.lef" "$staging/$level.lef"
    for corner in $corners; do
        cp "$source_dir/${level}_$corner.lib" "$staging/${level}_$corner.lib"
    done
else
    for corner in $corners; do
        echo "handoff: writing the $corner view, log $work/views_$corner.log"
        env LEVEL="$level" BUILD_DIR="$work" CORNER="$corner" SOURCE_DIR="$source_dir" VIEW_DIR="$staging" \
            PARTITION_DIR="$PARTITION_DIR" SDC="constraints/$level.func.sdc" \
            openroad -no_init -exit flow/handoff.tcl >"$work/views_$corner.log" 2>&1 ||
            fail "the $corner view failed, see $work/views_$corner.log"
        grep '^views: ' "$work/views_$corner.log"
    done
fi

# Give each timing view its supply pins and leakage, and the top's inputs the chip input edge of its SDC
edge_limits=()
[[ $level == afc_stream ]] || edge_limits=(-edge_limits)
for corner in $corners; do
    env LEVEL="$level" BUILD_DIR="$work" CORNER="$corner" SOURCE_DIR="$source_dir" PARTITION_DIR="${PARTITION_DIR:-}" \
        SDC="constraints/$level.func.sdc" openroad -no_init -exit flow/handoff_power.tcl >"$work/power_$corner.log" 2>&1 ||
        fail "the $corner power analysis failed, see $work/power_$corner.log"
    grep '^power: wrote' "$work/power_$corner.log"
    tclsh flow/handoff_liberty.tcl "${edge_limits[@]}" "$corner" "$work/power_$corner.txt" \
        "$staging/${level}_$corner.lib" "$staging/${level}_$corner.lib" >"$work/liberty_$corner.log" 2>&1 ||
        fail "the $corner view lacks what the delivery needs, see $work/liberty_$corner.log"
    env VIEW_LEVEL="$level" VIEW_DIR="$staging" CORNER="$corner" BUILD_DIR="$work" \
        sta -no_init -no_splash -exit flow/handoff_liberty_check.tcl >"$work/liberty_check_$corner.log" 2>&1 ||
        fail "the $corner view does not read back, see $work/liberty_check_$corner.log"
    tail -n 1 "$work/liberty_check_$corner.log"
done

# Write the pin order and hold it to the committed one
scripts/pin_order "$source_dir/final.odb" --out "$staging/$level.pins" --against "pins/$level.pins" ||
    fail "the pin order of $source_dir/final.odb differs from pins/$level.pins"

# Read the views back against the pin order
env VIEW_LEVEL="$level" VIEW_DIR="$staging" openroad -no_init -exit flow/handoff_check.tcl >"$work/check.log" 2>&1 ||
    fail "the views do not read back, see $work/check.log"
grep '^views: ' "$work/check.log"

# Hold the layout and the abstract to the die
die=$(awk '$1 == "die" { print $2, $3 }' "$staging/$level.pins")
[[ -n $die ]] || fail "no die in $staging/$level.pins"
klayout -zz -r flow/handoff_extent.py -rd gds="$staging/$level.gds" -rd lef="$staging/$level.lef" -rd top="$level" \
    -rd die="$die" >"$work/extent.log" 2>&1 || { cat "$work/extent.log" >&2; fail "the views reach past the die, see $work/extent.log"; }
extent=$(sed -n 's/^extent: \([-0-9.]* [-0-9.]* [-0-9.]* [-0-9.]*\)$/\1/p' "$work/extent.log")
[[ -n $extent ]] || fail "no extent in $work/extent.log"
grep '^extent: PASS' "$work/extent.log"

# Write the manifest
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
changes=$(git diff-index --name-only HEAD -- 2>/dev/null | wc -l)
{
    echo "# $level hand-off views, $database database"
    echo "# source $source_dir, repository at $commit with $changes changed files"
    echo "# die 0 0 $die um, layout $extent um"
    echo "# file, bytes, sha256"
    for path in "$staging"/*; do
        name=$(basename "$path")
        [[ $name != MANIFEST ]] || continue
        printf '%-26s %11d  %s\n' "$name" "$(stat -c %s "$path")" "$(sha256sum <"$path" | cut -d' ' -f1)"
    done
} >"$staging/MANIFEST"
mv "$staging" "$out"
echo "handoff: wrote $out with $(grep -vc '^#' "$out/MANIFEST") files and MANIFEST"
