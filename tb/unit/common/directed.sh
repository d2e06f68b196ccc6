#!/bin/bash
# Directed testbench with one planted fault
# usage: directed.sh BUILD TOP RTL_FILE SED_EDIT 'FAIL line the fault must raise' SOURCE...
cd "$(dirname "$0")/../../.." || exit 1
build=$1/$2
top=$2
target=$3
edit=$4
expected=$5
shift 5
mkdir -p "$build/planted"
# Includes come from the common folder and from the testbench's own, the last source
flags=(--binary --timing --timescale 1ns/1ps -Itb/unit/common -I"$(dirname "${!#}")" -Wno-fatal -Wno-lint -Wno-style
       --top-module "$top")
passed=0
failed=0

# Build and run the testbench, with the sources given or with the planted copy
run() {
  local name=$1
  shift
  echo "$top: building $name"
  if ! verilator "${flags[@]}" -Mdir "$build/$name" -o sim "$@" > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    return 1
  fi
  echo "$top: running $name"
  timeout 300 "$build/$name/sim" > "$build/$name.log" 2>&1
}

run sim "$@"
grep -E '^(pass|FAIL|  )' "$build/sim.log" 2> /dev/null
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" 2> /dev/null)
if [ -n "$line" ]; then
  passed=$(echo "$line" | cut -d' ' -f1)
  failed=$(echo "$line" | cut -d' ' -f3)
else
  echo "FAIL $top left no result line"
  failed=1
fi

# Plant the fault, which the named check must catch
planted=$build/planted/$(basename "$target")
sed "$edit" "$target" > "$planted"
if cmp -s "$target" "$planted"; then
  echo "FAIL planted fault did not apply to $target"
  failed=$((failed + 1))
elif run planted "${@/#$target/$planted}" && grep -qxF "$expected" "$build/planted.log"; then
  echo "pass planted fault caught: $expected"
  passed=$((passed + 1))
else
  echo "FAIL planted fault not caught: $expected"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
