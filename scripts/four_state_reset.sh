#!/usr/bin/env bash
# Four-state reset check in Icarus: four_state_reset.sh rtl | netlist NETLIST [CELL_MODELS...]
set -u -o pipefail

work=${FOUR_STATE_WORK:-build/checks/four_state}
timeout_s=${FOUR_STATE_TIMEOUT:-3600}
bench=tests/four_state/four_state_tb.sv
models=(tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv)
here=$(dirname "$0")

verdict() {
  echo "FOUR STATE $1"
  exit "$2"
}

mode=${1:-}
netlist=
case $mode in
  rtl)
    label=rtl
    mkdir -p "$work/$label"
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
      || verdict "ERROR: cannot read the RTL list from design.json" 2
    root_clock=dut.u_root_gate.gated_clk
    root_enable=dut.u_root_gate.enable
    ;;
  netlist)
    netlist=${2:-}
    [ -f "$netlist" ] || verdict "ERROR: netlist '$netlist' does not exist" 2
    label=netlist
    mkdir -p "$work/$label"
    sources=("$netlist")
    root_gate=$(grep -o -E '^\s*ICG\w+\s+\\?\S*u_root_gate\S*' "$netlist" | awk '{print $2}')
    [ "$(echo "$root_gate" | grep -c .)" = 1 ] || verdict "ERROR: no single root gate (u_root_gate) in $netlist" 2
    root_clock="dut.$root_gate .GCLK"
    root_enable="dut.$root_gate .ENA"
    ;;
  *)
    echo "usage: $0 rtl | netlist NETLIST [CELL_MODELS...]"
    verdict "ERROR: no mode given" 2
    ;;
esac
run_dir=$work/$label

# Cell models: those given, else the kit's, renamed for each threshold flavour
if [ "$mode" = netlist ] && [ $# -gt 2 ]; then
  cells=("${@:3}")
else
  cells=("$run_dir/cells.v")
  python3 "$here/asap7_cells.py" "$run_dir/cells.v" ${netlist:+"$netlist"} \
    || verdict "ERROR: cannot write the kit's cell models" 2
fi

printf '`define ROOT_GATE_CLOCK %s\n`define ROOT_GATE_ENABLE %s\n' "$root_clock" "$root_enable" > "$run_dir/four_state_paths.svh"

# Icarus has no concurrent assertions; -gsupported-assertions leaves them out and keeps the immediate ones.
if ! timeout "$timeout_s" iverilog -g2012 -gsupported-assertions -I "$run_dir" -s four_state_tb -o "$run_dir/four_state.vvp" \
    "$bench" "${sources[@]}" "${models[@]}" "${cells[@]}" > "$run_dir/compile.log" 2>&1; then
  grep -E 'error|assert|Abort|sorry' "$run_dir/compile.log" | grep -v -E 'constant selects|ifnone' | head -n 30
  verdict "ERROR: iverilog cannot compile the $label (see $run_dir/compile.log)" 2
fi

# Runs from X: both resets together with the root gate free, the same with the gate held closed until the
# resets assert, and the reference reset ended before the core reset
failed=0
for run in together gate_closed_start reference_first; do
  log=$run_dir/$run.log
  plusarg=()
  [ "$run" != together ] && plusarg=("+$run")
  timeout "$timeout_s" vvp -n "$run_dir/four_state.vvp" "${plusarg[@]}" > "$log" 2>&1
  code=$?
  [ $code = 124 ] && verdict "ERROR: $label run $run timed out after $timeout_s s" 2
  result=$(grep -E '^FOUR STATE (PASS|FAIL)' "$log" | tail -n 1)
  grep -E '^FOUR STATE ERROR|^four_state:' "$log" | head -n 12 | sed "s/^/$run: /"
  if [ $code != 0 ] || [ -z "$result" ]; then
    verdict "ERROR: $label run $run ended without a verdict (see $log)" 2
  fi
  echo "$run: $result"
  [[ $result == "FOUR STATE PASS"* ]] || failed=1
done

[ $failed = 0 ] || verdict "FAIL: control outputs unknown or reset misbehaving on the $label" 1
verdict "PASS: no control output unknown after reset on the $label in any of the three runs" 0
