#!/usr/bin/env bash
# Simulation models of the kit's cells and SRAM, prepared in a build folder: kit_models.sh DIR
set -euo pipefail

out=$1
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells=$platform/verilog/stdcell
mkdir -p "$out"

# Standard cells at every threshold voltage
# The kit ships RVT models only. The LVT and SLVT cells share their function, so we rename them.
# Each model feeds its function from delayed_* wires that only a timing check drives, so we tie
# them to the pins to let simulators without timing checks run the models.
sources=("$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v")
if [ ${#sources[@]} -lt 6 ]; then
    echo "error: kit cell models not found in $cells" >&2
    exit 1
fi
for flavour in R L SL; do
    for source in "${sources[@]}"; do
        perl -ne '$skip = 1 if /^\s*primitive\b/;
                  s/^(\s*wire\s+)(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;/$1 . join(", ", map { "$_ = " . substr($_, 8) } split(\/\s*,\s*\/, $2)) . ";"/e;
                  s/_ASAP7_75t_R\b/_ASAP7_75t_'"$flavour"'/g;
                  print unless $skip;
                  $skip = 0 if /^\s*endprimitive\b/' "$source"
    done > "$out/cells_$flavour.v"
done

# Flops and latches
# Their outputs get 10 ps of delay. In a simulation without delays, a flop behind a clock gate sees
# its clock a moment after the flops on the root clock and would take the data they are just
# shifting out; with the delay it takes the old value, as the balanced tree does on silicon.
for flavour in R L SL; do
    perl -pi -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/$1buf #(0.01) ($2, $3);/' "$out/cells_$flavour.v"
    if ! grep -q 'buf #(0.01) (QN, int_fwire_IQN);' "$out/cells_$flavour.v"; then
        echo "error: no flop output delay added to $out/cells_$flavour.v" >&2
        exit 1
    fi
done

# Every kit file repeats the same primitives, so we keep one copy
perl -ne '$keep = !$seen{$1}++ if /^\s*primitive\s+(\w+)/; print if $keep; $keep = 0 if /^\s*endprimitive\b/' \
    "${sources[@]}" > "$out/primitives.v"

# SRAM
# The kit's model ORs new data into the old word. The macro writes it, so we correct the copy.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$platform/verilog/fakeram7_256x32.v" > "$out/fakeram7_256x32.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram7_256x32.v"; then
    echo "error: the write of the kit's fakeram7_256x32 model was not corrected" >&2
    exit 1
fi

printf '%s\n' "$out/primitives.v" "$out/cells_R.v" "$out/cells_L.v" "$out/cells_SL.v" "$out/fakeram7_256x32.v" > "$out/models.f"
