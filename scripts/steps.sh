# Step runner of ci.sh and signoff.sh
# Every step runs even after a failure, and the summary fails if any step did.
passed=0
failed=0
failures=()
background=()
STEP_LOGS=build/steps

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
    return 1
  fi
}

# A background step writes to its own log, which step_wait prints when it ends. A step whose
# result file is missing (killed, or its shell died) counts as failed.
step_background() {
  local name=$1
  mkdir -p "$STEP_LOGS"
  rm -f "$STEP_LOGS/$name.result"
  echo "=== $name: started beside the next steps, log $STEP_LOGS/$name.log"
  (
    passed=0
    failed=0
    step "$@"
    echo "$failed" > "$STEP_LOGS/$name.result"
  ) > "$STEP_LOGS/$name.log" 2>&1 &
  background+=("$name:$!")
}

step_wait() {
  local entry name
  for entry in "${background[@]}"; do
    name=${entry%%:*}
    wait "${entry##*:}"
    cat "$STEP_LOGS/$name.log"
    if [ "$(cat "$STEP_LOGS/$name.result" 2>/dev/null)" = 0 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
  background=()
}

steps_summary() {
  step_wait
  echo
  if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
