#!/bin/sh
# Time every layout of this run at ss and ff with gate_paths.tcl, one session at a time.
#   scripts/gate/run_gate_paths.sh WORK_DIR RELEASE14_CHECKOUT
# Each layout is a sign-off output folder and the checkout whose constraints it was timed with:
# r13 release 1.3, r14 release 1.4, r13m release 1.3 with a setup margin of 0.15 ns, r14s release
# 1.4's synthesis laid out at 11.574 ns.
set -e
work=${1:?work folder}
release14=${2:?clean checkout of release 1.4 with its sign-off run}
here=$(cd "$(dirname "$0")" && pwd)
for layout in r13 r14 r13m r14s; do
    case $layout in
        r13) run=$work/so13; root=$work/rel13 ;;
        r14) run=$release14/build/signoff/vitebsk_csm; root=$release14 ;;
        r13m) run=$work/so13m; root=$work/rel13m ;;
        r14s) run=$work/so14s; root=$work/rel14s ;;
    esac
    for corner in ss_100C_1v60 ff_n40C_1v95; do
        out=$work/out/${layout}_${corner%%_*}
        GATE_RUN=$run GATE_ROOT=$root GATE_CORNER=$corner GATE_LABEL=$layout GATE_OUT=$out CORE_PERIOD_NS=11.574 \
            timeout 1800 openroad -no_splash -no_init -threads 8 -exit $here/gate_paths.tcl > $out.log 2>&1 \
            || { grep -v STA-1010 $out.log | tail -5; echo "gate paths: $layout $corner failed"; exit 1; }
        tail -1 $out.log
    done
done
