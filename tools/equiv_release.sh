#!/usr/bin/env bash
# ============================================================================
# equiv_release.sh                    eqcheck of the RTL against a release
# ============================================================================
# equiv_release.sh COMMIT TOP WORK
#
# Proves the RTL equal to that of an earlier release whose SRAM wrappers
# had no clock gate, in two parts. The SRAM wrappers of the release, given
# the scan_en port of today's and leaving it unread, stand in for today's,
# and that RTL is proved against the release's at the top. Each of today's
# wrappers, with scan_en held low, is proved against the release's wrapper
# with that port, with the SRAM's model inside both, so that the registers
# of the SRAM's array keep one name on both sides. Exit 0 only on a proof
# of every part, 1 on a difference and 2 on any other end.
set -euo pipefail
trap 'exit 2' ERR

commit=$1
top=$2
work=$3

real=$(realpath -m "$work")
rm -rf "$real"
mkdir -p "$real"
start=$(date +%s)

libraries=$(tclsh <<< 'source flow/settings.tcl; puts [join $lib_files " "]')
cells=$(tclsh <<< 'source flow/settings.tcl; puts [join [lsearch -all -inline -not -regexp $lib_files fakeram] " "]')

# ----------------------------------------------------------------------------
# Release sources
# ----------------------------------------------------------------------------

git rev-parse --verify --quiet "$commit^{commit}" > /dev/null \
  || { echo "equivalence: FAIL, commit $commit is not in this repository"; exit 2; }
mkdir -p "$real/release"
git archive "$commit" rtl tb/models | tar -x -C "$real/release"

wrappers=$(cd "$real/release/rtl" && ls aqm_sram_*.sv)
[ -n "$wrappers" ] || { echo "equivalence: FAIL, the release has no SRAM wrapper"; exit 2; }

# Today's RTL with the release's wrappers, which take scan_en and leave it
# unread
mkdir -p "$real/shimmed"
cp rtl/*.sv "$real/shimmed/"
for wrapper in $wrappers; do
  sed 's/^\(  input  logic        clk,\)$/\1\n  input  logic        scan_en,/' \
    "$real/release/rtl/$wrapper" > "$real/shimmed/$wrapper"
  grep -q "input  logic        scan_en," "$real/shimmed/$wrapper" \
    || { echo "equivalence: FAIL, no scan_en port could be added to $wrapper"; exit 2; }
done

# ----------------------------------------------------------------------------
# One job
# ----------------------------------------------------------------------------

# run_job FOLDER GOLDEN_TOP CANDIDATE_TOP BUDGET LIBRARIES EXTRA: the golden
# and candidate are in FOLDER/in. The job is pinned to four CPUs.
run_job() {
  local folder=$1 golden_top=$2 candidate_top=$3 budget=$4 libs=$5 extra=$6
  local liberty status=0
  liberty=$(printf "'%s', " $libs)
  sed -e '/^#/d' -e "s|@LIBERTY@|[${liberty%, }]|" -e "s|@GOLDEN_TOP@|$golden_top|" \
      -e "s|@CANDIDATE_TOP@|$candidate_top|" -e "s|@BUDGET@|$budget|" -e "s|@EXTRA@|$extra|" \
      tools/equiv_release.yaml > "$folder/job.yaml"
  (cd "$folder" && timeout $((budget + 120)) taskset -c 0-3 eqcheck --config job.yaml > run.log 2>&1) \
    || status=$?
  if [ "$status" -eq 0 ]; then
    python3 - "$folder/report.json" "$golden_top" "$candidate_top" <<'PYTHON' || status=2
import json
import sys

path, golden, candidate = sys.argv[1:]
report = json.load(open(path))
comparison = report["comparison"]
proved = comparison["compare_points_compared"]
points = comparison["compare_points_comparable"]
print(f"equivalence: release {golden} against {candidate}: {report['verdict'].lower()}, "
      f"{proved} of {points} compare points proved, {report['resources']['wall_s']:.0f} s")
if report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0 or proved != points or points == 0:
    sys.exit(1)
PYTHON
  fi
  if [ "$status" -ne 0 ]; then
    grep -h "Found difference\|Verdict" "$folder/run.log" | cut -c1-300 | tail -4 || tail -5 "$folder/run.log"
    echo "equivalence: FAIL, release $golden_top against $candidate_top, eqcheck exit $status, see $folder/run.log"
  fi
  case $status in
    0|1) return "$status" ;;
    *)   return 2 ;;
  esac
}

# ----------------------------------------------------------------------------
# Top level with the release's wrappers
# ----------------------------------------------------------------------------

top_job=$real/top
mkdir -p "$top_job/in"
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libraries) -o "$top_job/in/ref.v" \
  "$real"/release/rtl/*.sv > "$top_job/ref.log" 2>&1 || { tail -20 "$top_job/ref.log"; exit 2; }
BUILD_DIR="$real/shimmed_build" SYNTH_RTL_DIR="$real/shimmed" gatesyn tools/synth.tcl \
  > "$top_job/synth.log" 2>&1 || { tail -20 "$top_job/synth.log"; exit 2; }
cp "$real/shimmed_build/synth/$top.v" "$top_job/in/net.v"
cp -r "$real/shimmed_build/synth/stages" "$top_job/in/stages"
status=0
run_job "$top_job" "$top" "$top" 1800 "$libraries" \
  "constants: {scan_en: 0}\nhints: ['in/stages']" || status=$?
[ "$status" -eq 0 ] || exit "$status"

# ----------------------------------------------------------------------------
# Each wrapper with its SRAM model
# ----------------------------------------------------------------------------

for wrapper in $wrappers; do
  module=${wrapper%.sv}
  macro=$(grep -oE '^  fakeram[A-Za-z0-9_]+' "$real/release/rtl/$wrapper" | tr -d ' ')
  model=$real/release/tb/models/$macro.v
  [ -f "$model" ] || { echo "equivalence: FAIL, no model of $macro in the release"; exit 2; }
  job=$real/$module
  mkdir -p "$job/in"
  gatesyn ref --top "$module" $(printf -- '--lib %s ' $cells) -o "$job/in/ref.v" \
    "$real/shimmed/$wrapper" "$model" > "$job/ref.log" 2>&1 || { tail -20 "$job/ref.log"; exit 2; }
  gatesyn tools/synth_model.tcl "$module" "$job/in/net.v" "$job/in/stages" \
    "rtl/$wrapper" rtl/aqm_clock_gate.sv "tb/models/$macro.v" \
    > "$job/synth.log" 2>&1 || { tail -20 "$job/synth.log"; exit 2; }
  status=0
  run_job "$job" "$module" "$module" 3600 "$cells" "constants: {scan_en: 0}\nhints: ['in/stages']" || status=$?
  [ "$status" -eq 0 ] || exit "$status"
done

echo "equivalence: pass, the RTL equals that of commit $commit with scan_en low, $(( $(date +%s) - start )) s"
