#!/bin/sh
# Lint and simulate the front end on its own with Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_front"
mkdir -p "$build"
rtl="$root/rtl/abi_pkg.sv $root/rtl/abi_clock_gate.sv $root/macros/ICGx1_ASAP7_75t_R.sv \
  $root/rtl/abi_header_rx.sv $root/rtl/abi_transfer.sv $root/rtl/abi_parser.sv \
  $root/rtl/abi_dhcp_walker.sv $root/rtl/abi_front.sv"

verilator --lint-only -Wall --top-module abi_front "$root/tests/unit/front/front.vlt" $rtl

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal --top-module tb_front \
  --Mdir "$build/obj" -o tb_front "$root/tests/unit/front/front.vlt" $rtl "$root/tests/unit/front/tb_front.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/tb_front" | tee "$build/sim.log"
grep -q '^PASS$' "$build/sim.log"
