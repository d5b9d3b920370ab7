#!/bin/sh
# RTL reference for eqcheck: reference.sh GATESYN TOP OUT SOURCES..
# The scan outputs come off, since the RTL ties them low.
set -e
gatesyn=$1
top=$2
out=$3
shift 3
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
$gatesyn ref --top "$top" --lib "$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
    --remove-port scan_out --findings "$out.findings" -o "$out" "$@"
