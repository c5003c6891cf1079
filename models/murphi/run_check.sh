#!/bin/sh
# Murphi model check

set -u

if [ $# -ne 6 ]; then
  echo "usage: $0 NAME MODEL CONFIG FAULT EXPECT BUILD_DIR" >&2
  echo "EXPECT is 'pass', or an extended regular expression the error must match" >&2
  exit 2
fi
name=$1
model=$2
config=$3
fault=$4
expect=$5
build=$6
threads=${THREADS:-2}
limit=${TIME_LIMIT:-300}
deadlock=${DEADLOCK_DETECTION:-stuck}

# check the tools
for tool in rumur "${CC:-cc}" timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL $name: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$build" || exit 1
base=$build/$name

# set configuration and fault
sed -e "s/^  CONFIG: [0-9]*;/  CONFIG: $config;/" -e "s/^  FAULT: [0-9]*;/  FAULT: $fault;/" \
  "$model" > "$base.m" || exit 1
if ! grep -q "^  FAULT: $fault;" "$base.m"; then
  echo "FAIL $name: no FAULT constant in $model"
  exit 1
fi
if grep -q "^  CONFIG: " "$model" && ! grep -q "^  CONFIG: $config;" "$base.m"; then
  echo "FAIL $name: CONFIG constant not set in $model"
  exit 1
fi

# generate and compile the verifier
echo "model $name: generating and compiling"
if ! rumur --threads "$threads" --deadlock-detection "$deadlock" --colour off \
     --output "$base.c" "$base.m" > "$base.rumur.log" 2>&1; then
  echo "FAIL $name: rumur rejected the model, see $base.rumur.log"
  exit 1
fi
if ! "${CC:-cc}" -std=gnu11 -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.cc.log" 2>&1; then
  echo "FAIL $name: verifier did not compile, see $base.cc.log"
  exit 1
fi

# run it under the time limit
echo "model $name: checking (limit ${limit} s, $threads threads, log $base.log)"
start=$(date +%s)
timeout "$limit" "$base" > "$base.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$base.log" | tail -n 1 | sed 's/^[[:space:]]*//')
errors=$(grep -E 'Assertion failed|invariant .* failed|liveness property .* violated|^[[:space:]]*deadlock$|cover .* not hit|undefined value|out of range|overflow|division by zero' "$base.log" | sed 's/^[[:space:]]*//')
error=$(printf '%s\n' "$errors" | head -n 1)

# A time-out, a crash or an unparsed result is a failure in either direction.
if [ $status -eq 124 ]; then
  echo "FAIL $name: ran past ${limit} s"
  exit 1
fi
if [ -z "$summary" ]; then
  echo "FAIL $name: no state count in $base.log (exit status $status)"
  exit 1
fi

# give the verdict
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$base.log"; then
    echo "PASS $name: $summary (${seconds} s wall)"
    exit 0
  fi
  echo "FAIL $name: ${error:-exit status $status}"
  echo "     counterexample in $base.log"
  exit 1
fi
caught=$(printf '%s\n' "$errors" | grep -E "$expect" | head -n 1)
if [ $status -ne 0 ] && [ -n "$caught" ]; then
  echo "PASS $name: fault caught: $caught"
  exit 0
fi
if [ $status -eq 0 ]; then
  echo "FAIL $name: fault not caught ($summary)"
else
  echo "FAIL $name: failed for another reason: ${error:-exit status $status}"
fi
exit 1
