#!/usr/bin/env bash
set -euo pipefail

out=${1:?usage: scripts/sim_cells.sh OUTDIR}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# The kit's dff.v is a second model of three flops and would clash.
models=$(ls "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v)
if [ -z "$models" ]; then
    echo "no cell models in $kit" >&2
    exit 1
fi

# The kit ships RVT models only. The LVT and SLVT cells have the same
# function, so they get run-time copies with the flavour suffix changed and
# the primitives, which the RVT files already define, left out.
: > "$out/cells.f"
for model in $models; do
    echo "-v $model" >> "$out/cells.f"
    for flavour in L SL; do
        copy="$out/$(basename "$model" .v)_$flavour.v"
        sed -e '/^primitive/,/^endprimitive/d' \
            -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
        echo "-v $copy" >> "$out/cells.f"
    done
done
