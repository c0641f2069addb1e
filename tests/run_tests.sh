#!/bin/bash
# usage: tests/run_tests.sh [model|compare|r4|r10 [DEPTH]|switch|lane [DEPTH]|latency|gaps|all], or tests/run_tests.sh scan LEVEL NETLIST, or
# tests/run_tests.sh scan top TOP_NETLIST LANE_NETLIST SWITCH_NETLIST
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
build=build/tests
threads=4
mkdir -p "$build"

# RTL files in the order of the top's design description; the sensor stub gives way to the bench's model
rtl_files() {
  if [ -f design.json ]; then
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  else
    echo rtl/fom_pkg.sv
    ls rtl/*.sv | grep -v -e rtl/fom_pkg.sv
  fi | grep -v fom_tvsensor.sv
}

bench_files="tb/fom_tvsensor_model.sv tb/fom_tb_pkg.sv tb/fom_tb_source.sv tb/fom_tb_ahb.sv tb/fom_tb_framer.sv tb/fom_tb.sv"
models="tests/models/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv sim/fakeregfile_32x46.sv"

# the bench is compiled unoptimized, because gcc takes 7 to 9 minutes to
# optimize its initial process (one function of about 150,000 lines); a
# workload run then takes 45 s instead of 5 s
compile_flags="-MAKEFLAGS OPT_FAST=-O0"

# bench build with the package of a given queue depth
build_bench() {
  local depth=$1
  local directory=$build/depth$depth
  mkdir -p "$directory"
  sed -E "s/(localparam int QUEUE_DEPTH = )[0-9]+;/\1$depth;/" rtl/fom_pkg.sv > "$directory/fom_pkg.sv"
  if ! grep -q "QUEUE_DEPTH = $depth;" "$directory/fom_pkg.sv"; then
    echo "FAIL: QUEUE_DEPTH not found in rtl/fom_pkg.sv"
    exit 1
  fi
  local files
  files=$(rtl_files | sed "s|^rtl/fom_pkg.sv$|$directory/fom_pkg.sv|")
  # --assert evaluates the rtl's assertions, such as those behind the sensor's multicycle paths
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module fom_tb \
    +define+FOM_RTL_PROBES -Mdir "$directory/obj" -j $threads $compile_flags $files $models $bench_files > "$directory/build.log" 2>&1 || {
    tail -20 "$directory/build.log"
    echo "FAIL: bench build at depth $depth"
    exit 1
  }
}

# a run listed in tests/pending is a known miss: its failure is reported and
# does not fail the suite, and a pass of a listed run fails it, so the list
# shrinks as the design is fixed
listed() {
  grep -q "^$1 " tests/pending 2>/dev/null
}

# one bench run; passes only when its last line is BENCH PASS
run_bench() {
  local depth=$1
  shift
  local name
  name=$(echo "$*" | tr -d '+' | tr ' =' '_-')
  local log=$build/depth$depth/$name.log
  local start=$SECONDS
  "$build/depth$depth/obj/Vfom_tb" "$@" +period_ns=1.0 > "$log" 2>&1 || true
  # the simulator's own report lines begin with "- "
  local key="r10:depth$depth:$(echo "$*" | tr -d '+')"
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    grep -m 5 "BENCH FAIL\|%Error" "$log" || tail -n 5 "$log"
    # a listed miss is a bench failure; an assertion or a simulator error is never one
    if listed "$key" && ! grep -q "%Error" "$log"; then
      echo "known miss: $key ($((SECONDS - start)) s, $log), listed in tests/pending"
      return 0
    fi
    echo "FAIL: depth $depth $* ($((SECONDS - start)) s, $log)"
    return 1
  fi
  if listed "$key"; then
    echo "FAIL: $key passes but is listed in tests/pending; remove its row"
    return 1
  fi
  echo "pass: depth $depth $* ($((SECONDS - start)) s)"
}

model() {
  python3 model/fom_model.py --self-test
}

# the first delivered rounds of the workload against the model
compare() {
  build_bench 25
  local log=$build/depth25/compare.log
  "$build/depth25/obj/Vfom_tb" +test=workload +dump_rounds=120 +period_ns=1.0 > "$log" 2>&1 || true
  python3 model/fom_model.py tests/cases/workload_start.json > "$build/depth25/model.txt"
  python3 tests/compare_rounds.py "$build/depth25/model.txt" "$log" 120
}

r4() {
  local directory=$build/r4
  mkdir -p "$directory"
  # the sensor model measures setup and hold in ns, and Icarus gives a file
  # without a timescale one of seconds
  iverilog -g2012 -c <(echo "+timescale+1ns/1ps") -o "$directory/reset_x.vvp" -s fom_reset_x_tb $(rtl_files) $models tb/fom_tvsensor_model.sv \
    tests/fom_reset_x_tb.sv > "$directory/build.log" 2>&1 || {
    tail -20 "$directory/build.log"
    echo "FAIL: Icarus build"
    exit 1
  }
  vvp -n "$directory/reset_x.vvp" > "$directory/run.log" 2>&1 || true
  tail -n 3 "$directory/run.log"
  if grep -q "^ERROR" "$directory/run.log"; then
    grep -m 3 "^ERROR" "$directory/run.log"
    echo "FAIL: R4 four-state reset simulation reports $(grep -c "^ERROR" "$directory/run.log") errors"
    return 1
  fi
  grep -q "RESET X PASS" "$directory/run.log" || {
    echo "FAIL: R4 four-state reset simulation"
    return 1
  }
}

r10() {
  local status=0
  for depth in ${1:-12 25 32}; do
    build_bench $depth
    run_bench $depth +test=workload || status=1
    run_bench $depth +test=deskew || status=1
    run_bench $depth +test=swap_cases || status=1
    run_bench $depth +test=reset_check || status=1
    run_bench $depth +test=reset_swap || status=1
    run_bench $depth +test=bus_reset_pass || status=1
    run_bench $depth +test=bus_reset_short || status=1
    run_bench $depth +test=strobe_cut_swap || status=1
    run_bench $depth +test=omf_error || status=1
    # the relock waits for the next multiframe, about eight minutes, and the lock unit has no depth parameter
    if [ "$depth" = 25 ]; then
      run_bench $depth +test=omf_error +omf_relock || status=1
    fi
  done
  return $status
}

# switch bench runs kept out of sign-off, because a failing run there would void the coverage and mutant checks of
# every other run
switch_misses() {
  local directory=$build/switch
  mkdir -p "$directory"
  local files
  files=$(python3 -c 'import json; print("\n".join(json.load(open("designs/switch.json"))["files"]))')
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module fom_switch_tb \
    -Mdir "$directory/obj" -j $threads $compile_flags $files $models tb/fom_tb_pkg.sv tb/fom_switch_tb.sv \
    > "$directory/build.log" 2>&1 || {
    tail -20 "$directory/build.log"
    echo "FAIL: switch bench build"
    return 1
  }
  local status=0
  for test in strobe_swap; do
    local log=$directory/$test.log
    "$directory/obj/Vfom_switch_tb" +test=$test > "$log" 2>&1 || true
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
      if listed "switch:test=$test"; then
        echo "FAIL: switch:test=$test passes but is listed in tests/pending; remove its row"
        status=1
      else
        echo "pass: switch test=$test"
      fi
    elif listed "switch:test=$test" && ! grep -q "%Error" "$log"; then
      grep -m 3 "BENCH FAIL" "$log" || true
      echo "known miss: switch:test=$test ($log), listed in tests/pending"
    else
      grep -m 5 "BENCH FAIL\|%Error" "$log" || tail -n 5 "$log"
      echo "FAIL: switch test=$test ($log)"
      status=1
    fi
  done
  return $status
}

# the lane bench's reload orders at each queue depth, where a bank holds ten (12), five (25) or four slots (32); its
# run test=lane feeds two blocks a cycle and fills a queue of 12 rounds before its read rounds end
lane() {
  local status=0
  for depth in ${1:-12 25 32}; do
    local directory=$build/lane$depth
    mkdir -p "$directory"
    sed -E "s/(localparam int QUEUE_DEPTH = )[0-9]+;/\1$depth;/" rtl/fom_pkg.sv > "$directory/fom_pkg.sv"
    local files
    files=$(python3 -c 'import json; print("\n".join(json.load(open("designs/lane.json"))["files"]))' \
      | sed "s|^rtl/fom_pkg.sv$|$directory/fom_pkg.sv|")
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module fom_lane_tb \
      -Mdir "$directory/obj" -j $threads $compile_flags $files $models tb/fom_tb_pkg.sv tb/fom_lane_tb.sv \
      > "$directory/build.log" 2>&1 || {
      tail -20 "$directory/build.log"
      echo "FAIL: lane bench build at depth $depth"
      status=1
      continue
    }
    local log=$directory/orders.log
    "$directory/obj/Vfom_lane_tb" +test=orders +period_ns=1.0 > "$log" 2>&1 || true
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
      echo "pass: lane depth $depth test=orders"
    else
      grep -m 5 "BENCH FAIL\|%Error" "$log" || tail -n 5 "$log"
      echo "FAIL: lane depth $depth test=orders ($log)"
      status=1
    fi
  done
  return $status
}

# map read to framer port, measured on the workload against the specification's 16 cycles
latency() {
  local directory=$build/latency
  mkdir -p "$directory"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module fom_latency_tb \
    -Mdir "$directory/obj" -j $threads $compile_flags $(rtl_files) $models $bench_files tests/fom_latency_tb.sv > "$directory/build.log" 2>&1 || {
    tail -20 "$directory/build.log"
    echo "FAIL: latency bench build"
    return 1
  }
  "$directory/obj/Vfom_latency_tb" +test=workload +period_ns=1.0 > "$directory/run.log" 2>&1 || true
  grep "^LATENCY" "$directory/run.log" || tail -n 5 "$directory/run.log"
  grep -q "^LATENCY PASS" "$directory/run.log" || {
    echo "FAIL: map read to port latency"
    return 1
  }
}

# scan shift through every chain of a netlist with stitched chains; the top
# takes the lane and switch netlists after its own, and the sensor stub
scan() {
  local level=$1
  shift
  local netlists=("$@")
  local directory=$build/scan/$level
  for netlist in "${netlists[@]}"; do
    if [ ! -f "$netlist" ]; then
      echo "FAIL: netlist $netlist not found"
      return 1
    fi
  done
  local black_boxes=()
  local limit=1800
  # the top simulates four lanes and the switch, 22 minutes on placed netlists
  if [ "$level" = top ]; then
    black_boxes=(rtl/fom_tvsensor.sv)
    limit=3600
  fi
  rm -rf "$directory"
  mkdir -p "$directory"
  python3 tests/scan_shift.py "$level" "$directory" "${netlists[@]}" || {
    echo "FAIL: scan chains of ${netlists[*]}"
    return 1
  }
  iverilog -g2012 -o "$directory/scan_shift.vvp" -s scan_shift_tb "$directory/scan_shift_tb.v" "$directory/cells.v" \
    sim/fakeregfile_128x64.sv sim/fakeregfile_32x46.sv "${black_boxes[@]}" "${netlists[@]}" > "$directory/build.log" 2>&1 || {
    grep -v "sorry: ifnone" "$directory/build.log" | tail -20
    echo "FAIL: Icarus build of ${netlists[*]}"
    return 1
  }
  local start=$SECONDS
  local status=0
  timeout $limit vvp -n "$directory/scan_shift.vvp" > "$directory/run.log" 2>&1 || status=$?
  grep "SCAN SHIFT" "$directory/run.log" | tail -n 21 || true
  if [ $status -eq 124 ]; then
    echo "FAIL: scan shift of ${netlists[0]} timed out after $limit s"
    return 1
  fi
  grep -q "^SCAN SHIFT PASS" "$directory/run.log" || {
    echo "FAIL: scan shift of ${netlists[0]}"
    return 1
  }
  echo "scan shift of ${netlists[0]} took $((SECONDS - start)) s"
}

# the short edge gap check on two drawn layouts: the bad one must fail with a
# miss under each of the five rules it breaks, the good one, each gap at its
# rule, must pass
gaps() {
  local directory=$build/gaps
  local python=${PYTHON_EXE:-python3}
  rm -rf "$directory"
  mkdir -p "$directory"
  "$python" tests/short_edge_cases.py "$directory" > "$directory/cases.log" 2>&1 || {
    cat "$directory/cases.log"
    echo "FAIL: short edge cases not drawn"
    return 1
  }
  local status=0
  "$python" flow/short_edge_gaps.py "$directory/bad.gds" gaps > "$directory/bad.log" 2>&1 || status=$?
  if [ $status -ne 1 ] || ! grep -q "^short edge gaps: 5 under the rule" "$directory/bad.log"; then
    cat "$directory/bad.log"
    echo "FAIL: the check did not find the bad layout's five gaps (exit $status)"
    return 1
  fi
  local rule
  for rule in M2.S.2 M2.S.6 M3.S.3 M3.S.4-5 M8.S.2; do
    grep -q "^$rule: 1 gaps under the rule" "$directory/bad.log" || {
      cat "$directory/bad.log"
      echo "FAIL: the check did not report $rule on the bad layout"
      return 1
    }
  done
  "$python" flow/short_edge_gaps.py "$directory/good.gds" gaps > "$directory/good.log" 2>&1 || {
    cat "$directory/good.log"
    echo "FAIL: the check failed the good layout"
    return 1
  }
  grep -q "^short edge gaps met" "$directory/good.log" || {
    cat "$directory/good.log"
    echo "FAIL: no verdict on the good layout"
    return 1
  }
  echo "SHORT EDGE GAPS TEST PASS: the bad layout fails under M2.S.2 M2.S.6 M3.S.3 M3.S.4-5 M8.S.2, the good one passes"
}

target=${1:-all}
case $target in
  model) model ;;
  compare) compare ;;
  r4) r4 ;;
  r10) r10 "${2:-}" ;;
  switch) switch_misses ;;
  lane) lane "${2:-}" ;;
  latency) latency ;;
  gaps) gaps ;;
  scan) scan "${2:?level}" "${3:?netlist}" "${@:4}" ;;
  all)
    status=0
    model || status=1
    r4 || status=1
    compare || status=1
    r10 || status=1
    switch_misses || status=1
    lane || status=1
    latency || status=1
    gaps || status=1
    exit $status
    ;;
  *)
    echo "usage: $0 [model|compare|r4|r10 [DEPTH]|switch|lane [DEPTH]|latency|gaps|all], or $0 scan LEVEL NETLIST, or"
    echo "       $0 scan top TOP_NETLIST LANE_NETLIST SWITCH_NETLIST"
    exit 2
    ;;
esac
