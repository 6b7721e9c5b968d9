#!/bin/bash
# ECO rounds on the routed database
# Each round repairs on parasitics extracted from its input's wires and routes again in detail. A
# second round judges the first one's new wires: in full-05b the first round's clones, placed on the old
# wires' parasitics, read 126.7 ps of setup miss once routed.
set -euo pipefail
openroad_cmd="openroad -exit -no_init -threads $FLOW_THREADS"
logs=$FLOW_DIR/logs
input=$FLOW_DIR/5_2_route.odb

# A run that ends part way, with the session or the machine, starts again where it stopped. Each round's
# key hashes the stage's stamp (the routed database, the scripts and the settings, flow/flow.mk), the
# round's number and the previous round's key; a round's global-route database and its routed database
# are kept when their key file, written once each is complete, holds the same key.
key=$(sha256sum < "$FLOW_DIR/stamps/eco.sum" | cut -c1-64)

for round in $(seq 1 "$ECO_ROUNDS"); do
  export ECO_ROUND=$round
  export ECO_INPUT=$input
  export ECO_SPEF=$FLOW_DIR/5_3_eco_${round}_before.spef
  export ECO_GLOBAL_ROUTE=$FLOW_DIR/5_3_eco_${round}_grt.odb
  export ECO_CLEAR_PINS=$FLOW_DIR/reports/eco_${round}_clear_pins.txt
  export ECO_VIOLATIONS=$FLOW_DIR/reports/eco_${round}_violations.rpt
  export ECO_ANTENNA=$FLOW_DIR/reports/eco_${round}_antenna.rpt
  export ECO_OUTPUT=$FLOW_DIR/5_3_eco_${round}.odb
  key=$(echo "$key round $round" | sha256sum | cut -c1-64)
  if [ -f "$ECO_OUTPUT" ] && [ "$(cat "$ECO_OUTPUT.key" 2>/dev/null)" = "$key" ]; then
    echo "eco round $round: kept from a run on the same inputs"
    input=$ECO_OUTPUT
    continue
  fi
  rm -f "$ECO_OUTPUT" "$ECO_OUTPUT.key"
  if [ -f "$ECO_GLOBAL_ROUTE" ] && [ "$(cat "$ECO_GLOBAL_ROUTE.key" 2>/dev/null)" = "$key" ]; then
    echo "eco round $round: repair kept from a run on the same inputs"
  else
    rm -f "$ECO_CLEAR_PINS" "$ECO_GLOBAL_ROUTE" "$ECO_GLOBAL_ROUTE.key"

    echo "eco round $round: extraction"
    $openroad_cmd flow/eco_extract.tcl > "$logs/eco_extract_$round.log" 2>&1
    # A later round that stops in its repair leaves the last routed round as the result. A third round over
    # full-05b's database stopped there with RSZ-0074 (runs/eco-02.rst).
    echo "eco round $round: repair"
    if ! $openroad_cmd flow/eco.tcl > "$logs/eco_$round.log" 2>&1; then
      tail -n 5 "$logs/eco_$round.log"
      if [ "$round" -eq 1 ]; then
        exit 1
      fi
      echo "eco round $round: repair stopped, round $((round - 1)) is the result"
      break
    fi
    grep -h "FLW-009[12]\|FLW-0146" "$logs/eco_$round.log"
    echo "$key" > "$ECO_GLOBAL_ROUTE.key"
  fi

  # The route takes up every signal wire and routes the round's global routes again. With the unchanged
  # wires kept, the router stopped with DRT-1231 at pins far from any change in every first attempt at
  # this size (full-02 and full-05 in runs/eco-01.rst, full-05b in runs/eco-02.rst, full-06's first
  # round), and every retry with the named pins' nets taken up as well stopped again at new pins (twice
  # in full-05b's round, twice in full-06's, 42 and 44 minutes a retry; runs/full-06.rst).
  echo "eco round $round: detailed route"
  export ECO_ROUTE_ALL=1
  if ! $openroad_cmd flow/eco_route.tcl > "$logs/eco_route_$round.log" 2>&1; then
    tail -n 20 "$logs/eco_route_$round.log"
    exit 1
  fi
  grep -h "FLW-0071" "$logs/eco_route_$round.log"
  echo "$key" > "$ECO_OUTPUT.key"
  input=$ECO_OUTPUT
done

cp --reflink=auto "$input" "$FLOW_DIR/5_3_eco.odb"
