#!/bin/bash
# route of an ECO's changed nets, in sessions of their own
# The first attempt routes the changed nets and those whose wires lie over
# their pins. If it stops with DRT-1231 (a pin that no change touched, found
# without an access point), the second attempt takes the wires off every
# signal net, keeps the clock nets' wires and the guides, and routes the
# whole block again: on r14 and r17 a further attempt at each stopped pin
# only stopped at another scan pin, about 50 minutes each. With
# UOC_ROUTE_WHOLE=1 the whole block is routed from the first attempt. A
# first attempt that ends with routing violations (FLW-0127,
# eco_route_run.tcl) is followed by the same whole-block attempt; the last
# attempt's database goes on even with violations, for sign-off to report.
# The files are UOC_ROUTE_STEM (5_4_eco by default) with _sized.odb in and
# .odb out.
# usage: eco_route_loop.sh "openroad command" openroad_exe scripts_dir results_dir log_dir
set -u
openroad_cmd=$1
openroad_exe=$2
scripts=$3
results=$4
logs=$5
export UOC_ROUTE_STEM=${UOC_ROUTE_STEM:-5_4_eco}
stem=$UOC_ROUTE_STEM

stopped=$results/${stem}_stopped_pins.txt
: > "$stopped"
last=2
if [ "${UOC_ROUTE_WHOLE:-0}" = 1 ]; then
  echo "*" >> "$stopped"
  last=1
fi
for attempt in $(seq 1 $last); do
  $openroad_exe -python -exit "$scripts/eco_clear_pins.py" "$results/${stem}_sized.odb" \
    "$results/${stem}_cleared.odb" "$stopped" > "$logs/${stem}_clear.log" 2>&1 || exit 1
  grep eco_clear_pins "$logs/${stem}_clear.log"
  if [ "$attempt" = "$last" ]; then
    export UOC_ROUTE_LAST_ATTEMPT=1
  fi
  if $openroad_cmd "$scripts/eco_route_run.tcl" > "$logs/${stem}_route.log" 2>&1; then
    exit 0
  fi
  if [ "$attempt" != "$last" ] && grep -q 'FLW-0127' "$logs/${stem}_route.log"; then
    cp "$logs/${stem}_route.log" "$logs/${stem}_route_attempt$attempt.log"
    echo "eco_route_loop: attempt $attempt left routing violations; the next attempt routes every signal net"
    echo "*" >> "$stopped"
    continue
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$logs/${stem}_route.log" | tail -n 1)
  if [ -z "$pin" ] || [ "$attempt" = "$last" ] || grep -qxF "$pin" "$stopped"; then
    echo "eco_route_loop: attempt $attempt stopped, see ${stem}_route.log"
    exit 1
  fi
  echo "eco_route_loop: attempt $attempt stopped with DRT-1231 on $pin; the next attempt routes every signal net"
  echo "$pin" >> "$stopped"
  echo "*" >> "$stopped"
done
exit 1
