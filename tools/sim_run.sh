#!/bin/sh
set -e

usage() {
  echo "usage: $0 [--cells] [--zero-start] [--define NAME] [--timescale U/P] [--vcd FILE] [--stop-ps N]" >&2
  echo "          [--status FILE] [--threads N] [--seed N] [--random-start MODULE SEED] FILE_LIST TOP [+PLUSARG...]" >&2
  exit 2
}

options=""
timescale=1ns/1ps
stop_ps=""
threads=4
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --cells) options="$options -nospecify"; shift ;;
    --zero-start) options="$options -initreg 0"; shift ;;
    --define) options="$options +define+$2"; shift 2 ;;
    --timescale) timescale=$2; shift 2 ;;
    --vcd) options="$options -vcd $2"; shift 2 ;;
    --stop-ps) stop_ps=$2; shift 2 ;;
    --status) options="$options --status $2 --status-ended"; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --random-start) options="$options --two-state=random:$3 --two-state-module $2"; shift 3 ;;
    --*) usage ;;
    *) break ;;
  esac
done
[ $# -ge 2 ] || usage
list=$1
top=$2
shift 2

# the stop time counts in ticks of the precision, as do the dump and the
# status line, so a stop given in ps is scaled to the precision here
if [ -n "$stop_ps" ]; then
  case "$stop_ps" in
    ''|*[!0-9]*) echo "$0: --stop-ps takes whole ps, not $stop_ps" >&2; exit 2 ;;
  esac
  case "${timescale#*/}" in
    1ps) per_ps=1 ;;
    100fs) per_ps=10 ;;
    10fs) per_ps=100 ;;
    1fs) per_ps=1000 ;;
    *) echo "$0: --stop-ps needs a precision of 1 ps or finer, not ${timescale#*/}" >&2; exit 2 ;;
  esac
  options="$options -timeout $((stop_ps * per_ps))"
fi

# four states from an unknown start unless --zero-start, or MODULE in two
# states from a random start drawn from SEED with --random-start; every file on the
# one timescale, so that stop times and dumps count in its precision whatever
# the cell models say
exec poppy sim -f "$list" --top "$top" --timescale-override "$timescale" --threads "$threads" --seed "$seed" $options "$@"
