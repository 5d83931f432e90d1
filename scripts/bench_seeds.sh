#!/usr/bin/env bash
# Bench seed runs

# Run one test with one seed and print its line
# xargs calls the script again in this form for each run.
if [ "${1:-}" = "--one" ]; then
  bench=$2 logs=$3 period=$4 limit=$5 test=$6 seed=$7
  log=$logs/${test}_$seed.log
  start=$(date +%s%N)
  timeout "$limit" "$bench" +test="$test" +seed="$seed" +period_ns="$period" > "$log" 2>&1 < /dev/null
  status=$?
  seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { printf "%.2f", ns / 1e9 }')

  # Judge the run as the sign-off runs are judged
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf 'seeds: test=%-9s seed %3s  pass  %6s s\n' "$test" "$seed" "$seconds"
  else
    reason=$(grep -m 1 "BENCH FAIL" "$log")
    [ "$status" -eq 124 ] && reason="stopped at the limit of $limit s"
    [ -n "$reason" ] || reason="exit status $status, last line: ${last:-none}"
    printf 'seeds: test=%-9s seed %3s  FAIL  %6s s  %s, see %s\n' "$test" "$seed" "$seconds" "$reason" "$log"
  fi
  exit 0
fi

if [ $# -lt 7 ]; then
  echo "usage: bench_seeds.sh BENCH LOG_DIR PERIOD_NS SEEDS JOBS LIMIT_S TEST..." >&2
  exit 2
fi
bench=$1 logs=$2 period=$3 seeds=$4 jobs=$5 limit=$6
shift 6

# Check the arguments before any run
if [ ! -x "$bench" ]; then
  echo "seeds: no bench at $bench" >&2
  exit 1
fi
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "seeds: period '$period' is not a number of ns" >&2
  exit 1
fi
if ! [[ $seeds =~ ^[1-9][0-9]*$ && $jobs =~ ^[1-9][0-9]*$ && $limit =~ ^[1-9][0-9]*$ ]]; then
  echo "seeds: seeds, jobs and limit must be positive integers" >&2
  exit 1
fi

rm -rf "$logs"
mkdir -p "$logs"
expected=$(( $# * seeds ))
echo "seeds: $* with seeds 1 to $seeds at $period ns, $expected runs, $jobs at a time, logs in $logs"

# Start every run, a few at a time
start=$(date +%s)
for test in "$@"; do
  for seed in $(seq 1 "$seeds"); do
    echo "$test $seed"
  done
done | xargs -P "$jobs" -n 2 bash "$0" --one "$bench" "$logs" "$period" "$limit" | tee "$logs/results.txt"
elapsed=$(( $(date +%s) - start ))

# Count the results
passed=$(grep -c '  pass  ' "$logs/results.txt")
failed=$(grep -c '  FAIL  ' "$logs/results.txt")
echo "seeds: $(( passed + failed )) runs took $(( elapsed / 60 )) min $(( elapsed % 60 )) s"
echo "$passed passed, $failed failed"
if [ $(( passed + failed )) -ne "$expected" ]; then
  echo "seeds: $(( passed + failed )) of $expected runs gave a result" >&2
  exit 1
fi
[ "$failed" -eq 0 ]
