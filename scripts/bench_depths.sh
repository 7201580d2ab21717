#!/usr/bin/env bash
# The top-level bench at the other allowed flit buffer depths
#
#   scripts/bench_depths.sh [--cores N] [--out DIR]
#
# The sign-off command builds the bench at the planned depth. Its build
# command is repeated here with FLIT_BUFFER_DEPTH defined to 2 and to 4, and
# each build runs the tests below, which must end in BENCH PASS. The workload
# run stays at the planned depth, whose throughput the goal is set for.
set -euo pipefail

cores=2
out=build/bench_depths
while [ $# -gt 0 ]; do
  case "$1" in
    --cores) cores=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: scripts/bench_depths.sh [--cores N] [--out DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "BENCH DEPTHS FAIL: $*"
  exit 1
}

depths=(2 4)
runs=(
  "+test=write_read +seed=12"
  "+test=mixed,net_reset +seed=13"
  "+test=tags,slots"
  "+test=reset_in_write,reset_in_ack"
  "+test=reg_reset,reg_reset_ctrl +seed=14"
)

case "$out" in
  build/?*) ;;
  *) fail "--out $out is not a folder under build/" ;;
esac
[ -f design.json ] || fail "run from the project's root, where design.json is"
rm -rf "$out"
mkdir -p "$out"
root=$(pwd)

# The bench at the planned depth, built and run as the sign-off command does
signoff_out=build/signoff/kenyaite_noc.bench_depths
if ! signoff run signoff/kenyaite_noc.toml --only design,bench -j "$cores" --out "$signoff_out" > "$out/signoff.log" 2>&1; then
  grep -E "^(FAIL|SIGNOFF)" "$out/signoff.log" || tail -n 5 "$out/signoff.log"
  fail "the bench's own runs do not pass, see $out/signoff.log"
fi
grep -E "^PASS +bench" "$out/signoff.log" || fail "no bench verdict in $out/signoff.log"

build_cmd=$signoff_out/bench/build.log.cmd
run_cmd=$(ls "$signoff_out"/bench/run.*.log.cmd 2>/dev/null | head -n 1)
[ -f "$build_cmd" ] && [ -n "$run_cmd" ] || fail "no build or run command in $signoff_out/bench"
bench_obj=$(sed -n 's/.*--Mdir \([^ ]*\) .*/\1/p' "$build_cmd")
period=$(sed -n 's/.* \(+period_ns=[0-9.]*\)$/\1/p' "$run_cmd")
[ -n "$bench_obj" ] && [ -n "$period" ] || fail "cannot read the command lines in $signoff_out/bench"

failed=0
for depth in "${depths[@]}"; do
  obj=$root/$out/depth$depth/obj
  mkdir -p "$obj"

  # Build
  sed -e "s#--Mdir $bench_obj#--Mdir $obj#" -e "s# verilator # verilator -DFLIT_BUFFER_DEPTH=$depth #" "$build_cmd" \
    > "$out/depth$depth/build.log.cmd"
  grep -q -- "-DFLIT_BUFFER_DEPTH=$depth" "$out/depth$depth/build.log.cmd" || fail "cannot add the define to $build_cmd"
  if ! bash "$out/depth$depth/build.log.cmd" > "$out/depth$depth/build.log" 2>&1 \
      || ! make -s -C "$obj" -f Vbench.mk -j "$cores" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/depth$depth/make.log" 2>&1; then
    fail "the bench does not build at depth $depth, see $out/depth$depth"
  fi

  # Runs
  index=0
  for plusargs in "${runs[@]}"; do
    index=$((index + 1))
    log=$out/depth$depth/run$index.log
    echo "cd $root && $obj/bench +verilator+seed+1 $plusargs $period" > "$log.cmd"
    timeout 300 "$obj/bench" +verilator+seed+1 $plusargs $period > "$log" 2>&1 || true
    last=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
      echo "depth $depth, $plusargs: BENCH PASS ($(grep -m1 'l2_req credits per port' "$log"))"
    else
      echo "depth $depth, $plusargs: failed, see $log: $(grep -m1 -E 'ERROR|%Error' "$log")"
      failed=1
    fi
  done
done
[ $failed = 0 ] || fail "a run failed at another depth"
echo "BENCH DEPTHS PASS: ${#runs[@]} runs at each of the depths ${depths[*]}"
