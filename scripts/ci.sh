#!/usr/bin/env bash
# Continuous integration steps
set -u

threads="${THREADS:-4}"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - started)) s"
  fi
}

# Check the reference model
step model python3 model/test_model.py

# Check the locked limits, the design description and the bench of release 1.0
# The RTL copies of the releases up to 1.3 no longer change, so their mutant and coverage runs stay in make
# signoff, which runs every check of every release.
step signoff-function signoff run signoff/tabby_pwu.toml -j "$threads" \
  --only lock,design,bench --out build/signoff_ci

# Check the patched RTL of release 1.1 under the same bench
step eco-rtl make eco-rtl
step signoff-function-eco signoff run signoff/tabby_pwu_eco.toml -j "$threads" \
  --only lock,design,bench --out build/signoff_ci_eco

# Check the locked limits and the design description of the 140 MHz grade
# Its bench, mutants and coverage are those of release 1.1, the same RTL under the same bench.
step signoff-function-140 signoff run signoff/tabby_pwu_140.toml -j "$threads" \
  --only lock,design --out build/signoff_ci_140

# Prove the row term range that the patch rests on
step formal make formal-range

# Run the flow through global placement and prove its netlist equal to the RTL
step flow make THREADS="$threads" ci-flow

# Hold the placed design to the floorplan and scan targets
step floorplan make THREADS="$threads" check-floorplan

# Shift a pattern through every scan chain of the placed layout
step scan make THREADS="$threads" scan-check

# Look for unknown control outputs after reset, on the RTL and the synthesized netlist
step xcheck make THREADS="$threads" xcheck

# Run sign-off's early checks on the placed layout
step early make THREADS="$threads" early

# Run the 140 MHz grade through global placement, prove its netlist equal to the patched RTL, and run
# sign-off's early checks on its placed layout
step flow-140 make THREADS="$threads" grade-ci-flow
step early-140 make THREADS="$threads" grade-early

# Check the RTL of release 1.3 under the bench, since its patch changes the RTL of 1.1
step lp-rtl make lp-rtl
step signoff-function-lp signoff run signoff/tabby_pwu_lp.toml -j "$threads" \
  --only lock,design,bench --out build/signoff_ci_lp

# Run release 1.3 through global placement, prove its netlist equal to its RTL, and run sign-off's early
# checks on its placed layout
step flow-lp make THREADS="$threads" lp-ci-flow
step early-lp make THREADS="$threads" lp-early

# Check the locked limits and the design description of release 1.4
# Its RTL is that of release 1.3, whose bench, mutants and coverage run above.
step signoff-function-spare signoff run signoff/tabby_pwu_spare.toml -j "$threads" \
  --only lock,design --out build/signoff_ci_spare

# Check the RTL, model and vectors of release 1.5 under the bench, with its directed bench, mutants and coverage
step fix-rtl make fix-rtl
step fix-model python3 build/fix/model/test_model.py
step signoff-function-fix signoff run signoff/tabby_pwu_fix.toml -j "$threads" \
  --only lock,design,bench,mutants,coverage --out build/signoff_ci_fix
step fix-bench make fix-bench

# Play a receiver that waits for m_axis_tvalid and the status_busy hand-overs on the RTL of releases 1.0, 1.3,
# 1.5 and 1.8, and on 1.5 copies with the old global enable and the old busy flag, which must fail
step handshake make handshake-bench
step handshake-broken make handshake-bench-broken

# Check the locked limits and the design description of release 1.6
# Its RTL is that of release 1.5, whose bench, mutants and coverage run above.
step signoff-function-compact signoff run signoff/tabby_pwu_compact.toml -j "$threads" \
  --only lock,design --out build/signoff_ci_compact

# Run release 1.6 through global placement with its spares, prove its netlist equal to the 1.5 RTL, and run
# sign-off's early checks on its placed layout, since its floorplan is new
step flow-compact make THREADS="$threads" compact-ci-flow
step early-compact make THREADS="$threads" compact-early

# Check the locked limits and the design description of release 1.7
# Its RTL is that of release 1.5, and its layout starts from the detailed placement of release 1.6, so the
# flow through global placement and the early checks above are its own as well.
step signoff-function-compact-lp signoff run signoff/tabby_pwu_compact_lp.toml -j "$threads" \
  --only lock,design --out build/signoff_ci_compact_lp

# Check the RTL, model and vectors of release 1.8 under its own bench, with its mutants and coverage, and
# compare it with release 1.5 cycle by cycle on every 1.5 stream
step wide-rtl make wide-rtl wide-vectors
step signoff-function-wide signoff run signoff/tabby_pwu_wide.toml -j "$threads" \
  --only lock,design,bench,mutants,coverage --out build/signoff_ci_wide
step wide-compat make wide-compat

# Run release 1.8 through global placement with its spares, prove its netlist equal to its RTL, and run
# sign-off's early checks on its placed layout
step flow-wide make THREADS="$threads" wide-ci-flow
step early-wide make THREADS="$threads" wide-early

[ "$failed" -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
