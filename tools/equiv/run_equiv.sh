#!/usr/bin/env bash
set -euo pipefail

# eqcheck refuses a path through a symbolic link, and build/ is one, so the
# job runs in the real folder. Its inputs must sit one folder below it.
work=$(readlink -f "$EQUIV_DIR")
mkdir -p "$work/in"
rm -f "$work"/in/* "$work"/{job.yaml,report.json,eqcheck.log,eqcheck.out,verdict}

# REFERENCE
options=(--top "$DESIGN" --remove-port "$SCAN_OUT" --threads "$THREADS")
for lib in $LIB_FILES; do
  options+=(--lib "$(readlink -f "$lib")")
done
for box in $BLACKBOXES; do
  options+=(--blackbox "$box")
done
for parameter in $PARAMETERS; do
  options+=(-G "$parameter")
done
gatesyn ref "${options[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST
env LAYOUT_DB="$LAYOUT_DB" NETLIST="$work/in/net.v" REMOVED_PORT="$SCAN_OUT" \
  laypnr -exit -no_splash -threads "$THREADS" tools/equiv/write_netlist.tcl \
  > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 1; }

# JOB
liberty=""
for lib in $LIB_FILES; do
  liberty="$liberty${liberty:+, }'$(readlink -f "$lib")'"
done
clocks=""
for clock in $CLOCKS; do
  clocks="$clocks${clocks:+, }'$clock'"
done
if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
  control_rule=off
else
  control_rule=on
fi
sed -e "s|@TOP@|$DESIGN|" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clocks|" \
  -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@SCAN_ENABLE@|$SCAN_ENABLE|" \
  -e "s|@HINTS@|$(readlink -f "$HINTS")|" -e "s|@WALL_S@|$WALL_S|" -e "s|@THREADS@|$THREADS|" \
  tools/equiv/job.yaml.in > "$work/job.yaml"

# PROOF
# Only exit 0 passes. A run that stops at the budget, or any other end,
# fails, and the outer timeout catches a run that ignores the budget.
status=0
( cd "$work" && timeout $((WALL_S + 300)) eqcheck --config job.yaml ) > "$work/eqcheck.out" 2>&1 || status=$?
verdict=$(grep -h "Verdict:" "$work/eqcheck.out" | tail -1 | sed 's/.*\] //')
echo "$DESIGN: ${verdict:-no verdict, exit $status}"
if [ "$status" -ne 0 ]; then
  tail -20 "$work/eqcheck.out"
  exit 1
fi
echo "$verdict" > "$work/verdict"
