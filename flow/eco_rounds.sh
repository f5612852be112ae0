#!/bin/bash
# Usage: eco_rounds.sh ROUNDS LOG_FOLDER OPENROAD_COMMAND...
set -u
rounds=$1
logs=$2
shift 2
openroad=("$@")

# The logs lie in the build folder of the flow that runs, 1.1's or a grade's.
build=$(dirname "$logs")

stage() {
  local name=$1
  shift
  if ! env "$@" "${openroad[@]}" flow/eco.tcl > "$logs/$name.log" 2>&1; then
    tail -40 "$logs/$name.log"
    exit 1
  fi
  grep '^eco:' "$logs/$name.log" | sed "s/^/$name /"
}

# ROUNDS
# Each round times the functional mode, then the shift mode, on an
# extraction of the database in front of it. The first round also trims
# the tree. The stage ends once both modes meet on the same extraction.
input=10_route
for round in $(seq 1 "$rounds"); do
  trim=0
  if [ "$round" -eq 1 ]; then
    trim=1
  fi
  func=11_eco_${round}_func
  output=11_eco_$round
  stage ${output}_extract ECO_STEP=extract ECO_INPUT=$input ECO_OUTPUT=$input
  stage ${func} ECO_STEP=repair ECO_MODE=func ECO_TRIM=$trim ECO_ROUND=$round ECO_INPUT=$input ECO_OUTPUT=$func
  if [ -e $build/$func.met ]; then
    for corner in slow fast; do
      cp $build/${input}_$corner.spef $build/${func}_$corner.spef
    done
  else
    stage ${func}_extract ECO_STEP=extract ECO_INPUT=$func ECO_OUTPUT=$func
  fi
  stage ${output}_shift ECO_STEP=repair ECO_MODE=shift ECO_TRIM=0 ECO_ROUND=$round ECO_INPUT=$func ECO_OUTPUT=$output
  if [ -e $build/$func.met ] && [ -e $build/$output.met ]; then
    cp $build/$output.odb $build/11_eco.odb
    echo "eco: met in round $round"
    exit 0
  fi
  input=$output
done
echo "eco: setup, hold or clock slew still open after $rounds rounds"
exit 1
