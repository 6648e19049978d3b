#!/usr/bin/env bash
# Usage: tools/timer.sh SCRIPT
# Runs an OpenSTA script in laypnr, which times a flat pair of instances in
# well under a minute.
exec "${LAYPNR:-/usr/local/bin/laypnr}" -threads "${TIMER_THREADS:-3}" -no_init -no_splash -exit "$@"
