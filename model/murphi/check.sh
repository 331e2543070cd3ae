#!/usr/bin/env bash
set -euo pipefail

name=$1
model=$2
shift 2
expect=""
if [ "${1:-}" = "--expect" ]; then
  expect=$2
  shift 2
fi
out=${MODEL_BUILD:-build/model}
mkdir -p "$out"

if ! command -v rumur > /dev/null; then
  echo "model $name: rumur not found (Debian package rumur)" >&2
  exit 1
fi

# CONFIGURATION
cp "$(dirname "$0")/$model.m" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$out/$name.m"; then
    echo "model $name: $model.m has no constant $constant" >&2
    exit 1
  fi
  sed -i -E "s/^(  $constant : )[^;]*;/\1$value;/" "$out/$name.m"
done

# VERIFIER
rumur --quiet --threads 4 --deadlock-detection off --output "$out/$name.c" "$out/$name.m"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# RUN
start=$SECONDS
status=0
"$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$((SECONDS - start))
states=$(sed -n -E 's/^\s*([0-9]+) states, .*/\1/p' "$out/$name.log" | tail -n 1)
summary="${states:-no} states, $seconds s, log $out/$name.log"

if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "model $name: pass, $summary"
    exit 0
  fi
  grep -E "failed|violated|not hit|error" "$out/$name.log" | head -n 5 >&2 || true
  echo "model $name: FAIL, $summary" >&2
  exit 1
fi

# A counterexample run passes when the verifier stops on the expected property.
if [ "$status" -ne 0 ] && grep -q -F "$expect" "$out/$name.log"; then
  echo "model $name: counterexample found ($expect), $summary"
  exit 0
fi
echo "model $name: expected counterexample ($expect) not found, $summary" >&2
exit 1
