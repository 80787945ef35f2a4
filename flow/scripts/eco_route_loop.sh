#!/bin/bash
# route of the timing ECO's round 2
# The first attempt routes the changed nets and those whose wires lie over
# their pins. If it stops with DRT-1231 (a pin that no change touched, found
# without an access point), the second attempt takes the wires off every
# signal net, keeps the clock nets' wires and the guides, and routes the
# whole block again: on r14 and r17 a further attempt at each stopped pin
# only stopped at another scan pin, about 50 minutes each.
# usage: eco_route_loop.sh "openroad command" openroad_exe scripts_dir results_dir log_dir
set -u
openroad_cmd=$1
openroad_exe=$2
scripts=$3
results=$4
logs=$5

stopped=$results/5_4_eco_stopped_pins.txt
: > "$stopped"
for attempt in 1 2; do
  $openroad_exe -python -exit "$scripts/eco_clear_pins.py" "$results/5_4_eco_sized.odb" \
    "$results/5_4_eco_cleared.odb" "$stopped" > "$logs/5_4_eco_clear.log" 2>&1 || exit 1
  grep eco_clear_pins "$logs/5_4_eco_clear.log"
  if $openroad_cmd "$scripts/eco_route_run.tcl" > "$logs/5_4_eco_route.log" 2>&1; then
    exit 0
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$logs/5_4_eco_route.log" | tail -n 1)
  if [ -z "$pin" ] || grep -qxF "$pin" "$stopped"; then
    echo "eco_route_loop: attempt $attempt stopped, and not on a new DRT-1231 pin"
    exit 1
  fi
  echo "eco_route_loop: attempt $attempt stopped with DRT-1231 on $pin; the next attempt routes every signal net"
  echo "$pin" >> "$stopped"
  echo "*" >> "$stopped"
done
exit 1
