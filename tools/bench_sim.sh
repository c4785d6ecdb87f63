#!/bin/sh
set -e

usage() {
  echo "usage: $0 build OBJ_DIR TOP TIMESCALE FILE_LIST" >&2
  echo "       $0 run OBJ_DIR [+PLUSARG...]" >&2
  exit 2
}

[ $# -ge 2 ] || usage
step=$1
obj=$2
shift 2

case "$step" in
  build)
    [ $# -eq 3 ] || usage
    mkdir -p "$obj"
    exec poppy verilate --binary --timing -Wno-fatal --timescale "$2" --top-module "$1" \
      -j 4 --Mdir "$obj" -o bench -f "$3"
    ;;
  run)
    exec "$obj/bench" "$@"
    ;;
  *)
    usage
    ;;
esac
