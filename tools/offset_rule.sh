#!/usr/bin/env bash
# ============================================================================
# offset_rule.sh                      eqcheck, offset word against a release
# ============================================================================
# offset_rule.sh [--bad] COMMIT WORK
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
# Cut at the offset word
# ----------------------------------------------------------------------------

# cut_unit SOURCE CUT NAME writes a copy of aqm_normalize.sv whose only
# output is the word {product_last, offsets} that enters the offset FIFO.
# The port side, from the FIFO's title to endmodule, is replaced by that
# output, and its sent-beat nets to the frame control become inputs.
cut_unit() {
  python3 - "$@" <<'PYTHON'
import hashlib
import re
import sys

source, cut, name = sys.argv[1:]

# Checksums of the text that the cut replaces. Any other port list or port
# side fails, because it could change the word on its way to the port, and
# it must be read before its checksum is added here.
PORT_LIST = "775f598f7c5f904dcccf78c0a33a5a824d7fc23744b73d15c12e75cedca570cc"
PORT_SIDES = {
    "fcaf69073c22ace4773bd3798eec07d2638b1ae630c6c6b52119b5d5e85445a0":
        ("head register", "beat_sent", "last_sent"),
    "44ae5f27e12873fc89d8f44a54af39dd3c2f495aa1d77bd82d810c3352d7ce3c":
        ("output entries", "beat_sent_last", "last_sent_last"),
}

CUT_PORT_LIST = """\
module aqm_normalize (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        p01_valid,
  input  logic        p01_frame_last,
  input  logic [6:0]  frame_width,
  input  logic [6:0]  frame_height,
  input  logic [23:0] reciprocal,
  input  logic [7:0]  strength,
  input  logic [3:0]  clip,
  input  logic        frame_sum_valid,
  input  logic [28:0] frame_sum,
  input  logic        map_write_idle,

  input  logic        read_accept,
  input  logic        read_data_valid,
  input  logic [63:0] read_data,

  input  logic        beat_seen,
  input  logic        last_seen,
  output logic [32:0] offset_word
);

  logic        read_request;
  logic [10:0] read_address;
  logic        busy;
  logic [10:0] next_address;
  logic [10:0] address_count;
  logic        idle;
  logic        frame_done;
"""

CUT_PORT_SIDE = """\
  // --------------------------------------------------------------------------
  // Offset word
  // --------------------------------------------------------------------------

  assign {beat} = beat_seen;
  assign {last} = last_seen;
  assign offset_word = {{product_last, offsets}};

endmodule
"""


def fail(message):
    print(f"offset rule: FAIL, cut of {name}: {message}")
    sys.exit(2)


def checksum(lines):
    return hashlib.sha256("".join(lines).encode()).hexdigest()


try:
    lines = open(source).read().splitlines(keepends=True)
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot be read ({error})")

# Port list
heads = [n for n, line in enumerate(lines) if line == "module aqm_normalize (\n"]
if len(heads) != 1:
    fail(f"{len(heads)} lines open module aqm_normalize, 1 expected")
first = heads[0]
closes = [n for n in range(first, len(lines)) if lines[n] == ");\n"]
if not closes:
    fail("the port list is not closed")
last = closes[0]
if checksum(lines[first:last + 1]) != PORT_LIST:
    fail(f"the port list (lines {first + 1} to {last + 1}) is not the one the cut was written for")

# Port side
titles = [n for n, line in enumerate(lines) if re.match(r"  // Offset FIFO\b", line)]
if len(titles) != 1:
    fail(f"{len(titles)} lines title the offset FIFO, 1 expected")
side = titles[0] - 1
if side <= last or not lines[side].startswith("  // ----"):
    fail(f"no ruled line above the offset FIFO's title at line {side + 2}")
known = PORT_SIDES.get(checksum(lines[side:]))
if known is None:
    fail(f"the port side (line {side + 1} to the end) is none of the forms the cut was written for")
form, beat, last_beat = known

text = "".join(lines[:first]) + CUT_PORT_LIST + "".join(lines[last + 1:side]) \
    + CUT_PORT_SIDE.format(beat=beat, last=last_beat)
open(cut, "w").write(text)
print(f"cut of {name}: port side with {form} replaced at line {side + 1}, {beat} and {last_beat} from the inputs")
PYTHON
}

