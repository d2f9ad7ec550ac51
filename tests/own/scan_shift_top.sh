#!/usr/bin/env bash
# Scan shift through the 17 chains of a dpe database or netlist and its tiles
set -u -o pipefail
cd "$(dirname "$0")/../.."

top_design=${1:-build/dpe/4_place.odb}
tile_design=${2:-build/dpe_tile/3_place.odb}
top_report=${3:-build/dpe/reports/scan_chains.txt}
tile_report=${4:-build/dpe_tile/reports/3_2_scan_chains.txt}
simulator=${SCAN_SIMULATOR:-verilator}
threads=${SCAN_THREADS:-4}
out=${SCAN_OUT:-build/own/scan_top}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
    echo "scan_shift_top: FAIL: $*"
    exit 1
}

# tools and inputs
# Verilator is the default because Icarus takes hours over the whole block.
# Verilator has two states, so an X or Z on a chain shows as a wrong bit, and
# SCAN_SIMULATOR=icarus gives the four-state run.
case $simulator in
    verilator)
        tools="verilator make c++"
        compile_timeout=${SCAN_COMPILE_TIMEOUT:-3600}
        run_timeout=${SCAN_RUN_TIMEOUT:-1800}
        ;;
    icarus)
        tools="iverilog vvp"
        compile_timeout=${SCAN_COMPILE_TIMEOUT:-1800}
        run_timeout=${SCAN_RUN_TIMEOUT:-28800}
        ;;
    *)
        fail "SCAN_SIMULATOR is '$simulator', expected verilator or icarus"
        ;;
esac
[[ $threads =~ ^[1-4]$ ]] || fail "SCAN_THREADS is '$threads', expected 1 to 4"
for design in "$top_design" "$tile_design"; do
    [[ $design == *.odb ]] && tools="$tools openroad"
done
for tool in timeout python3 $tools; do
    command -v $tool > /dev/null || fail "$tool not found"
done

seq_models=$models/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$top_design" "$tile_design" "$top_report" "$tile_report" tests/own/dpe_scan_tb.sv \
    tests/own/scan_netlist.py tests/own/scan_seq_cells.sv "$seq_models" "$models/empty.v"; do
    [ -f "$file" ] || fail "missing $file"
done
combinational_models=$(ls "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v 2> /dev/null)
[ $(wc -w <<< "$combinational_models") -eq 4 ] || fail "expected the AO, INVBUF, OA and SIMPLE RVT models in $models"

# netlists
start=$SECONDS
write_netlist() {
    local design=$1 name=$2
    case $design in
        *.odb)
            printf 'read_db %s\nwrite_verilog %s\n' "$design" "$out/$name.v" > "$out/write_$name.tcl"
            timeout 600 openroad -exit -no_init -no_splash -threads "$threads" "$out/write_$name.tcl" \
                > "$out/write_$name.log" 2>&1 || fail "write_verilog of $design failed, see $out/write_$name.log"
            ;;
        *.v)
            cp "$design" "$out/$name.v" || fail "cannot copy $design"
            ;;
        *)
            fail "$design is neither .odb nor .v"
            ;;
    esac
    [ -s "$out/$name.v" ] || fail "empty netlist $out/$name.v"

    # The kit ships Verilog for RVT cells only, and the Vt flavours of a cell
    # share its function, so LVT and SLVT names are mapped to RVT in a copy.
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$out/$name.v" > "$out/${name}_rvt.v"
}
write_netlist "$top_design" dpe
write_netlist "$tile_design" dpe_tile
netlist_time=$((SECONDS - start))

top_netlist=$out/dpe_rvt.v
tile_netlist=$out/dpe_tile_rvt.v
[ "$(grep -E '^module ' "$top_netlist" | awk '{print $2}' | tr '\n' ' ')" = "dpe " ] \
    || fail "$top_design must hold module dpe alone"
[ "$(grep -E '^module ' "$tile_netlist" | awk '{print $2}' | tr '\n' ' ')" = "dpe_tile " ] \
    || fail "$tile_design must hold module dpe_tile alone"
tiles=$(grep -oE '^ *dpe_tile +\\?u_tile_x[0-3]y[0-3] ' "$top_netlist" | awk '{print $2}' | sort -u | wc -l)
[ "$tiles" -eq 16 ] || fail "$tiles of the 16 tile instances u_tile_x<x>y<y> in $top_design"

# netlist copies for simulation
# The top's database keeps its ports as single bits (\act_data[0] and so on),
# so its module is renamed and wrapped in a dpe with the RTL's buses.
# Instances that share a net's name are renamed in both netlists.
wrapper=$out/dpe_buses.v
python3 tests/own/scan_netlist.py "$top_netlist" --wrap "$wrapper" || fail "cannot prepare $top_netlist"
python3 tests/own/scan_netlist.py "$tile_netlist" || fail "cannot prepare $tile_netlist"

# tile chains
tile_flops_on_chains=0
tile_chains=0
while read -r line; do
    [ -z "$line" ] && continue
    [[ $line =~ ^chain\ ([0-9]+):\ ([0-9]+)\ flops,.*scan_out\ (not\ inverted|inverted)$ ]] \
        || fail "unparsed line in $tile_report: $line"
    index=${BASH_REMATCH[1]}
    length=${BASH_REMATCH[2]}
    stated=${BASH_REMATCH[3]}
    [ "$index" -eq $tile_chains ] || fail "$tile_report lists chain $index in place of chain $tile_chains"
    expected=$([ $((length % 2)) -eq 1 ] && echo inverted || echo "not inverted")
    [ "$stated" = "$expected" ] || fail "tile chain $index: $length flops but $tile_report says scan_out $stated"
    tile_flops_on_chains=$((tile_flops_on_chains + length))
    tile_chains=$((tile_chains + 1))
