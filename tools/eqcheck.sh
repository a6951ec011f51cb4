#!/bin/bash
# Equivalence of a layout netlist with the RTL, scan shift held off
# Arguments: top, work folder, netlist, synthesis stages, RTL files, macro
# libraries, clocks. The scan output is taken off the reference and off a
# copy of the netlist, since only the stitched netlist drives it.
set -euo pipefail
top=$1
work=$(realpath -m "$2")
netlist=$3
stages=$4
rtl=$5
macro_libs=$6
clocks=${7:-clk}
tools=$(dirname "$(realpath "$0")")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs beside its job, so the
# inputs are copied one folder below the real work folder.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for lib in $macro_libs; do
  libs+=("$lib")
done

lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/ref.findings" $rtl > "$work/ref.log" 2>&1

python3 - "$netlist" "$work/in/netlist.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r'module\s+%s\s*\((.*?)\);' % re.escape(top), text, re.S)
ports = [p.strip() for p in head.group(1).split(',')]
ports = [p for p in ports if p != 'scan_out']
text = text[:head.start(1)] + ', '.join(ports) + text[head.end(1):]
text, count = re.subn(r'\boutput\s+scan_out\s*;', 'wire scan_out;', text, count=1)
if count != 1:
    sys.exit('no scalar output scan_out in ' + source)
open(target, 'w').write(text)
PY

quoted=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${quoted%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
  -e "s|@THREADS@|${THREADS:-8}|" "$tools/eqcheck.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "eqcheck: $top netlist equals the RTL" ;;
  1) echo "eqcheck: $top netlist differs from the RTL"; exit 1 ;;
  *) echo "eqcheck: no answer for $top (exit $status)"; exit 1 ;;
esac
