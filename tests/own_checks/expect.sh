status=0

# expect VERDICT NAME [--shows TEXT] COMMAND...
# The exit status and the CHECK line must both give VERDICT, and the output
# must contain TEXT where given.
expect() {
    local verdict=$1 name=$2 shows=""
    shift 2
    if [ "$1" = --shows ]; then
        shows=$2
        shift 2
    fi
    local output exit_status line
    output=$("$@" 2>&1)
    exit_status=$?
    line=$(echo "$output" | grep "^CHECK $name " | tail -1)
    if { [ "$verdict" = PASS ] && [ $exit_status -eq 0 ] && [[ $line == "CHECK $name PASS"* ]]; } \
        || { [ "$verdict" = FAIL ] && [ $exit_status -ne 0 ] && [[ $line == "CHECK $name FAIL"* ]]; }; then
        if [ -z "$shows" ] || echo "$output" | grep -qF -- "$shows"; then
            echo "ok: $line"
            return
        fi
    fi
    echo "wrong: expected $verdict${shows:+ showing '$shows'}, exit status $exit_status, from: $*"
    echo "$output" | tail -5
    status=1
}
