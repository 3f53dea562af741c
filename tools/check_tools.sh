#!/usr/bin/env bash
# Check the team's EDA tools

status=0
for command in gatesyn laypnr poppy eqcheck; do
  if command -v "$command" >/dev/null 2>&1; then
    echo "install: found $command ($("$command" --version 2>&1 | head -1))"
  else
    echo "install: MISSING $command (part of the machine image, cannot be installed from a registry)"
    status=1
  fi
done
exit $status
