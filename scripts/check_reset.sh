#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/.."

# The simulator's command line comes from the make include, up to the sources
kind=${1:?usage: check_reset.sh rtl | netlist FILE.v|FILE.def}
: "${SIMULATOR:?SIMULATOR is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
work=${CHECKS_DIR:-build/checks}/reset/$kind
sources=${SOURCE_DIR:-.}
limit=${TIME_LIMIT:-1800}
rm -rf "$work"
mkdir -p "$work"

fail() {
    echo "reset check ($kind): FAIL: $*"
    exit 1
}

# Kit models of the cells and SRAMs
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v")
for model in "${models[@]}"; do
    [[ -f $model ]] || fail "no model $model"
done

# Design: the RTL, or a netlist, written from a DEF where needed
case $kind in
rtl)
    design=("$sources"/rtl/*.sv)
    [[ -f ${design[0]} ]] || fail "no RTL in $sources/rtl/"
    ;;
netlist)
    netlist=${2:?usage: check_reset.sh netlist FILE}
    [[ -f $netlist ]] || fail "no netlist $netlist"
    if [[ $netlist == *.def ]]; then
        echo "reset check ($kind): writing a netlist from $netlist"
        : "${LEFS:?LEFS is not set}"
        LEFS="$LEFS" DEF_FILE=$netlist NETLIST=$work/fde.v timeout "$limit" \
            openroad -exit -no_init -threads 4 scripts/def_to_verilog.tcl > "$work/netlist.log" 2>&1 ||
            fail "netlist from $netlist failed, see $work/netlist.log"
        netlist=$work/fde.v
    fi
    design=("$netlist")
    ;;
*)
    fail "unknown kind '$kind'"
    ;;
esac

{
    echo "-DFUNCTIONAL"
    printf '%s\n' "${models[@]}" "${design[@]}" "$sources/tb/fde_reset_tb.sv"
} > "$work/sources.f"

# Simulate
echo "reset check ($kind): simulating ${design[*]}"
status=0
timeout "$limit" $SIMULATOR -f "$work/sources.f" > "$work/sim.log" 2>&1 || status=$?
grep -E '^reset check|ERROR|RESET CHECK' "$work/sim.log" | head -60 || true

# Judge: a clean exit and the bench's own verdict
[[ $status -eq 124 ]] && fail "time-out after $limit s"
[[ $status -ne 0 ]] && fail "the simulator exited with $status, see $work/sim.log"
grep -q "RESET CHECK FAIL" "$work/sim.log" && fail "see $work/sim.log"
grep -q "RESET CHECK PASS" "$work/sim.log" || fail "the bench gave no verdict, see $work/sim.log"
echo "reset check ($kind): PASS"
