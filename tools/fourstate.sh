#!/bin/sh
# tools/fourstate.sh TOP SEED FILE...
top=$1
seed=$2
shift 2
exec poppy sim --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" --top "$top" --seed "$seed" "$@"
