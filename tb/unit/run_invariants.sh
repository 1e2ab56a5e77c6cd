#!/usr/bin/env bash
# Top-level bench with the unit invariants bound in, built and run in Verilator

set -u
cd "$(dirname "$0")/../.."
out=build/invariants
mkdir -p "$out"
failures=0

# Build the bench with the invariants against one RTL file list
build() {
  local name=$1 list=$2
  echo "build $name"
  mkdir -p "$out/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module komatiite_mrg_tb \
      -Mdir "$out/$name/obj" -o bench tb/models/*.sv -f "$list" tb/komatiite_mrg_tb.sv tb/unit/invariants.sv \
      > "$out/$name/build.log" 2>&1; then
    echo "  build failed, see $out/$name/build.log"
    failures=$((failures + 1))
    return 1
  fi
}

# Run one bench run. It must pass, or fail on the named check.
run() {
  local name=$1 expected=$2 log=$3
  shift 3
  echo "run $log $*"
  "$out/$name/obj/bench" "$@" +period_ns=0.83333 > "$out/$name/$log.log" 2>&1
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$out/$name/$log.log" | tail -1)
  if [ "$expected" = "PASS" ]; then
    echo "  ${verdict:-no verdict}"
    [ "$verdict" = "BENCH PASS" ] || failures=$((failures + 1))
  elif grep -q "^BENCH FAIL: .*$expected" "$out/$name/$log.log"; then
    echo "  $(grep -m1 "^BENCH FAIL: .*$expected" "$out/$name/$log.log")"
  else
    echo "  ${verdict:-no verdict}, expected a report of $expected"
    failures=$((failures + 1))
  fi
}

# Copy the RTL with one line changed, and fail if the line is gone
faulty_copy() {
  local name=$1 file=$2 pattern=$3 replacement=$4
  rm -rf "$out/$name/rtl"
  mkdir -p "$out/$name/rtl"
  cp rtl/*.sv "$out/$name/rtl/"
  sed "s#^rtl/#$out/$name/rtl/#" rtl/files.f > "$out/$name/files.f"
  sed -i "s/$pattern/$replacement/" "$out/$name/rtl/$file"
  if cmp -s "rtl/$file" "$out/$name/rtl/$file"; then
    echo "  rtl/$file no longer holds the line that $name changes"
    failures=$((failures + 1))
    return 1
  fi
}

# Every run of the bench on the RTL as it is
if build rtl rtl/files.f; then
  while read -r args; do
    # shellcheck disable=SC2086
    run rtl PASS "$(echo "$args" | sed 's/^+test=//; s/ .*//')" $args
  done < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
fi

# Each check must report a unit that breaks its invariant: a reader done that
# lands in every slot, a launch queue that never pops, and an aborted trailer
# that reports no frame done
if faulty_copy reader_done mrg_sequencer.sv \
    "if (reader_done_valid\[r\] \&\& (reader_done_slot\[2\*r +: 2\] == 2'(s)) \&\& busy\[s\] \&\& !bist_state)" \
    "if (1'b1)" && build reader_done "$out/reader_done/files.f"; then
  run reader_done u_sequencer_checks workload +test=workload
fi
if faulty_copy queue_pop mrg_list_out.sv "assign queue_pop = send_trailer;" "assign queue_pop = 1'b0;" \
    && build queue_pop "$out/queue_pop/files.f"; then
  run queue_pop u_list_out_checks workload +test=workload
fi
if faulty_copy abort_done mrg_list_out.sv "frame_done_valid <= send_trailer | send_abort;" \
    "frame_done_valid <= send_trailer;" && build abort_done "$out/abort_done/files.f"; then
  run abort_done u_frame_done_checks bist +test=bist
fi

if [ "$failures" -eq 0 ]; then
  echo "INVARIANTS PASS"
else
  echo "INVARIANTS FAIL ($failures)"
  exit 1
fi
