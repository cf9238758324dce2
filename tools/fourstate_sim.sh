#!/bin/bash
# Usage: fourstate_sim.sh FILE_LIST TOP [SEED] [THREADS] [PLUSARGS...]
set -euo pipefail
file_list=$1
top=$2
seed=${3:-1}
threads=${4:-}
shift $(( $# < 4 ? $# : 4 ))
exec poppy sim -nospecify -f "$file_list" --top "$top" --seed "$seed" ${threads:+--threads "$threads"} "$@"
