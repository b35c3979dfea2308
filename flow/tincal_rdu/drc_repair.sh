#!/bin/bash
# Tincal-RDU top, repair of the detailed route's last violations (make top-drc-repair)
#
# Usage: drc_repair.sh RESULTS REPORTS LOGS
#
# Runs between the detailed route (5_2_route.odb) and the filler cells. With
# no violation in the router's last report (5_route_drc.rpt) it changes
# nothing. Otherwise it keeps the route as 5_2_route_unrepaired.odb and its
# report as 5_route_drc_unrepaired.rpt, and routes again in sessions of its
# own (flow/tincal_rdu/drc_repair.tcl), each from the unrepaired database,
# until a session ends: a session that stops on a pin without an access
# point (DRT-1231, which the router can give on a routed database for a net
# it was not asked to touch) is run again with that pin's net taken off
# too, at most four times. The repaired route replaces 5_2_route.odb and
# its report 5_route_drc.rpt. A repair that already ran on this route (the
# unrepaired copy newer than the global route) is not run again.
set -euo pipefail
results=$1
reports=$2
logs=$3
report=$reports/5_route_drc.rpt
test -f "$results/5_2_route.odb" || { echo "DRC repair: no $results/5_2_route.odb"; exit 1; }
test -f "$report" || { echo "DRC repair: no router report $report"; exit 1; }
if [ "$results/5_2_route_unrepaired.odb" -nt "$results/5_1_grt.odb" ]; then
  echo "DRC repair: already run on this route, $(grep -c '^violation type' "$report" || true) violations left"
  exit 0
fi
count=$(grep -c '^violation type' "$report" || true)
if [ "$count" -eq 0 ]; then
  echo "DRC repair: the detailed route left no violation"
  exit 0
fi
echo "DRC repair: $count violations left by the detailed route"
cp -p "$results/5_2_route.odb" "$results/5_2_route_unrepaired.odb.part"
cp -p "$report" "$reports/5_route_drc_unrepaired.rpt"
mv "$results/5_2_route_unrepaired.odb.part" "$results/5_2_route_unrepaired.odb"
pins_file=$results/drc_repair_pins.txt
: > "$pins_file"
for attempt in 1 2 3 4 5; do
  log_stem=5_2_repair_$attempt
  if make --no-print-directory top-drc-repair-session DRC_REPAIR_LOG=$log_stem; then
    cp "$reports/5_2_repair_drc.rpt" "$report"
    echo "DRC repair: $(grep -c '^violation type' "$report" || true) violations after attempt $attempt"
    exit 0
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$logs/$log_stem.log" | head -1)
  if [ -z "$pin" ]; then
    echo "DRC repair: attempt $attempt failed, see $logs/$log_stem.log"
    exit 1
  fi
  echo "DRC repair: attempt $attempt stopped on $pin without an access point"
  echo "$pin" >> "$pins_file"
done
echo "DRC repair: no attempt ended"
exit 1
