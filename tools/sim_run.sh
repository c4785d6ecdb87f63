#!/bin/sh
set -e

usage() {
  echo "usage: $0 [--cells] [--zero-start] [--define NAME] [--vcd FILE] [--stop-ps N] [--status FILE]" >&2
  echo "          [--threads N] [--seed N] FILE_LIST TOP [+PLUSARG...]" >&2
  exit 2
}

options=""
threads=4
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --cells) options="$options -nospecify"; shift ;;
    --zero-start) options="$options -initreg 0"; shift ;;
    --define) options="$options +define+$2"; shift 2 ;;
    --vcd) options="$options -vcd $2"; shift 2 ;;
    --stop-ps) options="$options -timeout $2"; shift 2 ;;
    --status) options="$options --status $2 --status-ended"; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --*) usage ;;
    *) break ;;
  esac
done
[ $# -ge 2 ] || usage
list=$1
top=$2
shift 2

# four states from an unknown start unless --zero-start; every file on a 1 ps
# grid, so that stop times and dumps count in ps whatever the cell models say
exec poppy sim -f "$list" --top "$top" --timescale-override 1ns/1ps --threads "$threads" --seed "$seed" $options "$@"
