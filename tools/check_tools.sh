#!/usr/bin/env bash
# fails when a tool that the flow and the checks call is missing
status=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
if [ ! -d "${FLOW_HOME:-}/platforms/asap7" ]; then
  echo "missing platform files: FLOW_HOME/platforms/asap7 (FLOW_HOME is '${FLOW_HOME:-}')"
  status=1
fi
exit $status
