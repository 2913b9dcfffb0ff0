#!/bin/bash
# Runs its arguments once one of SLOTS lock files (default 2) under SLOT_DIR (default /tmp) is
# free, and holds that slot until the command ends. make signoff can otherwise put four sign-off
# runs on the machine at once near its end, and four did not fit in 48 GiB. The slots are
# machine-wide, so that runs from two checkouts share them too. Exit status 200 is the lock's own
# "busy" answer and is never passed on: the command's status is.
set -u
slots=${SLOTS:-2}
dir=${SLOT_DIR:-/tmp}
if [ $# -eq 0 ]; then
  echo "slot.sh: no command given" >&2
  exit 2
fi
while :; do
  for i in $(seq 1 "$slots"); do
    flock -n -E 200 "$dir/staghorn-signoff-slot-$i" "$@"
    status=$?
    if [ "$status" -ne 200 ]; then
      exit "$status"
    fi
  done
  sleep 15
done
