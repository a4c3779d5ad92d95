#!/usr/bin/env bash
# Landing checks in order, with a pass and fail count
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step model make test-model
step cases make check-cases
step pins make check-pins
step bench make bench-ci
step throughput make throughput
step integration make integration-check-bad parent-trial-bad
step flow make place
step floorplan make check-floorplan
step early make early-ci
step halt-port make halt-port halt-port-bad
step ring-race make ring-race ring-race-bad

echo "failed steps:${failures:- none}"
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
