#!/bin/sh
# ===========================================================================
# run_bench.sh : Build the testbench and run its runs
# ===========================================================================
#
# tools/run_bench.sh [-s verilator|poppy] [-c CASES] [-m MODELS.sv] [-r] [RUN ...]
#
# Runs from the project root. The sources, bench files and runs come from
# design.json. A run is named by its test, so "reset_both" selects the entry
# "+test=reset_both +seed=5". Logs go to build/tb/SIMULATOR/. -m adds cell
# models for local runs, since sign-off supplies the kit's own. -r runs an
# existing build again.

set -u

simulator=verilator
cases=""
models=""
rebuild=1
while getopts "s:c:m:r" option; do
  case $option in
    s) simulator=$OPTARG ;;
    c) cases=$OPTARG ;;
    m) models="$models $OPTARG" ;;
    r) rebuild=0 ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# Sources and runs
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
top=$(python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
runs=$(python3 -c "import json; print('\n'.join(a.replace(' ', '|') for a in json.load(open('design.json'))['bench']['plusargs']))")

work=build/tb/$simulator
mkdir -p "$work"
extra=""
[ -n "$cases" ] && extra="+cases=$cases"

# Build
case $simulator in
  verilator)
    if [ $rebuild = 1 ] || [ ! -x "$work/obj/bench" ]; then
      start=$(date +%s)
      verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --top-module "$top" -Mdir "$work/obj" -o bench $files $models \
        > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
      echo "build $(( $(date +%s) - start )) s"
    fi
    ;;
  poppy)
    printf '%s\n' $files $models > "$work/files.f"
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 2
    ;;
esac

# Runs
failed=0
for entry in $runs; do
  arguments=$(echo "$entry" | tr '|' ' ')
  name=$(echo "$arguments" | sed 's/.*+test=\([a-z_]*\).*/\1/')
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then
    continue
  fi
  seed=$(echo "$arguments" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  seed=${seed:-1}
  log=$work/$name.log
  start=$(date +%s.%N)
  case $simulator in
    verilator)
      "$work/obj/bench" $arguments $extra +verilator+rand+reset+2 +verilator+seed+"$seed" \
        +period_ns="$period" > "$log" 2>&1
      ;;
    poppy)
      # reset_both starts from random register values, the other runs from X
      start_state=""
      [ "$name" = reset_both ] && start_state="--two-state=random:$seed --two-state-module $(python3 -c "import json; print(json.load(open('design.json'))['top'])")"
      poppy sim -f "$work/files.f" --top "$top" --seed "$seed" --threads 4 --build-threads 4 \
        --cache "$work/cache" $start_state $arguments $extra +period_ns="$period" > "$log" 2>&1
      ;;
  esac
  status=$?
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's closing report lines start with "- "
  last=$(grep -v -e "^\s*$" -e "^- " "$log" | tail -1)
  simulated=$(sed -n 's/^RUN .* time_ns \([0-9.]*\) .*/\1/p' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-11s %-4s exit %-3s sim %10s ns  wall %6.1f s\n' "$name" "$verdict" "$status" "${simulated:-?}" "$wall"
  [ $verdict = FAIL ] && grep -m 3 "ERROR\|Error\|BENCH FAIL" "$log" | sed 's/^/    /'
done
exit $failed
