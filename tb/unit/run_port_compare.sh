#!/usr/bin/env bash
# Outputs of the RTL against those of a reference revision, cycle by cycle on every bench run

set -u
cd "$(dirname "$0")/../.."
reference=${1:-main}
out=build/port_compare
mkdir -p "$out"
failures=0

# Build the bench with the port trace against one RTL file list
build() {
  local name=$1 list=$2
  echo "build $name"
  mkdir -p "$out/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module komatiite_mrg_tb \
      -Mdir "$out/$name/obj" -o bench tb/models/*.sv -f "$list" tb/komatiite_mrg_tb.sv tb/unit/port_trace.sv \
      > "$out/$name/build.log" 2>&1; then
    echo "  build failed, see $out/$name/build.log"
    failures=$((failures + 1))
    return 1
  fi
}

# Take the reference RTL out of git
rm -rf "$out/reference/rtl"
mkdir -p "$out/reference/rtl"
for file in $(git show "$reference:rtl/files.f"); do
  git show "$reference:$file" > "$out/reference/$file"
done
sed "s#^rtl/#$out/reference/rtl/#" <(git show "$reference:rtl/files.f") > "$out/reference/files.f"

build reference "$out/reference/files.f" || exit 1
build current rtl/files.f || exit 1

# Run each bench run on both and compare the traces
while read -r args; do
  name=$(echo "$args" | sed 's/^+test=//; s/ .*//')
  echo "run $name"
  for side in reference current; do
    # shellcheck disable=SC2086
    "$out/$side/obj/bench" $args +period_ns=0.83333 +port_trace="$out/$side/$name.trace" \
      > "$out/$side/$name.log" 2>&1
  done
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$out/current/$name.log" | tail -1)
  if [ ! -s "$out/current/$name.trace" ] || [ ! -s "$out/reference/$name.trace" ]; then
    echo "  no trace"
    failures=$((failures + 1))
  elif cmp -s "$out/reference/$name.trace" "$out/current/$name.trace"; then
    echo "  ${verdict:-no verdict}, $(wc -l < "$out/current/$name.trace") cycles equal"
    [ "$verdict" = "BENCH PASS" ] || failures=$((failures + 1))
  else
    echo "  ${verdict:-no verdict}, traces differ from cycle $(cmp "$out/reference/$name.trace" "$out/current/$name.trace" | awk '{print $NF}')"
    failures=$((failures + 1))
  fi
done < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

if [ "$failures" -eq 0 ]; then
  echo "PORT COMPARE PASS"
else
  echo "PORT COMPARE FAIL ($failures)"
  exit 1
fi
