#!/usr/bin/env bash
cd "$(dirname "$0")/../../.."
source tests/own_checks/expect.sh
work=${OWN_CHECKS_WORK:-build/checks/tests}/chain_clock
rm -rf $work
mkdir -p $work/reference

# TABLES
# Four capture and four launch registers per corner, in the clock check's
# format, at a block mean of 267, 200 and 164 ps.
for corner in ss:267.0 tt:200.3 ff:163.8; do
    name=${corner%:*}
    mean=${corner#*:}
    {
        printf 'register_clock_pin\trole\tlatency_ps\toffset_ps\n'
        for bit in 0 1 2 3; do
            for side in west:capture east:launch; do
                awk -v name="u_chain.chain_${side%:*}_data[$bit]\$_DFF_P_/CLK" -v role=${side#*:} -v mean=$mean -v bit=$bit \
                    'BEGIN {latency = mean + 2 * bit - 3; printf "%s\t%s\t%.1f\t%.1f\n", name, role, latency, latency - mean}'
            done
        done
    } > $work/reference/clock_${name}_chain_registers.tsv
done

# candidate NAME AWK: a copy of the reference tables with the FF table edited
candidate() {
    mkdir -p $work/$1
    cp $work/reference/*.tsv $work/$1/
    awk -F '\t' -v OFS='\t' "$2" $work/reference/clock_ff_chain_registers.tsv > $work/$1/clock_ff_chain_registers.tsv
}

compare() {
    python3 scripts/compare_chain_clock.py --reference-tables $work/reference --candidate-tables $work/$1
}

candidate same '{print}'
expect PASS chain_clock --shows "worst_ps=0.0 limit_ps=10" compare same
candidate late_11 '$1 == "u_chain.chain_east_data[2]$_DFF_P_/CLK" {$3 += 11.0} {print}'
expect FAIL chain_clock --shows 'miss: ff: u_chain.chain_east_data[2]$_DFF_P_/CLK arrives +11.0 ps from the reference' \
    compare late_11
candidate early_9 '$1 == "u_chain.chain_west_data[1]$_DFF_P_/CLK" {$3 -= 9.9} {print}'
expect PASS chain_clock --shows "corner=ff registers=8 worst_ps=-9.9" compare early_9

# A netlist read by the timer escapes the brackets in register names.
candidate escaped '{gsub(/\[/, "\\["); gsub(/\]/, "\\]"); print}'
expect PASS chain_clock --shows "worst_ps=0.0" compare escaped

candidate dropped '$1 != "u_chain.chain_west_data[3]$_DFF_P_/CLK" {print}'
expect FAIL chain_clock --shows 'u_chain.chain_west_data[3]$_DFF_P_/CLK is a chain port register of the reference only' \
    compare dropped
candidate swapped '$1 == "u_chain.chain_west_data[0]$_DFF_P_/CLK" {$2 = "launch"} {print}'
expect FAIL chain_clock --shows "is a launch register in the candidate and a capture register in the reference" \
    compare swapped
candidate no_launch '$2 != "launch" {print}'
expect FAIL chain_clock --shows "no launch register" compare no_launch
candidate unparsed '{print} NR == 3 {print "u_chain.extra/CLK\tcapture\tnone\t0.0"}'
expect FAIL chain_clock --shows "clock_ff_chain_registers.tsv:4: cannot read" compare unparsed
candidate no_ff '{print}'
rm $work/no_ff/clock_ff_chain_registers.tsv
expect FAIL chain_clock --shows "cannot read $work/no_ff/clock_ff_chain_registers.tsv" compare no_ff

# A clock check that stops leaves no table.
expect FAIL chain_clock --shows "clock_ss_chain_registers.tsv" \
    python3 scripts/compare_chain_clock.py --reference-tables $work/reference --corners ss \
    --candidate $work/missing.def $work/missing.spef $work/missing.sdc --work $work/stopped
exit $status
