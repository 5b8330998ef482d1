#!/usr/bin/env bash
# Planted faults for flat timing, each of which must fail with its own message (faults.sh)

set -euo pipefail

out=$FLAT_OUT
planted=$out/planted
mkdir -p "$planted"
delay_instance=${FLAT_FAULT_INSTANCE:-'u_acs_array.g_state[5].u_acs.metric[7]$_DFF_PN0_'}
engine_netlist=${FLAT_FAULT_NETLIST:-build/viterbi_engine/final.v}
engine_view=${FLAT_FAULT_VIEW:-build/viterbi_engine/views_final/viterbi_engine_slow.lib}
engine_nominal=${FLAT_FAULT_NOMINAL:-build/viterbi_engine/parasitics/final_func.spef}

# Planted inputs
# A delay chain in front of one ACS flop inside the engine, seen only when the
# engine is timed from its netlist. Sixteen cells add about 9.5 ns at the slow
# corner, so the planted path is the worst even while other paths miss.
python3 scripts/flat_timing/plant_delay.py "$engine_netlist" "$planted/viterbi_engine_delay.v" --instance "$delay_instance" --count 16

# link_ready without its output delays, an unconstrained endpoint in func
link_sdc=constraints/erdenet_chip/link.sdc
grep -v 'set_output_delay.*link_ready' "$link_sdc" >"$planted/link.sdc"

# One fault a run: name, expected text in the summary, then settings
# Each run times mode func at the slow corner with one input replaced.
run_fault() {
    local fault=$1 expected=$2
    shift 2
    local log=$out/$fault.log
    if env FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT="$out/$fault" "$@" scripts/flat_timing/run_flat.sh >"$log" 2>&1; then
        echo "flat timing passed with the planted fault $fault, see $log"
        return 1
    fi
    if ! grep -F -- "$expected" "$out/$fault/summary.txt"; then
        echo "flat timing failed on $fault without a failure about '$expected', see $log"
        return 1
    fi
    echo "flat timing failed as expected on $fault"
}

# A list with one file swapped for its planted copy
swapped() {
    local list=$1 file=$2 copy=$3
    if [[ " $list " != *" $file "* ]]; then
        echo "faults: $file is not among $list" >&2
        return 1
    fi
    local result=" $list "
    echo "${result/ $file / $copy }"
}

netlists=$(swapped "$FLAT_NETLISTS" "$engine_netlist" "$planted/viterbi_engine_delay.v")
constraints=$(swapped "$FLAT_SDC" "$link_sdc" "$planted/link.sdc")

failed=0
run_fault extra_delay "$delay_instance/D" FLAT_NETLISTS="$netlists" || failed=1
run_fault nominal_spef "C_UNIT 1 PF, the slow corner needs 1.12 PF" FLAT_BLOCK_SPEF="viterbi_engine $engine_nominal" || failed=1
run_fault missing_spef "cannot read $planted/missing_slow.spef" FLAT_SPEF="$planted/missing_CORNER.spef" || failed=1
run_fault unconstrained "not held by the mode, first link_ready" FLAT_SDC="$constraints" || failed=1
run_fault engine_view "a Liberty view of viterbi_engine is loaded" FLAT_LIBERTY_slow="$FLAT_LIBERTY_slow $engine_view" || failed=1
exit $failed
