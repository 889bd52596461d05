#!/bin/sh
# ===========================================================================
# run_gate_sim.sh : Run a testbench on gate netlists in poppy
# ===========================================================================

set -u

defines=""
plusargs=""
seed=1
seconds=1800
work=""
verdict=""
while getopts "D:p:s:T:w:k:" option; do
  case $option in
    D) defines="$defines +define+$OPTARG" ;;
    p) plusargs="$plusargs $OPTARG" ;;
    s) seed=$OPTARG ;;
    T) seconds=$OPTARG ;;
    w) work=$OPTARG ;;
    k) verdict=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ -z "$work" ] || [ -z "$verdict" ] || [ $# -lt 2 ]; then
  echo "usage: run_gate_sim.sh -w DIR -k VERDICT [-D MACRO] [-p +ARG] [-s SEED] [-T SECONDS] BENCH.sv NETLIST.v ..."
  exit 2
fi
bench=$1
top=$(basename "$bench" .sv)

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v
        asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v
        asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v"

# Missing inputs fail
command -v poppy > /dev/null || { echo "FAIL: poppy is not on PATH"; exit 1; }
for file in "$@"; do
  [ -s "$file" ] || { echo "FAIL: $file is missing or empty"; exit 1; }
done
for model in $models; do
  [ -s "$cells/$model" ] || { echo "FAIL: cell model $cells/$model is missing"; exit 1; }
done

# Copy the RVT models under LVT names outside the work tree, since the kit
# models no LVT cell.
lvt=$(mktemp -d "${TMPDIR:-/tmp}/qdec_lvt_models.XXXXXX") || exit 1
trap 'rm -rf "$lvt"' EXIT
for model in $models; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells/$model" > "$lvt/$model" || exit 1
done

mkdir -p "$work"
log=$work/sim.log
{
  printf '%s\n' "$@"
  for model in $models; do
    printf '%s\n%s\n' "$cells/$model" "$lvt/$model"
  done
} > "$work/files.f"

start=$(date +%s.%N)
timeout "$seconds" poppy sim -f "$work/files.f" --top "$top" --seed "$seed" -nospecify \
  --threads 4 --build-threads 4 $defines $plusargs +seed="$seed" \
  > "$log" 2>&1
status=$?
wall=$(echo "$(date +%s.%N) - $start" | bc)

grep -E "^(CHAIN|SESSION|UNLOAD|FLOPS|KNOWN|RESET|$verdict) " "$log"
if [ $status -eq 124 ]; then
  echo "FAIL: no result within $seconds s"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^$verdict PASS" "$log" || grep -q "^$verdict FAIL" "$log"; then
  grep -m 12 -i "error" "$log" | sed 's/^/    /'
  printf 'FAIL: exit %s, wall %.1f s, log %s\n' "$status" "$wall" "$log"
  exit 1
fi
printf 'PASS: wall %.1f s, log %s\n' "$wall" "$log"
