#!/usr/bin/env bash
# the tools that the flow calls by name; a missing one fails the run
missing=0
for tool in gatesyn laypnr poppy eqcheck yosys; do
  if command -v "$tool" >/dev/null; then
    echo "tool $tool: $(command -v "$tool")"
  else
    echo "missing tool: $tool"
    missing=1
  fi
done
exit "$missing"
