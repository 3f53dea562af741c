#!/usr/bin/env bash
# Install build and test dependencies
set -euo pipefail

# List the Debian packages behind each command
declare -A debian_package=(
  [make]=make
  [python3]=python3
  [tclsh]=tcl
  [rsync]=rsync
  [git]=git
  [patch]=patch
  [z3]=z3
)

missing=()
for command in "${!debian_package[@]}"; do
  if ! command -v "$command" >/dev/null 2>&1; then
    missing+=("${debian_package[$command]}")
  fi
done

# Install the missing Debian packages
if [ ${#missing[@]} -gt 0 ]; then
  echo "install: apt-get install ${missing[*]}"
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${missing[@]}"
fi

# Require the installed EDA tools
status=0
for command in signoff verilator yosys openroad klayout sby yices-smt2; do
  if command -v "$command" >/dev/null 2>&1; then
    echo "install: found $command"
  else
    echo "install: MISSING $command (part of the machine image, cannot be installed from a registry)"
    status=1
  fi
done
[ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || { echo "install: MISSING the IHP SG13G2 kit under PDK_ROOT"; status=1; }

# Require the team's own EDA tools
bash tools/check_tools.sh || status=1
exit $status
