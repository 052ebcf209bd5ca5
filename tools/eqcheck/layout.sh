#!/usr/bin/env bash
# Proves one level's routed netlist equal to its RTL with eqcheck.
# Usage: tools/eqcheck/layout.sh LEVEL PNR_DIR SYNTH_DIR WORK_DIR SOURCES..
set -euo pipefail

level=$1
pnr_dir=$2
synth_dir=$3
work_dir=$4
shift 4
sources=("$@")
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
templates=$(cd "$(dirname "$0")" && pwd)
root=$(pwd)

# Inputs
for file in "$pnr_dir/final.v" "$synth_dir/libraries.txt" "$synth_dir/stages/ladder.txt" \
  "$templates/$level.layout.yaml.in"; do
  if [[ ! -s $file ]]; then
    echo "eqcheck layout $level: missing $file" >&2
    exit 5
  fi
done

# A layout older than its synthesized netlist is left over from an earlier run
# and is refused rather than proved in place of the present one.
if [[ -e $synth_dir/synth.v && $synth_dir/synth.v -nt $pnr_dir/final.v ]]; then
  echo "eqcheck layout $level: $pnr_dir/final.v is older than $synth_dir/synth.v" >&2
  exit 5
fi
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir"/{report.json,eqcheck.log,run.log,ref.log,job.yaml,result.txt}
mkdir -p "$work_dir/in"
cp -r "$synth_dir/stages" "$work_dir/in/stages"

# Libraries
# Synthesis maps to LVT and SLVT alone, but the layout's repair and clock tree
# also place RVT cells, so each LVT cell library brings its RVT twin.
libraries=()
while read -r library; do
  [[ -n $library ]] || continue
  libraries+=("$library")
  twin=${library/_LVT_/_RVT_}
  if [[ $twin != "$library" ]]; then
    if [[ ! -s $twin ]]; then
      echo "eqcheck layout $level: missing $twin" >&2
      exit 5
    fi
    libraries+=("$twin")
  fi
done < "$synth_dir/libraries.txt"
library_words=()
for library in "${libraries[@]}"; do
  library_words+=(--lib "$library")
done

# Netlist and reference
# The chains end on scan_out, which the partitions' RTL ties low, so there that
# port comes off both sides. At the top scan_out[11:0] carry the partitions'
# chains through and stay compared, and only the hub's own chain ends, which
# reach their bits through port buffers from a flop, are tied low in the copy.
# With scan_en held low no scan path reaches the logic.
netlist_words=(--remove-port scan_out)
reference_words=(--remove-port scan_out)
if [[ $level == ailanthus_dir ]]; then
  netlist_words=(--tie-assigned scan_out --tie-chain-end scan_out --block dir_bank --block txn_tracker)
  reference_words=(--blackbox dir_bank --blackbox txn_tracker)
fi
python3 "$templates/layout_netlist.py" "$pnr_dir/final.v" "$work_dir/in/net.v" --top "$level" \
  "${netlist_words[@]}" --summary "$work_dir/netlist.txt" || {
  echo "eqcheck layout $level: netlist not prepared" >&2
  exit 5
}

# Reference, with the partitions as boxes at the top, compared at their pins
$gatesyn ref --top "$level" "${library_words[@]}" "${reference_words[@]}" --threads 3 \
  -o "$work_dir/in/ref.v" --findings "$work_dir/in/findings.txt" \
  "${sources[@]/#/$root/}" 2> "$work_dir/ref.log" || {
  echo "eqcheck layout $level: reference not written, see $work_dir/ref.log" >&2
  exit 4
}

# Proof
# As for the synthesized netlist: an x of the RTL is held to every value first,
# and is let free only where that fails and the findings name such an x.
quoted=$(printf "'%s', " "${libraries[@]}")
has_x=0
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work_dir/in/findings.txt"; then
  has_x=1
fi
cd "$work_dir"
start=$(date +%s)
for golden_x in free dont_care; do
  sed -e "s#@LIBRARIES@#${quoted%, }#" -e "s#@GOLDEN_X@#$golden_x#" \
    "$templates/$level.layout.yaml.in" > job.yaml
  rm -f eqcheck.log report.json
  status=0
  $eqcheck --config job.yaml > run.log 2>&1 || status=$?
  if [[ $status -ne 1 || $has_x -eq 0 ]]; then
    break
  fi
done
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h 'Verdict:' eqcheck.log run.log 2>/dev/null | tail -1 | sed 's/.*Verdict: //')
echo "$level exit $status seconds $seconds golden_x $golden_x" > result.txt
echo "${verdict:-no verdict}" >> result.txt
echo "eqcheck layout $level: exit $status after ${seconds} s with golden_x $golden_x: ${verdict:-no verdict}"
exit $status
