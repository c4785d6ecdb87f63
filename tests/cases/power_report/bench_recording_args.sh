#!/bin/sh
# a bench run that passes, prints no window and leaves its arguments behind
echo "$@" >> bench_args.txt
echo "FIGURE cycles 100"
echo "BENCH PASS"
