#!/bin/sh
set -u

name=$1
out=$2
threads=$3
model=$4
shift 4

mkdir -p "$out"
source="$out/$name.m"
log="$out/$name.log"
cp "$model" "$source"

for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source"; then
    echo "$name: FAIL, $model has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
done

if ! rumur --threads "$threads" --output "$out/$name.c" "$source" > "$out/$name.rumur" 2>&1; then
  echo "$name: FAIL, rumur could not generate the checker (see $out/$name.rumur)"
  exit 1
fi
if ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
  echo "$name: FAIL, the checker did not compile"
  exit 1
fi

start=$(date +%s)
"$out/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

# The checker exits 0 only when no property failed and every cover was hit.
if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
  echo "$name: PASS, ${states:-?} states, $seconds s"
  exit 0
fi
reason=$(sed -n '/trace for the error:/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//; s/^[^ ]*\.m:[0-9.-]*: //')
[ -n "$reason" ] || reason=$(grep -m 1 -E 'violated|not hit|deadlock' "$log" | sed 's/^[[:space:]]*//')
echo "$name: FAIL, ${reason:-checker exit status $status}, ${states:-?} states, $seconds s (log $log)"
exit 1
