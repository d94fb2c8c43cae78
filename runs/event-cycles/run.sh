#!/bin/sh
# Runs the event-cycle probe on the RTL of releases 1.5 and 1.6 (the patched copies that make builds) and
# writes out_1.5.txt and out_1.6.txt beside this script. Run from the project's root.
set -e
here=runs/event-cycles
make -s eco2-sources power-sources
for release in 1.5 1.6; do
    case $release in 1.5) src=build/eco2/src ;; 1.6) src=build/power/src ;; esac
    out=$here/out_$release.txt
    echo "# written by $here/run.sh on the RTL of release $release ($src/rtl)" > $out
    for run in 1 2 3 4 5 6 6:68 6:67; do
        scenario=${run%%:*}
        plusarg=""
        [ "$run" != "$scenario" ] && plusarg="+rst_at=${run#*:}"
        echo "== scenario $scenario $plusarg" >> $out
        tools/bench_sim.sh build/event-cycles/$release event_cycles_tb 1 SCENARIO=$scenario $here/event_cycles_tb.sv \
            $src/rtl/*.sv tb/fakeram_256x128_model.sv tb/cell_models.sv $plusarg > build/event-cycles/run.log 2>&1
        grep -E "^(rst_n|line|request|mismatch|access|cfg_|LINE_COUNT|STATUS|SEGMENT|fit_valid|trans_out)" \
            build/event-cycles/run.log >> $out
    done
done
