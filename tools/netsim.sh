#!/usr/bin/env bash
# netsim.sh LOG TOP FILE_LIST [PLUSARGS...]
# four-state run with the cells' timing paths and checks off, as the kit's
# models carry no delays. Flops start unknown, or with NETSIM_START=random at
# random values drawn from SEED.
set -u
log=$1
top=$2
list=$3
shift 3
start=()
if [ "${NETSIM_START:-x}" = random ]; then
  start=(-initreg "random:${SEED:-1}")
fi
poppy sim -f "$list" --top "$top" --seed "${SEED:-1}" -nospecify "${start[@]}" \
  --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" "$@" > "$log" 2>&1
