#!/bin/sh
# RTL reference for eqcheck: reference.sh GATESYN TOP OUT [blackbox=MODULE].. SOURCES..
# The scan outputs come off, since the RTL ties them low.
set -e
gatesyn=$1
top=$2
out=$3
shift 3

boxes=
while [ $# -gt 0 ]; do
    case $1 in
        blackbox=*) boxes="$boxes --blackbox ${1#blackbox=}"; shift ;;
        *) break ;;
    esac
done

# The SRAMs are Liberty cells on both sides, so they are compared at their
# pins. Their libraries go last because the first one sets the time unit.
# The simple cells' library gives the tie cells that the register file's
# revision instantiates (u_revision.g_bit[i].u_high and u_low).
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
$gatesyn ref --top "$top" --lib "$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
    --lib "$libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz" \
    --lib "$libs/fakeram_256x64.lib" --lib "$libs/fakeram7_128x64.lib" --lib "$libs/fakeram7_256x32.lib" $boxes \
    --remove-port scan_out --findings "$out.findings" -o "$out" "$@"