# ----------------------------------------------------------------------------
# Release unit
# ----------------------------------------------------------------------------

git rev-parse --verify --quiet "$commit^{commit}" > /dev/null \
  || fail "commit $commit is not in this repository"
git archive "$commit" rtl/$top.sv rtl/aqm_clock_gate.sv | tar -x -C "$real/release"

cut_unit "$real/release/rtl/$top.sv" "$real/release_cut.sv" "$top.sv of $commit" || exit 2
release_sources="$real/release_cut.sv $real/release/rtl/aqm_clock_gate.sv"

# Release 1.4 and later clip in a unit of their own
if git cat-file -e "$commit:rtl/aqm_offset_clip.sv" 2> /dev/null; then
  git archive "$commit" rtl/aqm_offset_clip.sv | tar -x -C "$real/release"
  release_sources="$release_sources $real/release/rtl/aqm_offset_clip.sv"
fi

timeout $budget gatesyn ref --top $top $(printf -- '--lib %s ' $cells) --findings "$real/findings.txt" \
  -o "$real/in/ref.v" $release_sources \
  > "$real/ref.log" 2>&1 || { tail -20 "$real/ref.log"; fail "no reference of $commit, see $real/ref.log"; }

# ----------------------------------------------------------------------------
# Unit of the RTL
# ----------------------------------------------------------------------------

cut_unit rtl/$top.sv "$real/rtl_cut.sv" "rtl/$top.sv" || exit 2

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
  "$real/rtl_cut.sv" "$clip" rtl/aqm_clock_gate.sv \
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

# A pass needs the report too: registers paired one to one, the word's 33
# bits compared, every point proved and none skipped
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
counted = report.get("counted", {})
designs = report.get("designs", [])
proved = comparison.get("compare_points_compared", 0)
points = comparison.get("compare_points_comparable", 0)
stores = counted.get("stores", [0, 0])
undecided = diagnosis.get("undecided", 0) + sum(
    design["compare_points"]["open"] + design["compare_points"]["broken"] for design in designs)
skipped = sum(
    sum(design["compare_points"]["skipped"].values()) + design["compare_points"]["one_sided"]
    + design["free_variables"]["one_sided"] for design in designs)
dropped = (sum(counted.get("instances_dropped", [1])) + counted.get("sinks_let_off", 1)
           + any(counted.get("no_source_let_off", [True])))
paired = "register by register" in report.get("claim", "")

if (status == "0" and report.get("verdict") == "EQUIVALENT" and report.get("exit_code") == 0
        and paired and len(designs) == 2 and points > 0 and proved == points and undecided == 0
        and skipped == 0 and dropped == 0 and counted.get("outputs_compared") == 33
        and stores[0] == stores[1] > 0):
    print(f"offset rule: PASS, the offset word of the RTL equals that of {commit}, "
          f"{proved} of {points} compare points proved, {stores[0]} state elements paired by name, "
          f"{seconds} s")
    sys.exit(0)

if report.get("verdict") == "NOT-EQUIVALENT":
    first = comparison["differences"][0]["candidate"] if comparison.get("differences") else "unnamed"
    print(f"offset rule: FAIL, the offset word of the RTL differs from that of {commit} "
          f"at {diagnosis.get('failing_found', 0)} points (first {first}), eqcheck exit {status}, "
          f"{seconds} s")
    sys.exit(1)

print(f"offset rule: FAIL, the offset word of the RTL against that of {commit}: "
      f"{report.get('verdict', 'no verdict').lower()}, eqcheck exit {status}, "
      f"{proved} of {points} compare points proved, {undecided} undecided, {skipped} skipped, "
      f"{counted.get('outputs_compared', 0)} outputs compared, state elements {stores[0]} and {stores[1]}")
sys.exit(2)
PYTHON
) || status=$?

if [ "$status" -ne 0 ]; then
  grep -h "Found difference\|diagnosis: points\|Verdict" "$real/run.log" | cut -c1-300 | tail -4 || true
  echo "see $real/run.log"
fi
echo "$verdict"
exit "$status"
