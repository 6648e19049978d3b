#!/usr/bin/env bash
set -euo pipefail

out=${1:?usage: scripts/gate_reset/cell_models.sh OUTDIR}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

models=$(ls "$kit"/asap7sc7p5t_*_RVT_*.v 2>/dev/null || true)
if [ -z "$models" ]; then
    echo "no cell models in $kit" >&2
    exit 1
fi

# The kit's models run at a precision of 10 ps, which would round every
# annotated delay. The copies run at 1 fs, the resolution of the SDF. As for
# the zero-delay netlist runs, the LVT and SLVT cells are the RVT models
# renamed, without the primitives that the RVT copy already defines.
: > "$out/cells.f"
for model in $models; do
    name=$(basename "$model" .v)
    for flavour in R L SL; do
        copy="$out/${name}_$flavour.v"
        if [ "$flavour" = R ]; then
            sed -e 's#`timescale 1ns/10ps#`timescale 1ns/1fs#' "$model" > "$copy"
        else
            sed -e '/^primitive/,/^endprimitive/d' \
                -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
                -e 's#`timescale 1ns/10ps#`timescale 1ns/1fs#' "$model" > "$copy"
        fi
        if grep -q '`timescale 1ns/10ps' "$copy" || ! grep -q '`timescale 1ns/1fs' "$copy"; then
            echo "time scale of $model not replaced" >&2
            exit 1
        fi
        echo "-v $copy" >> "$out/cells.f"
    done
done
