#!/usr/bin/env bash
# ============================================================================
# equiv.sh                            eqcheck of a layout netlist against RTL
# ============================================================================
# equiv.sh TOP NETLIST STAGES WORK RTL..
set -euo pipefail

top=$1
netlist=$2
stages=$3
work=$4
shift 4

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below
real=$(realpath -m "$work")
rm -rf "$real"
mkdir -p "$real/in"
cp "$netlist" "$real/in/net.v"
cp -r "$stages" "$real/in/stages"

libraries=$(tclsh <<< 'source flow/settings.tcl; puts [join $lib_files " "]')

# Reference from the RTL, without the scan outputs that the layout stitches
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libraries) --remove-port scan_out \
  --findings "$real/findings.txt" -o "$real/in/ref.v" "$@" > "$real/ref.log" 2>&1 \
  || { tail -20 "$real/ref.log"; exit 1; }

liberty=$(printf "'%s', " $libraries)
sed -e "s|@LIBERTY@|[${liberty%, }]|" -e "s|@TOP@|$top|g" tools/equiv.yaml > "$real/job.yaml"

# Only exit 0 is a proof: 1 is a difference, 2 no answer
cd "$real"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL, eqcheck exit $status, see $real/run.log"
  exit 1
fi
echo "equivalence: pass, $netlist equals the RTL"
