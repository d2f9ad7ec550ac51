#!/usr/bin/env bash
# Four-state reset check of dpe in Icarus, on the repository or another source root
set -u -o pipefail
cd "$(dirname "$0")/../.."

source_root=${1:-.}
out=build/own_checks/xstate
mkdir -p "$out"

fail() {
    echo "xstate: FAIL: $*"
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -f "$source_root/design.json" ] || fail "no $source_root/design.json"

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$source_root") \
    || fail "cannot read the file list"
for file in $files tb/models/ICGx1_ASAP7_75t_R.sv tests/own/dpe_xstate_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# compile
# Icarus prints a "sorry" for constant selects in always_comb (it only widens
# the sensitivity), so only errors stop the check.
timeout 120 iverilog -g2012 -o "$out/xstate.vvp" -s dpe_xstate_tb \
    $files tb/models/ICGx1_ASAP7_75t_R.sv tests/own/dpe_xstate_tb.sv > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out"
if [ $status -ne 0 ] || grep -qi 'error' <(grep -v 'System task (\$error)' "$out/compile.log"); then
    grep -i 'error' "$out/compile.log" | head -20
    fail "compile failed, see $out/compile.log"
fi

# run
timeout 120 vvp -n "$out/xstate.vvp" > "$out/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
grep '^XSTATE' "$out/run.log" | head -20
[ $status -eq 0 ] || fail "simulation exit status $status, see $out/run.log"
[ "$(grep "^XSTATE" "$out/run.log" | tail -1)" = "XSTATE PASS" ] || fail "no XSTATE PASS line, see $out/run.log"
echo "xstate: pass"
