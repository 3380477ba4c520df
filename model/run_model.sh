#!/bin/sh
# ============================================================================
# run_model.sh : generate, compile and check one model run
# ============================================================================

set -u

build=$1
name=$2
model=$3
overrides=$4
expect=$5
flags=${6:-}

: "${RUMUR:=rumur}" "${CC:=cc}" "${CFLAGS:=-O2 -mcx16}"
: "${THREADS:=3}" "${TIME_LIMIT:=300}" "${MEMORY_KB:=16000000}"

mkdir -p "$build"
source="$build/$name.m"
log="$build/$name.log"
rm -f "$build/$name.result"

# Constant overrides
cp "$model" "$source"
for setting in $overrides; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $constant *:\) *[^;]*;/\1 $value;/" "$source"
  if ! grep -q "^  $constant *: $value;" "$source"; then
    echo "$name: FAIL, constant $constant not found in $model"
    exit 1
  fi
done

# Generate and compile
if ! command -v "$RUMUR" > /dev/null; then
  echo "$name: FAIL, $RUMUR not found (Debian package rumur)"
  exit 1
fi
if ! "$RUMUR" --quiet --threads "$THREADS" $flags --output "$build/$name.c" "$source"; then
  echo "$name: FAIL, rumur could not generate the verifier"
  exit 1
fi
if ! $CC $CFLAGS -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "$name: FAIL, the verifier did not compile"
  exit 1
fi

# Check
start=$(date +%s)
( ulimit -v "$MEMORY_KB"; timeout "$TIME_LIMIT" "$build/$name" ) > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
summary="$name: ${states:-?} states, ${seconds} s"

if [ "$status" -eq 124 ]; then
  echo "$summary, FAIL, over the time limit of $TIME_LIMIT s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$summary, pass"
    echo "$summary, pass" > "$build/$name.result"
    exit 0
  fi
  echo "$summary, FAIL (exit $status):"
  grep -m 3 -i "error\|assert\|deadlock\|violated\|memory" "$log"
  exit 1
fi

# A seeded fault must be caught, and by the check it was aimed at
if [ "$status" -ne 0 ] && grep -q "error(s) found" "$log" && grep -q "$expect" "$log"; then
  echo "$summary, fault caught ($expect)"
  echo "$summary, fault caught" > "$build/$name.result"
  exit 0
fi
echo "$summary, FAIL, expected the verifier to report: $expect"
grep -m 3 -i "error\|assert\|deadlock\|violated" "$log"
exit 1
