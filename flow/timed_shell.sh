#!/bin/bash
# A shell for make that times each recipe line: make ci SHELL=flow/timed_shell.sh
# with TIMED_SHELL_LOG naming the log. Each line of the log holds the start
# and end (seconds since the epoch), wall, user and system seconds, make's
# level, and the command's first 300 characters, tab-separated. User and
# system time include every child that the command waited for.
log=${TIMED_SHELL_LOG:?TIMED_SHELL_LOG names no log}
times=$(mktemp)
start=$(date +%s.%N)
/usr/bin/time -f '%e %U %S' -o "$times" /bin/bash "$@"
status=$?
end=$(date +%s.%N)
read -r wall user system < <(tail -n 1 "$times")
rm -f "$times"
command=${*: -1}
command=${command//$'\n'/ }
command=${command//$'\t'/ }
printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$start" "$end" "$wall" "$user" "$system" "${MAKELEVEL:-0}" "$status" "${command:0:300}" >> "$log"
exit $status
