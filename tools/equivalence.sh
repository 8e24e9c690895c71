#!/usr/bin/env bash
set -euo pipefail
if [ $# -lt 4 ]; then
  echo "usage: tools/equivalence.sh FOLDER NETLIST STAGES RTL_FILES.."
  exit 1
fi
work=$1
netlist=$2
stages=$3
shift 3
root=$PWD
libraries=$PLATFORM_DIR/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/result.txt"
mkdir -p "$work/in/lib"

for file in "$netlist" "$stages/hints.lec"; do
  if [ ! -s "$file" ]; then
    echo "equivalence: $file is missing"
    exit 1
  fi
done

# uncompressed slow libraries under the names of the job file
references=()
for vt in LVT RVT SLVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    source=$(ls "$libraries"/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib* | head -n 1)
    target=$work/in/lib/asap7sc7p5t_${family}_${vt}_SS.lib
    case $source in
      *.gz) gzip -dc "$source" > "$target" ;;
      *) cp "$source" "$target" ;;
    esac
    references+=(--lib "$target")
  done
done
for macro in fakeram_256x64 fakeram_256x128 fakeregfile_64x64; do
  cp "$libraries/$macro.lib" "$work/in/lib/$macro.lib"
  references+=(--lib "$work/in/lib/$macro.lib")
done

# the RTL as reference; the scan outputs are tied low there, and stitched only in the netlist
gatesyn ref --top tekapo_fme "${references[@]}" --ignore-assertions --threads 4 --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 || {
  tail -n 20 "$work/reference.log"
  echo "equivalence: the reference was not written"
  exit 1
}

python3 "$root/scripts/remove_output_port.py" scan_out "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

cd "$work"
start=$(date +%s)
status=0
eqcheck --config "$root/tools/eqcheck.yaml" > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
tail -n 15 run.log

case $status in
  0) verdict=equivalent ;;
  1) verdict="not equivalent" ;;
  2) verdict="no answer" ;;
  *) verdict="did not run (exit $status)" ;;
esac
echo "equivalence: $verdict, $seconds s, $(basename "$netlist") against the RTL" | tee result.txt
exit $status
