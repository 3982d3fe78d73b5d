#!/bin/sh
# Check one Murphi model: run.sh pass|fail MODEL.m NAME BUILD_DIR
set -u
want=$1
model=$2
name=$3
build=$4

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL $name: rumur is not installed" >&2
  exit 1
fi
mkdir -p "$build"

rumur --threads 2 --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1 || {
  cat "$build/$name.rumur.log" >&2
  echo "FAIL $name: rumur could not generate the verifier" >&2
  exit 1
}
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || {
  echo "FAIL $name: verifier does not compile" >&2
  exit 1
}

# The verifier exits 0 with no error and 1 with errors found. Anything else
# is a crash or the time limit, and fails either way.
start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | sed 's/^[[:space:]]*//')
found=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
[ -n "$found" ] || found=$(grep -m1 ' not hit$' "$build/$name.log" | sed 's/^[[:space:]]*//')

case "$want:$status" in
  pass:0)
    if grep -q 'No error found' "$build/$name.log"; then
      echo "PASS $name: $states (${seconds}s wall)"
      exit 0
    fi
    ;;
  fail:1)
    if grep -q 'error(s) found' "$build/$name.log"; then
      echo "PASS $name fails as it must: $found (${seconds}s wall)"
      exit 0
    fi
    ;;
esac

case $status in
  0) echo "FAIL $name: no error found, but this variant must fail" >&2 ;;
  1) echo "FAIL $name: $found, see $build/$name.log" >&2 ;;
  124) echo "FAIL $name: time limit of 300 s reached" >&2 ;;
  *) echo "FAIL $name: verifier exited with status $status" >&2 ;;
esac
exit 1
