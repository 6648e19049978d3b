#!/usr/bin/env bash
cd "$(dirname "$0")/../../.."
source tests/own_checks/expect.sh
cases=tests/own_checks/vt_share
work=build/checks/tests/vt_share
mkdir -p $work

# placed_cells.py writes the DEF cases.
python3 $cases/placed_cells.py $work/slvt_over.def INVx1_ASAP7_75t_SL=3 NAND2xp5_ASAP7_75t_L=4 \
    SDFHx1_ASAP7_75t_L=2 BUFx2_ASAP7_75t_R=1 TAPCELL_ASAP7_75t_R=10 DECAPx1_ASAP7_75t_R=8 \
    FILLERxp5_ASAP7_75t_L=6
python3 $cases/placed_cells.py $work/slvt_under.def INVx1_ASAP7_75t_SL=2 NAND2xp5_ASAP7_75t_L=5 \
    SDFHx1_ASAP7_75t_L=2 BUFx2_ASAP7_75t_R=1 TAPCELL_ASAP7_75t_R=4 FILLER_ASAP7_75t_SL=12 \
    fakeram_256x64=1

expect FAIL vt_share --shows "SLVT=30.0%" python3 scripts/check_vt_share.py $work/slvt_over.def
expect FAIL vt_share --shows "SLVT=40.0%" python3 scripts/check_vt_share.py $cases/slvt_over_hierarchy.v
expect PASS vt_share --shows "SLVT=20.0%" python3 scripts/check_vt_share.py $work/slvt_under.def
exit $status
