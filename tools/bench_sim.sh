#!/bin/sh
# tools/bench_sim.sh WORK_DIR TOP SEED NAME=VALUE FILE... [+PLUSARG...]
# four-state run with one parameter of the top set; the compiled image is kept in WORK_DIR
work=$1
top=$2
seed=$3
parameter=$4
shift 4
mkdir -p "$work"
exec poppy sim --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" --cache "$work" \
    --top "$top" --seed "$seed" -G "$parameter" "$@"
