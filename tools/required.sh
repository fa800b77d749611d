#!/usr/bin/env bash
# Stops when a tool that the flow calls is not installed
status=0
for tool in gatesyn laypnr eqcheck poppy klayout; do
  command -v "$tool" >/dev/null || { echo "missing required tool: $tool"; status=1; }
done
exit $status
