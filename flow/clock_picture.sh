#!/usr/bin/env bash
# Clock tree picture from a DEF
#
# flow/clock_picture.sh DEF PNG [LEF...]

set -euo pipefail

layout=$1
picture=$2
shift 2
kit=$FLOW_HOME/platforms/ihp-sg13g2/lef

# Check the inputs
for file in "$layout" "$kit/sg13g2_tech.lef" "$kit/sg13g2_stdcell.lef" "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" "$@"; do
    if [[ ! -s $file ]]; then
        echo "FAIL: clock picture: input $file is missing" >&2
        exit 1
    fi
done

# Give KLayout every LEF by its absolute path
lefs="$kit/sg13g2_tech.lef $kit/sg13g2_stdcell.lef $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
for lef in "$@"; do
    lefs="$lefs $(realpath "$lef")"
done

echo "clock picture: $layout to $picture"
mkdir -p "$(dirname "$picture")"
rm -f "$picture"
klayout -zz -r flow/clock_picture.py -rd layout="$layout" -rd lefs="$lefs" -rd picture="$picture"
if [[ ! -s $picture ]]; then
    echo "FAIL: clock picture: $picture was not written" >&2
    exit 1
fi
