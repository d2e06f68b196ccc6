#!/bin/bash
# RTL line coverage
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/release/coverage
mkdir -p "$out"

for tool in verilator verilator_coverage python3; do
  command -v "$tool" > /dev/null || { echo "coverage: FAIL $tool is not installed"; exit 1; }
done

# Run every CI session on a coverage build of the RTL
echo "coverage: running the CI sessions with line coverage into $out"
python3 scripts/release/variant_sessions.py coverage --build "$out" "$@"
sessions_status=$?
echo "coverage: session runner exit $sessions_status (a session that fails its comparison still counts toward coverage)"

# Require coverage data from every session, since a missing file would drop its lines silently
names=()
for argument in "$@"; do
  case "$argument" in -*|[0-9]*) ;; *) names+=("$argument") ;; esac
done
if [ ${#names[@]} -eq 0 ]; then
  read -r -a names <<< "$(PYTHONPATH=model python3 -c "from gmd_model import generator; print(' '.join(d['name'] for d in generator.list_definitions(True)))")"
fi
missing=0
files=()
for name in "${names[@]}"; do
  data="$out/sessions/$name/coverage.dat"
  if [ -s "$data" ]; then
    files+=("$data")
  else
    echo "coverage: FAIL session $name left no coverage data"
    missing=$((missing + 1))
  fi
done
if [ ${#files[@]} -eq 0 ]; then
  echo "coverage: FAIL no coverage data at all"
  echo "0 passed, 1 failed"
  exit 1
fi

# Merge and report rtl/ only
echo "coverage: merging ${#files[@]} data files"
verilator_coverage --write "$out/merged.dat" "${files[@]}" > "$out/merge.log" 2>&1 \
  || { cat "$out/merge.log"; echo "coverage: FAIL merge"; exit 1; }
verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" >> "$out/merge.log" 2>&1 \
  || { cat "$out/merge.log"; echo "coverage: FAIL lcov export"; exit 1; }
python3 scripts/release/coverage_report.py "$out/merged.info" --target 90 | tee "$out/report.md"
report_status=${PIPESTATUS[0]}

if [ "$report_status" -eq 0 ] && [ "$missing" -eq 0 ]; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "0 passed, 1 failed"
exit 1
