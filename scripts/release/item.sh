#!/bin/bash
# One release item
set -u
cd "$(dirname "$0")/../.."
name=${1:?usage: item.sh NAME COMMAND...}
shift
mkdir -p build/release/logs
log=build/release/logs/$name.log

echo "release: $name: started $(date -u +%H:%M:%S): $*"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Show the closing lines, which hold each check's own verdict
tail -n 4 "$log" | sed "s/^/release: $name: /"
if [ "$status" -eq 0 ]; then result=pass; else result=fail; fi
echo "$name $result $seconds $log" >> build/release/results
echo "release: $name: $result (exit $status) after $seconds s"
exit 0
