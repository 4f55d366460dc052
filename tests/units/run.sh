#!/bin/sh
# Runs the unit testbenches from the repository root. SIM_RUN is the simulator command of the
# tool include (tools/tools.mk); the clock-gate cell takes its model from the kit.
set -e
sim=${SIM_RUN:?"SIM_RUN must name the simulator command, as the tool include sets it"}
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
failed=0

run() {
  bench=$1
  shift
  if $sim "$@" tests/units/$bench.sv --top $bench 2>&1 | tail -n 1 | grep -q "BENCH PASS"; then
    echo "PASS $bench"
  else
    echo "FAIL $bench"
    failed=1
  fi
}

run slice_ecc_tb rtl/slice_ecc_encode.sv rtl/slice_ecc_decode.sv
run qm_sram_tb rtl/macros/fakeregfile_128x64.sv rtl/qm_sram_128x64.sv
run qm_wrappers_tb -v "$cells" rtl/qm_clock_gate.sv rtl/qm_sync.sv
run slice_free_list_tb rtl/slice_free_list.sv
run slice_counters_tb -v "$cells" rtl/qm_pkg.sv rtl/qm_clock_gate.sv rtl/slice_counters.sv
run slice_registers_tb rtl/slice_registers.sv
exit $failed
