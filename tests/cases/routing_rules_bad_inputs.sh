#!/usr/bin/env bash
set -u

level=${1:-dqm_slice}
good=${2:-build/$level/6_final.odb}
scratch=${SCRATCH:-build/checks/routing_rules_bad_inputs/$level}
check_script=${CHECK:-scripts/check_routing_rules.py}
mkdir -p "$scratch"
failed=0

check() {
  openroad -no_init -no_splash -python "$check_script" "$level" "$1" >"$2" 2>&1
}

elsewhere() {
  local figure
  figure=$(sed -n 's/^FAIL clock wire above the leaf stage .*, \([0-9.]*\) um elsewhere .*/\1/p' "$1")
  echo "${figure:-0}"
}

open_tracks() {
  sed -n 's/^reserved M[0-9] tracks open: \([0-9]*\) of .*/\1/p' "$1"
}

miss() {
  echo "FAIL routing_rules_bad_inputs $level: $*"
  failed=1
}

# GOOD DATABASE
check "$good" "$scratch/good.log"
verdict=$(grep "routing_rules $level: " "$scratch/good.log")
if [ -z "$verdict" ]; then
  echo "FAIL routing_rules_bad_inputs $level: no verdict from the check on $good (see $scratch/good.log)"
  exit 1
fi
echo "good: $verdict"
if ! grep -Eq "signal wire on them 0\.00 um and 0 via boxes$" <<<"$verdict"; then
  miss "the good database $good already has signal wire on reserved tracks"
fi
if grep -Eq "^FAIL [0-9]+ of [0-9]+ reserved M[0-9] tracks open" "$scratch/good.log"; then
  miss "the good database $good already has too few reserved tracks open"
fi
before=$(elsewhere "$scratch/good.log")
open_before=$(open_tracks "$scratch/good.log")

# CLOCK NET ON M4
if ! openroad -no_init -no_splash -python tests/cases/clock_net_on_m4.py "$level" "$good" \
    "$scratch/clock_net_on_m4.odb" >"$scratch/clock_net_on_m4.make.log" 2>&1; then
  miss "could not make the database with a clock net on M4 (see $scratch/clock_net_on_m4.make.log)"
else
  made=$(grep '^clock_net_on_m4: ' "$scratch/clock_net_on_m4.make.log")
  net=$(awk '{print $2}' <<<"$made")
  copied=$(awk '{print $3}' <<<"$made")
  echo "$made"
  check "$scratch/clock_net_on_m4.odb" "$scratch/clock_net_on_m4.log"
  status=$?
  after=$(elsewhere "$scratch/clock_net_on_m4.log")
  grep "^FAIL clock wire above the leaf stage" "$scratch/clock_net_on_m4.log"
  grep -F "  $net: " "$scratch/clock_net_on_m4.log"
  if [ "$status" -eq 0 ]; then
    miss "the check passed a clock net above the leaf stage with a run on M4"
  elif ! grep -Fq "  $net: " "$scratch/clock_net_on_m4.log"; then
    miss "the check did not name $net among the nets off the clock layers"
  elif ! awk -v before="$before" -v after="$after" -v copied="$copied" \
      'BEGIN { exit !(after - before > 0.99 * copied) }'; then
    miss "off-layer clock wire rose from $before to $after um, not by the $copied um copied onto M4"
  else
    echo "clock net on M4: off-layer clock wire $before -> $after um, check exit $status"
  fi
fi

# SIGNAL WIRE ON A RESERVED TRACK
if ! openroad -no_init -no_splash -python tests/cases/signal_on_reserved_track.py "$level" "$good" \
    "$scratch/signal_on_reserved_track.odb" >"$scratch/signal_on_reserved_track.make.log" 2>&1; then
  miss "could not make the database with a signal wire on a reserved track (see $scratch/signal_on_reserved_track.make.log)"
else
  made=$(grep '^signal_on_reserved_track: ' "$scratch/signal_on_reserved_track.make.log")
  net=$(awk '{print $2}' <<<"$made")
  echo "$made"
  check "$scratch/signal_on_reserved_track.odb" "$scratch/signal_on_reserved_track.log"
  status=$?
  fault=$(grep "^FAIL signal wire on reserved" "$scratch/signal_on_reserved_track.log")
  echo "$fault"
  if [ "$status" -eq 0 ]; then
    miss "the check passed a signal wire on a reserved track"
  elif ! grep -Fq "first $net at" <<<"$fault"; then
    miss "the check did not name $net on a reserved track"
  else
    echo "signal wire on a reserved track: check exit $status"
  fi
fi

# SUPPLY STRAP ON A RESERVED TRACK
# The top must leave every reserved track open, so one strap fails it. The slice may take all but
# the tracks that the top routes on, so its case covers every reserved track.
count=$([ "$level" = dqm ] && echo 1 || echo all)
if ! openroad -no_init -no_splash -python tests/cases/supply_on_reserved_track.py "$level" "$good" \
    "$scratch/supply_on_reserved_track.odb" "$count" >"$scratch/supply_on_reserved_track.make.log" 2>&1; then
  miss "could not make the database with a supply strap on a reserved track (see $scratch/supply_on_reserved_track.make.log)"
else
  grep '^supply_on_reserved_track: ' "$scratch/supply_on_reserved_track.make.log"
  check "$scratch/supply_on_reserved_track.odb" "$scratch/supply_on_reserved_track.log"
  status=$?
  fault=$(grep -E "^FAIL [0-9]+ of [0-9]+ reserved M[0-9] tracks open" "$scratch/supply_on_reserved_track.log")
  open_after=$(open_tracks "$scratch/supply_on_reserved_track.log")
  echo "$fault"
  if [ "$status" -eq 0 ]; then
    miss "the check passed a supply strap on a reserved track"
  elif [ -z "$fault" ] || [ -z "$open_after" ] || [ "$open_after" -ge "${open_before:-0}" ]; then
    miss "the check did not count the supply strap: reserved tracks open ${open_before:-?} before, ${open_after:-?} after"
  else
    echo "supply strap on a reserved track: open reserved tracks $open_before -> $open_after, check exit $status"
  fi
fi

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "PASS routing_rules_bad_inputs $level: all three bad databases fail the check, the good one has no signal wire on reserved tracks and enough of them open"
