# Step runner shared by ci.sh and signoff.sh. The caller sets logs and results.

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name" >> "$results"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$results"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Prints the count of passed and failed steps and fails if any step failed.
summary() {
  local passed failed
  passed=$(grep -c '^PASS' "$results")
  failed=$(grep -c '^FAIL' "$results")
  echo
  if [ "$failed" -gt 0 ]; then
    echo "failed: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
