#!/usr/bin/env bash
# ============================================================================
# offset_rule.sh                      eqcheck, aqm_normalize against a release
# ============================================================================
# offset_rule.sh                      eqcheck, aqm_normalize against a release
#
# Exit 0 only on a proof, 1 on a difference and 2 on any other end.
set -euo pipefail
trap 'echo "offset rule: FAIL, stopped at line $LINENO of tools/offset_rule.sh"; exit 2' ERR

bad=""
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
commit=$1
work=$2

top=aqm_normalize
budget=600

fail() {
  echo "offset rule: FAIL, $*"
  exit 2
}

# eqcheck refuses paths through links and inputs in its working folder
real=$(realpath -m "$work")
rm -rf "$real"
mkdir -p "$real/release" "$real/in"
start=$(date +%s)

cells=$(tclsh <<< 'source flow/settings.tcl; puts [join [lsearch -all -inline -not -regexp $lib_files fakeram] " "]')

# ----------------------------------------------------------------------------
# Release unit
# ----------------------------------------------------------------------------

git rev-parse --verify --quiet "$commit^{commit}" > /dev/null \
  || fail "commit $commit is not in this repository"
git archive "$commit" rtl/$top.sv rtl/aqm_clock_gate.sv | tar -x -C "$real/release"

timeout $budget gatesyn ref --top $top $(printf -- '--lib %s ' $cells) --findings "$real/findings.txt" \
  -o "$real/in/ref.v" "$real/release/rtl/$top.sv" "$real/release/rtl/aqm_clock_gate.sv" \
  > "$real/ref.log" 2>&1 || { tail -20 "$real/ref.log"; fail "no reference of $commit, see $real/ref.log"; }

# ----------------------------------------------------------------------------
# Unit of the RTL
# ----------------------------------------------------------------------------

# The wrong rule moves the base limit from 12 to 13
clip=rtl/aqm_offset_clip.sv
if [ -n "$bad" ]; then
  clip=$real/aqm_offset_clip.sv
  sed "s/8'd12/8'd13/" rtl/aqm_offset_clip.sv > "$clip"
  if cmp -s rtl/aqm_offset_clip.sv "$clip"; then
    fail "no limit of 12 to change in rtl/aqm_offset_clip.sv"
  fi
fi

timeout $budget taskset -c 0-3 gatesyn tools/synth_model.tcl $top "$real/in/net.v" "$real/in/stages" \
  rtl/$top.sv "$clip" rtl/aqm_clock_gate.sv \
  > "$real/synth.log" 2>&1 || { tail -20 "$real/synth.log"; fail "synthesis failed, see $real/synth.log"; }

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

liberty=$(printf "'%s', " $cells)
sed -e '/^#/d' -e "s|@LIBERTY@|[${liberty%, }]|" -e "s|@TOP@|$top|g" -e "s|@BUDGET@|$budget|" \
  tools/offset_rule.yaml > "$real/job.yaml"

status=0
(cd "$real" && timeout $((budget + 120)) taskset -c 0-3 eqcheck --config job.yaml > run.log 2>&1) \
  || status=$?

# A pass needs the report too, register by register and every point proved
verdict=$(python3 - "$real/report.json" "$commit" "$status" "$(( $(date +%s) - start ))" <<'PYTHON'
import json
import sys

path, commit, status, seconds = sys.argv[1:]
try:
    report = json.load(open(path))
except (OSError, ValueError):
    print(f"offset rule: FAIL, eqcheck exit {status} and no report")
    sys.exit(2)

comparison = report.get("comparison", {})
diagnosis = report.get("diagnosis", {})
proved = comparison.get("compare_points_compared", 0)
points = comparison.get("compare_points_comparable", 0)
stores = report.get("counted", {}).get("stores", [0, 0])
undecided = diagnosis.get("undecided", 0) + sum(
    design["compare_points"]["open"] + design["compare_points"]["broken"]
    for design in report.get("designs", []))
paired = "register by register" in report.get("claim", "")

if (status == "0" and report.get("verdict") == "EQUIVALENT" and report.get("exit_code") == 0
        and paired and points > 0 and proved == points and undecided == 0
        and stores[0] == stores[1] > 0):
    print(f"offset rule: PASS, aqm_normalize of the RTL equals that of {commit}, "
          f"{proved} of {points} compare points proved, {stores[0]} state elements paired by name, "
          f"{seconds} s")
    sys.exit(0)

if report.get("verdict") == "NOT-EQUIVALENT":
    first = comparison["differences"][0]["candidate"] if comparison.get("differences") else "unnamed"
    print(f"offset rule: FAIL, aqm_normalize of the RTL differs from that of {commit} "
          f"at {diagnosis.get('failing_found', 0)} points (first {first}), eqcheck exit {status}")
    sys.exit(1)

print(f"offset rule: FAIL, aqm_normalize of the RTL against that of {commit}: "
      f"{report.get('verdict', 'no verdict').lower()}, eqcheck exit {status}, "
      f"{proved} of {points} compare points proved, {undecided} undecided")
sys.exit(2)
PYTHON
) || status=$?

if [ "$status" -ne 0 ]; then
  grep -h "Found difference\|diagnosis: points\|Verdict" "$real/run.log" | cut -c1-300 | tail -4 || true
  echo "see $real/run.log"
fi
echo "$verdict"
exit "$status"
