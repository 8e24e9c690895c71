#!/usr/bin/env bash
set -euo pipefail

# exit 1 is kept for a proved difference, so every other failure ends as 5
trap 'echo "mutant proof: stopped at line $LINENO"; exit 5' ERR
if [ $# -lt 5 ] || [ -z "${PLATFORM_DIR:-}" ]; then
  echo "usage: PLATFORM_DIR=KIT tools/mutant_proof.sh FOLDER ORIGINAL MUTANT BOXES FILES.."
  exit 5
fi
work=$1
original=$(readlink -f "$2")
mutant=$(readlink -f "$3")
boxes=$4
shift 4
root=$PWD
libraries=$PLATFORM_DIR/lib/NLDM

# The mutant is synthesized once. The netlist is proved equal to the mutant's own RTL, so that it stands for it,
# and then to the original RTL. Both jobs start from the reset.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/lib" "$work/synth" "$work/own" "$work/original" "$work/result.txt"
mkdir -p "$work/lib" "$work/synth"

# eqcheck reads no compressed library
library_arguments=()
for family in AO INVBUF OA SEQ SIMPLE; do
  source=$(ls "$libraries"/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib* | head -n 1)
  case $source in
    *.gz) gzip -dc "$source" > "$work/lib/cells_$family.lib" ;;
    *) cp "$source" "$work/lib/cells_$family.lib" ;;
  esac
  library_arguments+=(--lib "$work/lib/cells_$family.lib")
done
for macro in fakeram_256x64 fakeram_256x128; do
  cp "$libraries/$macro.lib" "$work/lib/$macro.lib"
  library_arguments+=(--lib "$work/lib/$macro.lib")
done

box_arguments=(--boxes-by-parameters)
for module in $boxes; do
  box_arguments+=(--blackbox "$module")
done

(cd "$mutant" && gatesyn --top tekapo_fme "${library_arguments[@]}" "${box_arguments[@]}" --period 1000 \
  --same-polarity --registers keep --block --ignore-assertions --dont-use 'ICG*' --dont-use 'SDF*' \
  --threads 4 --stages "$work/synth/stages" -o "$work/synth/netlist.v" "$@") > "$work/synth/synth.log" 2>&1 || {
  tail -n 20 "$work/synth/synth.log"
  echo "mutant proof: the mutant was not synthesized"
  exit 5
}

# prove NAME TREE FILES..: the reference of one tree against the netlist, with the inputs one folder below
prove() {
  local name=$1
  local tree=$2
  local folder=$work/$name
  shift 2
  mkdir -p "$folder/in"
  cp -r "$work/lib" "$folder/in/lib"
  cp "$work/synth/netlist.v" "$folder/in/netlist.v"
  cp -r "$work/synth/stages" "$folder/in/stages"
  (cd "$tree" && gatesyn ref --top tekapo_fme "${library_arguments[@]}" "${box_arguments[@]}" --ignore-assertions \
    --threads 4 --findings "$folder/in/reference.findings" -o "$folder/in/reference.v" "$@") \
    > "$folder/reference.log" 2>&1 || {
    tail -n 20 "$folder/reference.log"
    echo "mutant proof: the reference of $name was not written"
    return 5
  }
  local status=0
  (cd "$folder" && eqcheck --config "$root/${MUTANT_PROOF_CONFIG:-tools/mutant_proof.yaml}" > run.log 2>&1) || status=$?
  grep -h 'Verdict' "$folder/run.log" | sed "s/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /mutant proof: $name: /" | tee "$folder/result.txt"
  return $status
}

status=0
prove own "$mutant" "$@" || status=$?
if [ $status -ne 0 ]; then
  echo "mutant proof: exit $status, the netlist was not proved equal to the mutant's own RTL" | tee "$work/result.txt"
  exit 5
fi

status=0
prove original "$original" "$@" || status=$?
case $status in
  0) verdict="equal to the original at the outputs" ;;
  1) verdict="different from the original" ;;
  2) verdict="no answer" ;;
  *) verdict="did not run (exit $status)" ;;
esac
echo "mutant proof: $(basename "$mutant"): $verdict" | tee "$work/result.txt"
exit $status
