#!/usr/bin/env bash
# laypnr runs the OpenSTA scripts because it times a flat pair of instances in
# well under a minute.
exec "${LAYPNR:-/usr/local/bin/laypnr}" -threads "${TIMER_THREADS:-3}" -no_init -no_splash -exit "$@"
