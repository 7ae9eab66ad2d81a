#!/usr/bin/env bash
# Checks that the four installed tools are on PATH and start
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  elif ! version=$("$tool" --version 2>&1); then
    echo "tool does not start: $tool"
    status=1
  else
    echo "$tool ${version#"$tool "}"
  fi
done
exit $status
