#!/bin/bash
# Check one configuration of a Murphi model and judge the verifier's outcome
#
#   check_model.sh OUT NAME MODEL DEADLOCK EXPECT [EDIT...]
#
# EDIT is a sed expression applied to a copy of MODEL (a constant or a mutation).
# EXPECT is "pass", or the text that the verifier must report for a failing run.

set -u

out=$1
name=$2
model=$3
deadlock=$4
expect=$5
shift 5

threads=2
time_limit=300

fail() {
    echo "$name: FAIL, $*"
    exit 1
}

command -v rumur > /dev/null || fail "rumur is not installed (Debian package rumur)"
command -v gcc > /dev/null || fail "gcc is not installed"
mkdir -p "$out" || fail "cannot make $out"

source=$out/$name.m
cp "$model" "$source" || fail "cannot copy $model"

# Every edit must change the copy, or a renamed line would go unnoticed
for edit in "$@"; do
    before=$(md5sum < "$source")
    sed -i -e "$edit" "$source" || fail "bad edit: $edit"
    if [ "$(md5sum < "$source")" = "$before" ]; then
        fail "edit matches nothing: $edit"
    fi
done

rumur --threads $threads --deadlock-detection "$deadlock" --output "$out/$name.c" "$source" \
    > "$out/$name.rumur.log" 2>&1 || fail "rumur cannot translate $source (see $out/$name.rumur.log)"
gcc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
    > "$out/$name.gcc.log" 2>&1 || fail "gcc cannot compile $out/$name.c (see $out/$name.gcc.log)"

start=$(date +%s.%N)
timeout $time_limit "$out/$name" > "$out/$name.log" 2>&1
status=$?
end=$(date +%s.%N)
seconds=$(echo "$start $end" | awk '{ printf "%.1f", $2 - $1 }')
explored=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)
summary="${explored:-no state count}, ${seconds} s"

[ $status -eq 124 ] && fail "time-out after $time_limit s"

# Short trace of an unexpected failure
trace() {
    grep -E '^[[:space:]]+(Assertion failed|invariant|liveness|deadlock|.*read of undefined)' "$out/$name.log" | head -3
    grep -E '^(Startstate|Rule) ' "$out/$name.log" | head -60
    echo "full log: $out/$name.log"
}

if [ "$expect" = pass ]; then
    if [ $status -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
        trace
        fail "the verifier reports an error ($summary)"
    fi
    echo "$name: PASS ($summary)"
else
    if [ $status -eq 0 ]; then
        fail "expected the failure \"$expect\" but the verifier found no error ($summary)"
    fi
    if ! grep -qF -- "$expect" "$out/$name.log"; then
        trace
        fail "failed, but not with \"$expect\" ($summary)"
    fi
    echo "$name: PASS, fails as expected with \"$expect\" ($summary)"
fi
