#!/bin/sh
# Four-state simulation of a design with the kit's cell and SRAM models:
# sim_netlist.sh TOP LOG FILE... [+PLUSARG...]
set -eu

top=$1
log=$2
shift 2

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog

mkdir -p "$(dirname "$log")"
list="${log%.log}.f"
{
    echo "-DFUNCTIONAL"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
        echo "$sram/$macro.v"
    done
} > "$list"

# The cell models' specify blocks hold zero delays and timing checks that
# only add events in a netlist without SDF, so they are left out.
status=0
poppy sim -nospecify --threads 1 --seed 1 --top "$top" -f "$list" "$@" > "$log" 2>&1 || status=$?
if [ $status -eq 0 ]; then
    tail -n 12 "$log"
else
    grep -E -A1 "^(ERROR|error)" "$log" | head -n 20 || true
    tail -n 8 "$log"
    echo "simulator: exit $status, log in $log"
fi
exit $status
