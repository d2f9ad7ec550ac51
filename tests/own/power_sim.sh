#!/usr/bin/env bash
# Gate-level workload run of dpe in Verilator, with SAIF activity for the sustained and idle windows
set -u -o pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "power_sim: FAIL: $*"
    exit 1
}

stage=${1:-}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${POWER_SIM_THREADS:-4}
[ "$threads" -ge 1 ] && [ "$threads" -le 4 ] || fail "POWER_SIM_THREADS must be 1 to 4, not $threads"

# Seconds and peak kilobytes of a command, appended to FOLDER/usage.txt
measure() {
    local name=$1
    shift
    /usr/bin/time -f "$name %e s %M kB" -a -o "$folder/usage.txt" "$@"
}

build() {
    local top_netlist=$1
    local tile_netlist=$2
    folder=$3
    command -v verilator > /dev/null || fail "verilator not found"
    command -v python3 > /dev/null || fail "python3 not found"
    [ -x /usr/bin/time ] || fail "/usr/bin/time not found"
    for file in "$top_netlist" "$tile_netlist" tb/dpe_check_pkg.sv tb/dpe_tb.sv tests/own/power_main.cpp \
        tests/own/power_netlist.py tests/own/power_cells.v; do
        [ -s "$file" ] || fail "missing $file"
    done
    # cell models
    # Combinational cells come from the kit and sequential ones from our own
    # file, because the kit's UDP flops race in Verilator.
    model_files=$(ls "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v 2> /dev/null)
    [ "$(echo "$model_files" | wc -w)" -eq 4 ] || fail "expected four combinational RVT model files in $models"
    model_files="$model_files $PWD/tests/own/power_cells.v"
    rm -rf "$folder/netlist" "$folder/obj" "$folder/usage.txt"
    mkdir -p "$folder/netlist"

    # netlists
    # The kit ships Verilog for RVT cells only, and the Vt flavours of a cell
    # share its function, so the copies use the RVT names. The top netlist
    # becomes dpe_netlist inside a dpe with the RTL's bus ports, so its
    # activity sits under dut/u_netlist.
    top_copy=$folder/netlist/dpe.v
    tile_copy=$folder/netlist/dpe_tile.v
    python3 tests/own/power_netlist.py "$top_netlist" "$top_copy" --module dpe --wrap "$folder/netlist/dpe_ports.v" \
        || fail "cannot copy $top_netlist"
    python3 tests/own/power_netlist.py "$tile_netlist" "$tile_copy" --module dpe_tile || fail "cannot copy $tile_netlist"
    tiles=$(grep -cE '^\s*dpe_tile\s+\S+\s*\(' "$top_copy")
    [ "$tiles" -eq 16 ] || fail "$top_netlist has $tiles dpe_tile instances, expected 16"

    # compile
    # The tile is verilated once as a hierarchical block and instantiated 16
    # times, which takes a sixteenth of the flat build. Instances named with a
    # leading underscore must be traced, or most cells get no activity.
    # Warnings about the kit models (specify blocks, UDP tables) are expected,
    # so only errors stop the build.
    printf '`verilator_config\nhier_block -module "dpe_tile"\n' > "$folder/netlist/hierarchy.vlt"
    measure compile timeout 7200 verilator --cc --exe --build --timing --hierarchical \
        --build-jobs "$threads" --verilate-jobs 1 \
        --trace-saif --trace-underscore --timescale 1ns/1ps \
        --top-module dpe_tb --Mdir "$folder/obj" -o Vdpe_tb \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN "$folder/netlist/hierarchy.vlt" \
        tb/dpe_check_pkg.sv tb/dpe_tb.sv "$folder/netlist/dpe_ports.v" "$top_copy" "$tile_copy" $model_files \
        "$PWD/tests/own/power_main.cpp" > "$folder/compile.log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "compile timed out"
    if [ $status -ne 0 ] || grep -q '^%Error' "$folder/compile.log"; then
        grep '^%Error' "$folder/compile.log" | head -20
        fail "compile failed, see $folder/compile.log"
    fi
    [ -x "$folder/obj/Vdpe_tb" ] || fail "no simulator in $folder/obj"
    grep '^compile' "$folder/usage.txt"
}

# FIGURE value from a bench log, empty if it is missing
figure() {
    sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$2" | tail -1
}

run() {
    folder=$1
    activity=$2
    simulator=$folder/obj/Vdpe_tb
    [ -x "$simulator" ] || fail "no simulator $simulator, run the build stage first"
    command -v python3 > /dev/null || fail "python3 not found"
    [ -f tests/own/power_saif.py ] || fail "missing tests/own/power_saif.py"
    rm -rf "$activity" "$folder"/run_*.log
    mkdir -p "$activity"
    sed -i '/^run_/d' "$folder/usage.txt" 2> /dev/null

    # first pass for the windows
    measure run_windows timeout 7200 "$simulator" +test=workload > "$folder/run_windows.log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "first run timed out"
    grep -E '^(FIGURE|ERROR|BENCH)' "$folder/run_windows.log" | head -20
    [ $status -eq 0 ] || fail "first run exit status $status, see $folder/run_windows.log"
    [ "$(grep '^BENCH' "$folder/run_windows.log" | tail -1)" = "BENCH PASS" ] \
        || fail "no BENCH PASS in the first run, see $folder/run_windows.log"
    for name in sustained_start_ns sustained_end_ns idle_start_ns idle_end_ns; do
        [ -n "$(figure $name "$folder/run_windows.log")" ] || fail "the bench printed no FIGURE $name"
    done
    sustained=$(figure sustained_start_ns "$folder/run_windows.log"):$(figure sustained_end_ns "$folder/run_windows.log")
    idle=$(figure idle_start_ns "$folder/run_windows.log"):$(figure idle_end_ns "$folder/run_windows.log")

    # second pass with activity
    measure run_activity timeout 7200 "$simulator" +test=workload +saif_dir="$activity" \
        +window=sustained:$sustained +window=idle:$idle > "$folder/run_activity.log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "second run timed out"
    grep -E '^(WINDOW|ERROR|BENCH)' "$folder/run_activity.log" | head -20
    [ $status -eq 0 ] || fail "second run exit status $status, see $folder/run_activity.log"
    [ "$(grep '^BENCH' "$folder/run_activity.log" | tail -1)" = "BENCH PASS" ] \
        || fail "no BENCH PASS in the second run, see $folder/run_activity.log"
    cmp -s <(grep '^FIGURE' "$folder/run_windows.log") <(grep '^FIGURE' "$folder/run_activity.log") \
        || fail "the two runs printed different figures"

    # windows
    for name in sustained idle; do
        line=$(grep "^WINDOW $name " "$folder/run_activity.log")
        [[ $line =~ ^WINDOW\ $name\ ([0-9]+)\ ([0-9]+)\ ([0-9]+)$ ]] || fail "window $name not recorded: $line"
        python3 tests/own/power_saif.py "$activity/$name.probe.saif" "$activity/$name.raw.saif" \
            "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}" "$activity/$name.saif" || fail "cannot merge the $name window"
        rm -f "$activity/$name.probe.saif" "$activity/$name.raw.saif"
        echo "FIGURE ${name}_window_ns $(awk -v o="${BASH_REMATCH[1]}" -v c="${BASH_REMATCH[2]}" \
            -v u="${BASH_REMATCH[3]}" 'BEGIN { printf "%.3f", (c - o) / u }')"
    done
    grep '^run_' "$folder/usage.txt"
    echo "power_sim: pass"
}

# Stall latency on the gate-level netlist: the bench's own stall_latency
# test, its figure against the limit of the specification (4 cycles)
latency() {
    folder=$1
    limit=$2
    simulator=$folder/obj/Vdpe_tb
    [ -x "$simulator" ] || fail "no simulator $simulator, run the build stage first"
    log=$folder/run_stall_latency.log
    rm -f "$log"
    measure run_stall_latency timeout 3600 "$simulator" +test=stall_latency > "$log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "stall latency run timed out"
    grep -E '^(FIGURE|ERROR|BENCH)' "$log" | head -20
    [ $status -eq 0 ] || fail "stall latency run exit status $status, see $log"
    [ "$(grep '^BENCH' "$log" | tail -1)" = "BENCH PASS" ] || fail "no BENCH PASS, see $log"
    cycles=$(figure stall_latency_cycles "$log")
    [ -n "$cycles" ] || fail "the bench printed no FIGURE stall_latency_cycles"
    [[ $cycles =~ ^[0-9]+$ ]] || fail "unparsed stall latency '$cycles'"
    [ "$cycles" -le "$limit" ] || fail "stall latency $cycles cycles at gate level, above $limit"
    echo "power_sim: stall latency $cycles cycles at gate level, limit $limit: pass"
}

case $stage in
    build)
        [ $# -eq 4 ] || fail "usage: power_sim.sh build TOP_NETLIST TILE_NETLIST FOLDER"
        build "$2" "$3" "$4"
        ;;
    run)
        [ $# -eq 3 ] || fail "usage: power_sim.sh run FOLDER ACTIVITY_FOLDER"
        run "$2" "$3"
        ;;
    latency)
        [ $# -eq 3 ] || fail "usage: power_sim.sh latency FOLDER LIMIT_CYCLES"
        latency "$2" "$3"
        ;;
    *)
        fail "usage: power_sim.sh build TOP_NETLIST TILE_NETLIST FOLDER | run FOLDER ACTIVITY_FOLDER | latency FOLDER LIMIT_CYCLES"
        ;;
esac
