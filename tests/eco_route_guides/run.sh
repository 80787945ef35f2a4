#!/bin/bash
# Test of the ECO route's guide keeping (flow/scripts/eco_route.tcl) on
# the flow's small example design gcd, routed by ORFS in a folder of its
# own: after eco_route has routed five nets, and once the saved database is
# read back, no net that kept its wires may be without guides. The same
# route with eco_restore_guides turned off (the bad input) must leave such
# nets. Each route takes about 20 minutes on 2 threads.
# usage: run.sh work_folder
set -eu
here=$(cd "$(dirname "$0")" && pwd)
work=$1
flow=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
make -C "$flow" DESIGN_CONFIG="$flow/designs/asap7/gcd/config.mk" WORK_HOME="$work" NUM_CORES=2 route > "$work/gcd_flow.log" 2>&1
db=$work/results/asap7/gcd/base/5_route.odb
status=0
for case in good bad; do
  unset NO_RESTORE
  if [ "$case" = bad ]; then export NO_RESTORE=1; fi
  TEST_DIR=$work DB_IN=$db DB_OUT=$work/$case.odb ECO_ROUTE_TCL=$here/../../flow/scripts/eco_route.tcl \
    openroad -threads 2 -exit "$here/route_five_nets.tcl" > "$work/$case.log" 2>&1
  line=$(DB_OUT=$work/$case.odb openroad -exit "$here/read_back.tcl" 2>&1 | grep "read back:" || true)
  unguided=$(echo "$line" | sed -n 's/.*unguided \([0-9]*\)$/\1/p')
  echo "eco_route_guides $case: ${line:-no read-back line}"
  if [ -z "$unguided" ]; then
    status=1
  elif [ "$case" = good ] && [ "$unguided" != 0 ]; then
    status=1
  elif [ "$case" = bad ] && [ "$unguided" = 0 ]; then
    echo "eco_route_guides: the bad input passed"
    status=1
  fi
done
if [ $status = 0 ]; then echo "eco_route_guides: PASS"; else echo "eco_route_guides: FAIL"; fi
exit $status
