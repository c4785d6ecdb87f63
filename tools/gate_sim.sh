#!/bin/sh
set -e
if [ $# -lt 2 ]; then
  echo "usage: $0 FILE_LIST TOP [SEED]" >&2
  exit 2
fi
exec poppy sim -f "$1" --top "$2" -nospecify --seed "${3:-1}"
