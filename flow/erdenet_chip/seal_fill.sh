#!/usr/bin/env bash
# Seal ring and density fill of the chip's streamed GDS (seal_fill.sh IN OUT TOP).
# FILL_THREADS sets the threads of the area sums (3). FILL_WINDOWS=1 adds the
# densities over the kit's 800 um windows.

set -euo pipefail

in=$1
out=$2
top=$3
here=$(dirname "$0")
work=$(dirname "$out")
mkdir -p "$work"

step() {
    local name=$1
    shift
    local started=$SECONDS
    "$@"
    echo "seal_fill: $name took $((SECONDS - started)) s"
}

# Die
# The die is the DEF's DIEAREA, which the stream carries on 189/4.
die=$(klayout -zz -rd gds="$in" -rd top="$top" -r "$here/seal_die.py")
read -r left bottom right upper <<<"$die"
width=$(python3 -c "print(round($right - $left, 3))")
height=$(python3 -c "print(round($upper - $bottom, 3))")
echo "seal_fill: die $left $bottom $right $upper um"

# Seal ring
# The kit's script draws it 25 um inside the size that it is given, with its
# boundary (39/4) on the die.
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
seal=$work/$top.sealring.gds
rm -f "$seal"
step "seal ring" klayout -n sg13g2 -zz -r "$KLAYOUT_PATH/tech/scripts/sealring.py" \
    -rd width="$width" -rd height="$height" -rd offset_x="$left" -rd offset_y="$bottom" -rd output="$seal"
if [[ ! -s $seal ]]; then
    echo "seal_fill: sealring.py wrote no $seal" >&2
    exit 1
fi

# Fill
# The fill step prints each layer's density over the die. The figures over
# the kit's windows take another 12 minutes or so, on request.
threads=${FILL_THREADS:-3}
filled=$work/$top.filled.gds
step "fill" klayout -zz -rd gds="$in" -rd seal="$seal" -rd top="$top" -rd out="$filled" -rd threads="$threads" \
    -r flow/common/fill_shapes.py

# Metal2 over the pad ring, Metal2 and Metal3 between the core's routes, Metal5 over the SRAMs
# The common fill keeps off the I/O fillers and corners, which hold no
# Metal2, and the die then stays under the kit's 35% global minimum. It also
# keeps off the SRAMs, whose Metal5 is free. The added area is printed apart
# from the table above.
step "chip fill" klayout -zz -rd gds="$filled" -rd top="$top" -rd out="$out" -r "$here/fill_chip.py"
rm -f "$filled"
if [[ ${FILL_WINDOWS:-0} == 1 ]]; then
    step "window densities" klayout -zz -rd gds="$out" -rd top="$top" -rd threads="$threads" -r "$here/fill_density.py"
fi
