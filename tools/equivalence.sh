#!/bin/sh
# Proves a layout netlist against the RTL reference:
#   equivalence.sh EQCHECK FOLDER JOB REFERENCE NETLIST STAGES
# or a routed netlist against the stitched one:
#   equivalence.sh EQCHECK routed FOLDER JOB GOLDEN CANDIDATE BOXES
# or the ECO's patched base against the ECO synthesis:
#   equivalence.sh EQCHECK eco FOLDER JOB NEW PATCHED BOXES
# eqcheck refuses paths through links and inputs in its working folder, so
# the inputs are copied one folder below the real path of FOLDER.
set -e
eqcheck=$1
if [ "$2" = routed ]; then
    shift 2
    exec "$(dirname "$0")/equivalence_routed.sh" "$eqcheck" "$@"
fi
if [ "$2" = eco ]; then
    shift 2
    exec "$(dirname "$0")/equivalence_eco.sh" "$eqcheck" "$@"
fi
folder=$2
job=$3
reference=$4
netlist=$5
stages=$6
rm -rf "$folder" && mkdir -p "$folder/in"
cp "$reference" "$folder/in/ref.v"
cp "$reference.boxes" "$folder/in/ref.v.boxes"
python3 flow/remove_port.py "$netlist" "$folder/in/net.removed.v" scan_out

# The spare cells are taken out of the netlist and counted, so that their
# flops stay out of the proof's registers. The RTL holds none.
python3 "$(dirname "$0")/equivalence_netlist.py" "$folder/in/net.removed.v" "$folder/in/net.v" --drop-spares \
    > "$folder/in/net.spares"
rm "$folder/in/net.removed.v"
cat "$folder/in/net.spares"
if grep -q 'spare_[0-9]*_[a-z0-9]*_[0-9]' "$folder/in/ref.v"; then
    echo "equivalence: the reference holds spare cells"
    exit 1
fi
cp -r "$stages" "$folder/in/stages"

# The stages of a level synthesized around black boxes instantiate them
# undeclared, and eqcheck then leaves the whole ladder out. The boxes are
# declared in each copied stage, which changes no claim since hints are
# never believed.
if grep -q '^module' "$reference.boxes"; then
    for stage in "$folder"/in/stages/*.v; do
        cat "$reference.boxes" >> "$stage"
    done
fi
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
for group in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120; do
    gunzip -c "$libs/asap7sc7p5t_$group.lib.gz" > "$folder/in/$group.lib"
done
cp "$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$folder/in/SEQ_LVT_SS_nldm_220123.lib"
for macro in fakeram_256x64 fakeram7_128x64 fakeram7_256x32; do
    cp "$libs/$macro.lib" "$folder/in/$macro.lib"
done
cp "$job" "$folder/job.yaml"
cd "$(realpath "$folder")"
exec $eqcheck --config job.yaml
