#!/bin/sh
set -e

model_dir=$(cd "$(dirname "$0")" && pwd)
out_dir=${1:-build/model}
mkdir -p "$out_dir"

for name in scoreboard_protocol slice_pipeline; do
    rumur --deadlock-detection off "$model_dir/$name.m" --output "$out_dir/$name.c"
    cc -O2 -mcx16 -o "$out_dir/$name" "$out_dir/$name.c" -lpthread
    "$out_dir/$name" > "$out_dir/$name.log" 2>&1 || true
    grep -E "cover|states,|No error found|error\(s\) found" "$out_dir/$name.log" | grep -v "further liveness"
    grep -q "No error found" "$out_dir/$name.log" || { echo "$name: see $out_dir/$name.log"; exit 1; }
done
