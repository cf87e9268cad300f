#!/bin/sh
# run from the repository root; every bad variant must fail
set -u

out=${MODEL_OUT:-build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"
failed=0

# run NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the variant must raise
run() {
  name=$1
  model=$2
  expect=$3
  shift 3

  cp "$model" "$out/$name.m"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/$name.m"
    if ! grep -q "^  $constant: $value;" "$out/$name.m"; then
      echo "FAIL $name: no constant $constant in $model"
      failed=1
      return
    fi
  done

  if ! rumur --threads "$threads" --colour off --output "$out/$name.c" "$out/$name.m" > "$out/$name.gen.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: model does not build (see $out/$name.gen.log, $out/$name.cc.log)"
    failed=1
    return
  fi

  start=$(date +%s)
  nice timeout 300 "./$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -m1 -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log")

  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "PASS $name: $states in ${seconds} s"
    else
      echo "FAIL $name: exit $status after ${seconds} s (see $out/$name.log)"
      failed=1
    fi
  else
    if grep -q "$expect" "$out/$name.log"; then
      echo "PASS $name: fails as it must, \"$expect\", $states"
    else
      echo "FAIL $name: the bad variant did not raise \"$expect\" (see $out/$name.log)"
      failed=1
    fi
  fi
}

pipeline=models/tag_pipeline.m
messages=models/tag_messages.m

# good configurations
run messages "$messages" pass
run pipeline_2lanes "$pipeline" pass LANES=2 BLOCKS=2 VIEWS=2
run pipeline_3lanes "$pipeline" pass LANES=3 BLOCKS=3 VIEWS=1

# bad variants
run messages_no_skid_exclusion "$messages" "holds another block" SKID_EXCLUSION=false
run messages_no_saved_bits "$messages" "holds another block\|before any refill" SAVED_BITS=false
run messages_no_owner_check "$messages" "holds another block\|belongs to the loaded view" OWNER_CHECK=false
run messages_no_frame_clear "$messages" "holds another block" FRAME_CLEAR=false
run pipeline_no_skid_exclusion "$pipeline" "holds another block" LANES=2 BLOCKS=2 VIEWS=2 SKID_EXCLUSION=false
run pipeline_no_frame_clear "$pipeline" "holds another block" LANES=2 BLOCKS=2 VIEWS=2 FRAME_CLEAR=false
run pipeline_no_split "$pipeline" "deadlock" LANES=3 BLOCKS=3 VIEWS=1 SPLIT_GROUPS=false

exit $failed
