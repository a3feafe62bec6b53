#!/usr/bin/env bash
# The ECO's held route (eco/held_route.tcl) in up to six passes. Each stops at 8 iterations, ahead of the router's
# late iterations, which took 9 minutes each on a few stubborn markers. If kept nets are at its markers, they join
# the list and the next pass routes again from the edited DEF; the sixth pass runs to its end.
# Usage: held_route.sh NAME EDITED_DEF NETS, with BUILD set, ROUTE_OPENROAD the command that runs a script and
# PYTHON the interpreter.
set -euo pipefail
name=$1
edited=$2
nets=$3
held=$BUILD/eco/held
mkdir -p "$held" "$BUILD/logs"
rm -f "$held/${name}"_route_*.txt "$held/${name}_patches.txt" "$held/${name}"_release_*.txt "$held/${name}_routed.def" "$held/${name}_routed.def.nets"
cp "$nets" "$held/${name}_route_1.txt"
"$PYTHON" eco/held_patches.py "$edited" "$held/${name}_patches.txt"
for pass in 1 2 3 4 5 6; do
  end_iter=8
  [ "$pass" -lt 6 ] || end_iter=0
  log=$BUILD/logs/${name}_scratch_$pass.log
  echo "${name}_scratch_$pass: $log"
  start=$(date +%s)
  if ! HELD_NAME=$name HELD_DEF=$edited HELD_NETS=$held/${name}_route_$pass.txt HELD_PATCHES=$held/${name}_patches.txt HELD_END_ITER=$end_iter \
      HELD_ROUTED=$held/${name}_routed.def HELD_RELEASE=$held/${name}_release_$pass.txt \
      $ROUTE_OPENROAD eco/held_route.tcl > "$log" 2>&1; then
    tail -n 30 "$log"
    exit 1
  fi
  echo "${name}_scratch_$pass: done in $(( $(date +%s) - start )) s"
  if [ -f "$held/${name}_routed.def" ]; then
    exit 0
  fi
  echo "${name}_scratch_$pass: $(wc -l < "$held/${name}_release_$pass.txt") kept nets at markers join the list"
  cat "$held/${name}_route_$pass.txt" "$held/${name}_release_$pass.txt" > "$held/${name}_route_$((pass + 1)).txt"
done
echo "held_route: no routed DEF after six passes" >&2
exit 1
