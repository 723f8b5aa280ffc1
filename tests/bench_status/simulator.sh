#!/bin/sh
# Stand-in simulator: passes every run but the one whose plusargs name +fail
for word in "$@"; do
    case $word in
        +fail) echo "BENCH FAIL"; exit 1 ;;
    esac
done
echo "BENCH PASS"
