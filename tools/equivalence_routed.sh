#!/bin/sh
# Proves a routed netlist against the stitched one of its level:
#   equivalence_routed.sh EQCHECK FOLDER JOB GOLDEN CANDIDATE BOXES
# Both copies lose their scan outputs, which the scan reorder after the
# clock tree may move to another register, and their fill and tap cells,
# which have no pins. BOXES declares the black boxes of the level, if any.
# The spare cells are taken out of both and counted: the same spares must be
# in both, and none of them then counts as a proved register.
set -e
eqcheck=$1
folder=$2
job=$3
golden=$4
candidate=$5
boxes=$6
rm -rf "$folder" && mkdir -p "$folder/in"
here=$(dirname "$0")
python3 "$here/equivalence_netlist.py" "$golden" "$folder/in/golden.v" --remove-port scan_out --drop-unconnected \
    --drop-spares > "$folder/in/golden.dropped"
python3 "$here/equivalence_netlist.py" "$candidate" "$folder/in/candidate.v" --remove-port scan_out --drop-unconnected \
    --drop-spares > "$folder/in/candidate.dropped"
grep '^spare cells' "$folder/in/golden.dropped"
if [ "$(grep '^spare cells' "$folder/in/golden.dropped")" != "$(grep '^spare cells' "$folder/in/candidate.dropped")" ]; then
    echo "equivalence_routed: the spare cells differ: $(grep '^spare cells' "$folder/in/candidate.dropped")"
    exit 1
fi
cp "$boxes" "$folder/in/boxes.v"

# The layout may swap cells to SLVT, so both threshold groups are read.
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
        gunzip -c "$libs/asap7sc7p5t_$group.lib.gz" > "$folder/in/$group.lib"
    done
    cp "$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$folder/in/SEQ_${vt}_SS_nldm_220123.lib"
done
for macro in fakeram_256x64 fakeram7_128x64 fakeram7_256x32; do
    cp "$libs/$macro.lib" "$folder/in/$macro.lib"
done
cp "$job" "$folder/job.yaml"
cd "$(realpath "$folder")"
exec $eqcheck --config job.yaml
