#!/bin/bash
# Retired with flow/retired/leaf_split.tcl: the leaf stage of flow/flow.mk at 2a8c93c, outside the build and CI.
# It ran from the repository root as flow/leaf.sh and called flow/leaf_split.tcl there.
# Leaf stage: extraction, the split (flow/leaf_split.tcl) and the detailed route of its global routes with
# every other wire kept (flow/eco_route.tcl, ECO_ROUTE_ALL=0)
# With the unchanged wires kept, the router can stop with DRT-1231 at a pin far from any change (full-13's
# first attempt: u_ctx_pipe.entry_data[469]_reg/D, 87 um from the nearest copy). flow/eco_route.tcl then
# adds the named pins to LEAF_CLEAR_PINS, and the next attempt takes up their nets too, up to
# LEAF_ROUTE_ATTEMPTS attempts.
set -euo pipefail
openroad_cmd="openroad -exit -no_init -threads $FLOW_THREADS"
logs=$FLOW_DIR/logs
global_route=$FLOW_DIR/5_3_leaf_grt.odb
rm -f "$global_route" "$LEAF_OUTPUT" "$FLOW_DIR/reports/leaf_clear_pins.txt"

ECO_INPUT=$LEAF_INPUT ECO_SPEF=$FLOW_DIR/5_3_leaf_before.spef $openroad_cmd flow/eco_extract.tcl > "$logs/leaf_extract.log" 2>&1
LEAF_SPEF=$FLOW_DIR/5_3_leaf_before.spef LEAF_GLOBAL_ROUTE=$global_route $openroad_cmd flow/leaf_split.tcl > "$logs/leaf.log" 2>&1 \
  || { tail -n 20 "$logs/leaf.log"; exit 1; }
grep -h "FLW-018[1-6]" "$logs/leaf.log"
if [ ! -f "$global_route" ]; then
  cp --reflink=auto "$LEAF_INPUT" "$LEAF_OUTPUT"
  exit 0
fi

export ECO_GLOBAL_ROUTE=$global_route
export ECO_CLEAR_PINS=$FLOW_DIR/reports/leaf_clear_pins.txt
export ECO_VIOLATIONS=$FLOW_DIR/reports/leaf_violations.rpt
export ECO_ANTENNA=$FLOW_DIR/reports/leaf_antenna.rpt
export ECO_OUTPUT=$LEAF_OUTPUT
export ECO_ROUTE_ALL=0
for attempt in $(seq 1 "$LEAF_ROUTE_ATTEMPTS"); do
  echo "leaf: detailed route, attempt $attempt"
  if $openroad_cmd flow/eco_route.tcl > "$logs/leaf_route_$attempt.log" 2>&1; then
    grep -h "FLW-0071\|FLW-0099" "$logs/leaf_route_$attempt.log"
    exit 0
  fi
  if ! grep -q "FLW-0143" "$logs/leaf_route_$attempt.log"; then
    tail -n 20 "$logs/leaf_route_$attempt.log"
    exit 1
  fi
  grep -h "FLW-0143" "$logs/leaf_route_$attempt.log"
done
echo "leaf: the detailed route stopped with DRT-1231 in each of $LEAF_ROUTE_ATTEMPTS attempts"
exit 1
