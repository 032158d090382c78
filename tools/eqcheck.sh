#!/bin/bash
set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the resolved build folder with the inputs one level down
work=$(readlink -f "$BUILD_DIR")/equivalence
rm -rf "$work"
mkdir -p "$work/in"

# INPUTS
# The stages of synthesis only guide the search, so stale ones cost time and never a false pass
if [ -d "$BUILD_DIR/synth/stages" ]; then
  cp -r "$BUILD_DIR/synth/stages" "$work/in/stages"
fi
NETLIST_DIR=$work/in laypnr -exit -no_splash -threads "$THREADS" flow/write_netlist.tcl
gatesyn tools/eqcheck_ref.tcl "$work" "$@"

# CHECK
# Exit 0 is a proof; 1 is a difference and 2 no answer within the budget, and both fail
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence: eqcheck exit $status, report in $work/report.json"
exit $status
