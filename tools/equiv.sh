#!/usr/bin/env bash
# ============================================================================
# equiv.sh                            eqcheck of a layout netlist against RTL
# ============================================================================
# equiv.sh [--single SINGLE] TOP NETLIST STAGES WORK RTL..
#
# Exit 0 only on a proof, 1 on a difference and 2 on any other end.
set -euo pipefail
trap 'exit 2' ERR

single=""
if [ "${1:-}" = "--single" ]; then
  single=$2
  shift 2
fi
top=$1
netlist=$2
stages=$3
work=$4
shift 4

threads=4

# eqcheck refuses paths through links and inputs in its working folder, so
# each job runs in a real folder with its inputs one folder below
real=$(realpath -m "$work")
rm -rf "$real"

libraries=$(tclsh <<< 'source flow/settings.tcl; puts [join $lib_files " "]')
liberty=$(printf "'%s', " $libraries)

# ----------------------------------------------------------------------------
# One job
# ----------------------------------------------------------------------------

# run_job FOLDER TEMPLATE BUDGET GOLDEN CANDIDATE: fills the job file, runs
# it and prints its summary. The checker runs beside the search, so the job
# is pinned to four CPUs to keep to the thread count of the flow.
run_job() {
  local folder=$1 template=$2 budget=$3 golden=$4 candidate=$5
  local status=0

  sed -e "s|@LIBERTY@|[${liberty%, }]|" -e "s|@TOP@|$top|g" -e "s|@BUDGET@|$budget|" \
    "$template" > "$folder/job.yaml"
  (cd "$folder" && timeout $((budget + 120)) taskset -c 0-$((threads - 1)) \
     eqcheck --config job.yaml > run.log 2>&1) || status=$?

  # A pass needs the report too, with every compare point proved
  if [ "$status" -eq 0 ]; then
    python3 - "$folder/report.json" "$golden" "$candidate" <<'EOF' || status=2
import json
import sys

path, golden, candidate = sys.argv[1:]
report = json.load(open(path))
comparison = report["comparison"]
proved = comparison["compare_points_compared"]
points = comparison["compare_points_comparable"]
golden_stores, candidate_stores = report["counted"]["stores"]
print(f"equivalence: {golden} against {candidate}: {report['verdict'].lower()}, "
      f"{proved} of {points} compare points proved, "
      f"{golden_stores} registers in the golden and {candidate_stores} in the candidate, "
      f"{report['resources']['wall_s']:.0f} s")
if report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0 or proved != points or points == 0:
    sys.exit(1)
EOF
  fi

  if [ "$status" -ne 0 ]; then
    grep -h "Found difference\|diagnosis\|Verdict" "$folder/run.log" | cut -c1-300 | tail -8 || tail -5 "$folder/run.log"
    echo "equivalence: FAIL, $golden against $candidate, eqcheck exit $status, see $folder/run.log"
  fi
  case $status in
    0|1) return "$status" ;;
    *)   return 2 ;;
  esac
}

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------

start=$(date +%s)

# Without the scan outputs, which the layout stitches
if [ -n "$single" ]; then
  rtl_job=$real/rtl
else
  rtl_job=$real
fi
mkdir -p "$rtl_job/in"
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libraries) --remove-port scan_out \
  --findings "$rtl_job/findings.txt" -o "$rtl_job/in/ref.v" "$@" > "$rtl_job/ref.log" 2>&1 \
  || { tail -20 "$rtl_job/ref.log"; exit 2; }

# EQUIV_GOLDEN names a netlist that stands for the RTL as the golden, with
# the reference's macro boxes and no synthesis hints: a patched layout
# against the reference netlist of its patch
golden_name=RTL
if [ -n "${EQUIV_GOLDEN:-}" ]; then
  python3 - "$EQUIV_GOLDEN" "$rtl_job/in/ref.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"^\s*output\s*(\[\d+:\d+\]\s*)?scan_out\s*;\n", "", text, flags=re.M)
text = re.sub(r"\bscan_out\[(\d+)\]", r"scan_out_unused_\1", text)
declared = sorted(set(re.findall(r"scan_out_unused_\d+", text)))
text = text.replace(";\n", ";\n" + "".join(f"  wire {name};\n" for name in declared), 1) if declared else text
open(sys.argv[2], "w").write(text)
EOF
  golden_name=$(basename "$EQUIV_GOLDEN")
fi

# ----------------------------------------------------------------------------
# Netlist without register copies against the RTL
# ----------------------------------------------------------------------------

if [ -n "${EQUIV_GOLDEN:-}" ]; then
  mkdir -p "$rtl_job/in/stages"
else
  cp -r "$stages" "$rtl_job/in/stages"
fi
if [ -z "$single" ]; then
  cp "$netlist" "$rtl_job/in/net.v"
  status=0
  run_job "$rtl_job" tools/equiv.yaml 1800 "$golden_name" "$(basename "$netlist")" || status=$?
  [ "$status" -eq 0 ] && echo "equivalence: pass, $netlist equals the $golden_name"
  exit "$status"
fi

cp "$single" "$rtl_job/in/net.v"
status=0
run_job "$rtl_job" tools/equiv.yaml 1200 "$golden_name" "$(basename "$single")" || status=$?
[ "$status" -eq 0 ] || exit "$status"

# ----------------------------------------------------------------------------
# Netlist with register copies against the one without
# ----------------------------------------------------------------------------

# Every copy and its source are mapped to the source of the single netlist,
# as hints that the job proves
copy_job=$real/copies
mkdir -p "$copy_job/in/alike"
cp "$netlist" "$copy_job/in/net.v"
cp "$single" "$copy_job/in/single.v"
cp "$rtl_job/in/ref.v.boxes" "$copy_job/in/"

grep -oE '^ *[A-Za-z_][A-Za-z0-9_]* +\\?[^ ]+_clone[0-9]+ +\(' "$netlist" \
  | awk '{ sub(/^\\/, "", $2); print $2 }' > "$copy_job/copies.txt" || true
copies=$(wc -l < "$copy_job/copies.txt")
{
  echo "# Register copies of the layout, each equal to its source"
  index=0
  while read -r copy; do
    echo "word c$index = A:@q:$copy"
    echo "word s$index = B:@q:${copy%_clone*}"
    echo "map c$index = s$index"
    index=$((index + 1))
  done < "$copy_job/copies.txt"
  while read -r source; do
    echo "word c$index = A:@q:$source"
    echo "word s$index = B:@q:$source"
    echo "map c$index = s$index"
    index=$((index + 1))
  done < <(sed 's/_clone[0-9]*$//' "$copy_job/copies.txt" | sort -u)
} > "$copy_job/in/alike/hints.lec"

status=0
run_job "$copy_job" tools/equiv_copies.yaml 600 "$(basename "$netlist")" "$(basename "$single")" || status=$?
[ "$status" -eq 0 ] || exit "$status"

echo "equivalence: $copies register copies proved equal to their sources"
echo "equivalence: pass, $netlist equals the $golden_name, $(( $(date +%s) - start )) s"
