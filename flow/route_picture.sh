#!/usr/bin/env bash
# Routed layout picture from a DEF
#
# flow/route_picture.sh DEF PNG [LEF...]

set -euo pipefail

layout=$1
picture=$2
shift 2
kit=$FLOW_HOME/platforms/ihp-sg13g2/lef
# KLayout finds a relative LEF path from the DEF's folder, so every path is made absolute.
lefs="$kit/sg13g2_tech.lef $kit/sg13g2_stdcell.lef $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
for lef in "$@"; do
    lefs="$lefs $(realpath "$lef")"
done

echo "picture: $layout to $picture"
klayout -zz -r flow/route_picture.py -rd layout="$layout" -rd lefs="$lefs" -rd picture="$picture"
[[ -s $picture ]]
