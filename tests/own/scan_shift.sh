#!/usr/bin/env bash
# Scan shift through every chain of a dpe_tile database or netlist
set -u -o pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/dpe_tile/3_place.odb}
chain_report=${2:-build/dpe_tile/reports/3_2_scan_chains.txt}
out=build/own_checks/scan
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
    echo "scan_shift: FAIL: $*"
    exit 1
}

for tool in openroad iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$design" "$chain_report" tests/own/dpe_tile_scan_tb.sv "$models/empty.v"; do
    [ -f "$file" ] || fail "missing $file"
done
model_files=$(ls "$models"/asap7sc7p5t_*_RVT_*.v 2> /dev/null)
[ -n "$model_files" ] || fail "no RVT models in $models"

# netlist
name=$(basename "${design%.*}")
netlist=$out/$name.v
case $design in
    *.odb)
        printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$out/write_netlist.tcl"
        timeout 120 openroad -exit -no_init -no_splash -threads 4 "$out/write_netlist.tcl" \
            > "$out/write_netlist.log" 2>&1 || fail "write_verilog failed, see $out/write_netlist.log"
        ;;
    *.v)
        cp "$design" "$netlist"
        ;;
    *)
        fail "$design is neither .odb nor .v"
        ;;
esac
[ -s "$netlist" ] || fail "empty netlist $netlist"

# The kit ships Verilog for RVT cells only, and the Vt flavours of a cell
# share its function, so LVT and SLVT names are mapped to RVT in a copy.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/${name}_rvt.v"

# chain lengths
plusargs=()
total=0
chains=0
while read -r line; do
    [ -z "$line" ] && continue
    [[ $line =~ ^chain\ ([0-9]+):\ ([0-9]+)\ flops,.*scan_out\ (not\ inverted|inverted)$ ]] \
        || fail "unparsed line in $chain_report: $line"
    index=${BASH_REMATCH[1]}
    length=${BASH_REMATCH[2]}
    stated=${BASH_REMATCH[3]}
    expected=$([ $((length % 2)) -eq 1 ] && echo inverted || echo "not inverted")
    [ "$stated" = "$expected" ] || fail "chain $index: $length flops but the report says scan_out $stated"
    plusargs+=("+length$index=$length")
    total=$((total + length))
    chains=$((chains + 1))
done < "$chain_report"
[ $chains -eq 4 ] || fail "$chains chains in $chain_report, expected 4"

flops=$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_R ' "$out/${name}_rvt.v")
other_flops=$(grep -cE '^ *(DFF|DHL|DLL|ASYNC)[A-Za-z0-9]*_ASAP7_75t_R ' "$out/${name}_rvt.v")
echo "scan_shift: ${plusargs[*]}, $flops scan flops, $other_flops other flops"
[ "$flops" -eq "$total" ] || fail "$flops scan flops in the netlist, $total on the chains"
[ "$other_flops" -eq 0 ] || fail "$other_flops flops without scan"

# simulation
# The time-outs leave room for a loaded machine, on which 120 s ran out once
timeout 600 iverilog -g2012 -o "$out/scan.vvp" -s dpe_tile_scan_tb tests/own/dpe_tile_scan_tb.sv \
    "$out/${name}_rvt.v" $model_files "$models/empty.v" > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out"
if [ $status -ne 0 ] || grep -qi 'error' "$out/compile.log"; then
    grep -i 'error' "$out/compile.log" | head -20
    fail "compile failed, see $out/compile.log"
fi

timeout 900 vvp -n "$out/scan.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
grep '^SCAN' "$out/run.log"
[ $status -eq 0 ] || fail "simulation exit status $status, see $out/run.log"
[ "$(grep '^SCAN' "$out/run.log" | tail -1)" = "SCAN PASS" ] || fail "no SCAN PASS line, see $out/run.log"
echo "scan_shift: pass"