done < "$tile_report"
[ $tile_chains -eq 4 ] || fail "$tile_chains chains in $tile_report, expected 4"

# top chains
# Chain k runs through a share of the top's clk flops and then the four
# chains of tile k, so its length is the share plus all four tile chains.
top_flops_on_chains=0
top_chains=0
plusargs=()
while read -r line; do
    [ -z "$line" ] && continue
    if [[ $line =~ ^chain\ ([0-9]+):\ ([0-9]+)\ \+\ 4\ tile\ chains$ ]] && [ "${BASH_REMATCH[1]}" -lt 16 ]; then
        length=$((BASH_REMATCH[2] + tile_flops_on_chains))
    elif [[ $line =~ ^chain\ (16):\ ([0-9]+)$ ]]; then
        length=${BASH_REMATCH[2]}
    else
        fail "unparsed line in $top_report: $line"
    fi
    index=${BASH_REMATCH[1]}
    [ "$index" -eq $top_chains ] || fail "$top_report lists chain $index in place of chain $top_chains"
    top_flops_on_chains=$((top_flops_on_chains + BASH_REMATCH[2]))
    plusargs+=("+length$index=$length")
    top_chains=$((top_chains + 1))
done < "$top_report"
[ $top_chains -eq 17 ] || fail "$top_chains chains in $top_report, expected 17"

# flop counts
other_seq=$(grep -oE '^module [A-Za-z0-9]+_ASAP7_75t_R' "$seq_models" | awk '{print $2}' \
    | grep -vE '^(SDFH|ICG)' | paste -sd '|')
[ -n "$other_seq" ] || fail "no sequential cells read from $seq_models"
for level in top tile; do
    netlist_var=${level}_netlist
    netlist=${!netlist_var}
    chains_var=${level}_flops_on_chains
    flops=$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_R ' "$netlist")
    other_flops=$(grep -cE "^ *($other_seq) " "$netlist")
    echo "scan_shift_top: $level netlist $flops scan flops, ${!chains_var} on the chains, $other_flops other flops"
    [ "$flops" -eq "${!chains_var}" ] || fail "$level: $flops scan flops in the netlist, ${!chains_var} on the chains"
    [ "$other_flops" -eq 0 ] || fail "$level: $other_flops flops or latches without scan"
done
echo "scan_shift_top: ${plusargs[*]}"

# compile
start=$SECONDS
sources=(tests/own/dpe_scan_tb.sv "$top_netlist" "$tile_netlist")
[ -s "$wrapper" ] && sources+=("$wrapper")
if [ "$simulator" = verilator ]; then
    # The 16 tiles share one model of dpe_tile, which about halves the
    # C++ to build.
    printf '`verilator_config\nno_inline -module "dpe_tile"\n' > "$out/dpe_scan.vlt"
    rm -rf "$out/verilator"
    timeout "$compile_timeout" verilator --binary -j "$threads" --threads 1 --x-initial unique \
        -Wno-SPECIFYIGN --top-module dpe_scan_tb -Mdir "$out/verilator" -o dpe_scan_tb "$out/dpe_scan.vlt" \
        "${sources[@]}" tests/own/scan_seq_cells.sv $combinational_models "$models/empty.v" \
        > "$out/compile.log" 2>&1
    status=$?
    problems=$(grep -E '^%(Warning|Error)' "$out/compile.log")
else
    timeout "$compile_timeout" iverilog -g2012 -o "$out/dpe_scan_tb.vvp" -s dpe_scan_tb \
        "${sources[@]}" "$seq_models" $combinational_models "$models/empty.v" > "$out/compile.log" 2>&1
    status=$?

    # Icarus only regrets the kit's ifnone edge paths, which carry no delay
    problems=$(grep -vE 'sorry: ifnone with an edge-sensitive path is not supported\.$' "$out/compile.log")
fi
[ $status -eq 124 ] && fail "compile timed out after $compile_timeout s"
if [ $status -ne 0 ] || [ -n "$problems" ]; then
    head -20 <<< "$problems"
    fail "compile failed or warned, see $out/compile.log"
fi
compile_time=$((SECONDS - start))

# shift
start=$SECONDS
if [ "$simulator" = verilator ]; then
    timeout "$run_timeout" "$out/verilator/dpe_scan_tb" +verilator+seed+5 +verilator+rand+reset+2 \
        "${plusargs[@]}" > "$out/run.log" 2>&1
else
    timeout "$run_timeout" vvp -n "$out/dpe_scan_tb.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1
fi
status=$?
run_time=$((SECONDS - start))
[ $status -eq 124 ] && fail "simulation timed out after $run_timeout s"
grep '^SCAN' "$out/run.log"
echo "scan_shift_top: $simulator, netlists $netlist_time s, compile $compile_time s, shift $run_time s"
[ $status -eq 0 ] || fail "simulation exit status $status, see $out/run.log"
grep -qE '^SCAN PASS after [0-9]+ edges$' <(tail -n 1 <(grep '^SCAN' "$out/run.log")) \
    || fail "no SCAN PASS line, see $out/run.log"
for plusarg in "${plusargs[@]}"; do
    [[ $plusarg =~ ^\+length([0-9]+)=([0-9]+)$ ]]
    grep -qE "^SCAN chain ${BASH_REMATCH[1]}: ${BASH_REMATCH[2]} flops, [1-9][0-9]* bits checked, 0 wrong, 0 unknown$" \
        "$out/run.log" || fail "no clean result for chain ${BASH_REMATCH[1]} in $out/run.log"
done
echo "scan_shift_top: pass"
