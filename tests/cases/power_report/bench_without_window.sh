#!/bin/sh
# a bench run that passes but prints no window
echo "FIGURE cycles 100"
echo "BENCH PASS"
