#!/bin/sh
# Runs a stage's command; when it exits with status 3 (its route is to restart from an unrouted checkpoint in a
# fresh session), runs it once more with ROUTE_RESUME set. The first process has ended by then, so its memory is
# free for the second.
"$@"
status=$?
if [ "$status" -eq 3 ]; then
    echo "restarting the stage's route in a new session"
    ROUTE_RESUME=1 "$@"
    status=$?
fi
exit "$status"
