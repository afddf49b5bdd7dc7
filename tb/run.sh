#!/usr/bin/env bash
# Builds the testbench once and runs each test
set -u

root=$(cd "$(dirname "$0")/.." && pwd)

# Level: the released block or its four-way derivative, each in its own folder
level=${LEVEL:-gesso_abi}
case "$level" in
  gesso_abi)
    defines=()
    build=${BENCH_BUILD:-$root/build/bench}
    ;;
  gesso_abi_w4)
    defines=(-DGESSO_ABI_W4)
    build=${BENCH_BUILD:-$root/build/bench_w4}
    ;;
  *)
    echo "LEVEL must be gesso_abi or gesso_abi_w4, not $level"
    exit 1
    ;;
esac

period_ns=0.853333
tests=(workload dhcp nd arp_ip rate lease capacity ecc events reset_core reset_pkt_apb reset_min)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# Sources: the RTL (packages first), the macro models, the bench packages and top
rtl=("$root/rtl/abi_pkg.sv")
for file in "$root"/rtl/*_pkg.sv; do
  [ "$file" = "$root/rtl/abi_pkg.sv" ] || rtl+=("$file")
done
for file in "$root"/rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) rtl+=("$file") ;;
  esac
done
macros=()
for file in "$root"/macros/*.sv; do
  [ -e "$file" ] && macros+=("$file")
done
bench=("$root/tb/abi_tb_frames_pkg.sv" "$root/tb/abi_tb_model_pkg.sv" "$root/tb/gesso_abi_tb.sv")

mkdir -p "$build"
echo "building $level in $build"
if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module gesso_abi_tb -Mdir "$build/obj" -o gesso_abi_tb "${defines[@]}" \
    "${rtl[@]}" "${macros[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "build failed"
  exit 1
fi

# Runs from the project root, as the sign-off does
status=0
cd "$root"
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/gesso_abi_tb" +test="$test" +period_ns=$period_ns > "$build/$test.log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator's own closing lines start with a dash
  last=$(grep -v '^- ' "$build/$test.log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/$test.log"; then
    status=1
    printf '%-14s FAIL  %6.1f s  %s\n' "$test" "$seconds" "$(grep -c 'CHECK FAILED' "$build/$test.log") failed checks"
  else
    printf '%-14s pass  %6.1f s\n' "$test" "$seconds"
  fi
  grep '^FIGURE' "$build/$test.log" | sed 's/^/               /'
done
exit $status
