#!/bin/sh
# Proves the patched base netlist of the ECO against the ECO synthesis:
#   equivalence_eco.sh EQCHECK FOLDER JOB NEW PATCHED BOXES
# The ECO netlist has no scan chains, and eqcheck stops at a register
# output that only the patched side reads (INCONCLUSIVE: control-hazard).
# The scan inputs SI of the patched copy are therefore tied low, which
# changes nothing while scan_en is held at 0 as the job does.
set -e
eqcheck=$1
folder=$2
job=$3
new=$4
patched=$5
boxes=$6
rm -rf "$folder" && mkdir -p "$folder/in"
here=$(dirname "$0")
python3 "$here/equivalence_netlist.py" "$new" "$folder/in/golden.v" --remove-port scan_out --drop-unconnected \
    > "$folder/in/golden.dropped"
python3 "$here/equivalence_netlist.py" "$patched" "$folder/in/candidate.v" --remove-port scan_out --drop-unconnected \
    --drop-spares --keep-used-spares --tie-pin SI > "$folder/in/candidate.dropped"
cp "$boxes" "$folder/in/boxes.v"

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
