#!/usr/bin/env bash
# Sequential miter of an RTL module against its copy made by a sed script, over every input sequence
# from the all-zero state. Prints "proved", or "differs in frame N", and fails on anything else.
# usage: prove.sh SCRIPT.sed FOLDER
set -euo pipefail
script=$1
folder=$2
name=$(basename "$script" .sed)
target=$(sed -n '1s/^# \([^:]*\):.*/\1/p' "$script")
with=$(sed -n 's/^# with: //p' "$script")
module=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$target" | head -1)
mkdir -p "$folder"
sed -f "$script" "$target" > "$folder/$name.sv"
if cmp -s "$target" "$folder/$name.sv"; then echo "$name: the copy was not changed"; exit 1; fi

# Asynchronous resets become synchronous overrides, so a reset acts in the cycle in which it is low
export TMPDIR=/tmp
yosys -q -l "$folder/$name.yosys.log" -p "read_slang $target $folder/$name.sv $with; proc; opt_clean;
  miter -equiv -flatten $module ${module}_mutant miter; hierarchy -top miter; flatten; async2sync;
  techmap; opt -fast; dffunmap; setundef -zero; opt_clean; delete t:\$scopeinfo; write_blif $folder/$name.blif"
timeout 600 yosys-abc -c "read_blif $folder/$name.blif; strash; zero; pdr -T 300" > "$folder/$name.abc.log" 2>&1 || true

if grep -q '^Property proved' "$folder/$name.abc.log"; then
  echo "$name: proved"
elif frame=$(sed -n 's/^Output 0 of miter "miter" was asserted in frame \([0-9]*\)\..*/\1/p' "$folder/$name.abc.log") \
     && [ -n "$frame" ]; then
  echo "$name: differs in frame $frame"
else
  tail -5 "$folder/$name.abc.log"
  echo "$name: no result"
  exit 1
fi
