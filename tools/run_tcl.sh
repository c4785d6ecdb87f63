#!/bin/sh
set -e
if [ $# -ne 1 ]; then
  echo "usage: $0 SCRIPT" >&2
  exit 2
fi
exec laypnr -exit "$1"
