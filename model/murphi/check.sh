#!/bin/bash
# usage: check.sh MODEL NAME [CONSTANT=VALUE ...]
# With FAULT=file.patch the patched model must fail with a message that the
# patch names on one of its "expect:" lines.
set -u

model=$1
name=$2
shift 2
out=${MODEL_BUILD:-build/model}
limit=${MODEL_TIMEOUT:-300}
threads=${THREADS:-4}
here=$(dirname "$0")

if ! command -v rumur >/dev/null; then
  echo "$name: rumur not found (Debian package rumur)" >&2
  exit 2
fi
mkdir -p "$out"

source=$here/$model.m
if [ -n "${FAULT:-}" ]; then
  expects=$(sed -n 's/^expect: //p' "$FAULT")
  if ! patch -s -o - "$source" "$FAULT" > "$out/$name.patched.m"; then
    echo "$name: fault does not apply" >&2
    exit 1
  fi
  source=$out/$name.patched.m
fi

edits=(-e '')
for setting in "$@"; do
  edits+=(-e "s/^  ${setting%%=*}: .*;/  ${setting%%=*}: ${setting#*=};/")
done
sed "${edits[@]}" "$source" > "$out/$name.m"

rumur --quiet --threads "$threads" --deadlock-detection stuck --value-type int16_t \
  --output "$out/$name.c" "$out/$name.m" || exit 1
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\t\([0-9]*\) states,.*/\1/p' "$out/$name.log")

if [ $status -eq 124 ]; then
  echo "$name: FAIL, time limit of $limit s reached"
  exit 1
fi
if [ -z "${FAULT:-}" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $out/$name.log"
  grep -A2 'error trace for the error' "$out/$name.log" | tail -1
  exit 1
fi
if [ $status -ne 0 ]; then
  while IFS= read -r expect; do
    if grep -qF -- "$expect" "$out/$name.log"; then
      echo "$name: caught ($expect), $states states, $seconds s"
      exit 0
    fi
  done <<< "$expects"
fi
echo "$name: FAIL, fault not caught as \"${expects//$'\n'/\" or \"}\", see $out/$name.log"
exit 1
