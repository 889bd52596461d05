#!/bin/bash
# ===========================================================================
# shift_power.sh : functional and shift power and drop, both levels
# ===========================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/shiftpower}
# Configuration of the top level, signoff/qdec_top_eco.toml for the ECO
TOP=${TOP:-signoff/qdec_top.toml}
BUMPS=${BUMPS:-build/top/reports/asap7/qdec_top/base/bumps.txt}
SESSIONS="0"
TOP_RUNS=${TOP_RUNS:-4}

# Shift runs hold one session for a window of random shift data. The core
# clock runs at the shift period, as on a tester, so that a stopped tile's
# clock pin shows no faster period than the shift mode signs off.
SHIFT_ARGS=(-D power_mode=shift -D power_from=shift_start_ns -D power_to=shift_end_ns)
shift_workload() {
    echo "power_workload=test=shift +shift_session=$1 +period_ns=10"
}

mkdir -p "$OUT"
failed=0

# A run's verdict is PARTIAL (exit 0) when power and ir pass, FAIL (exit 1)
# when a limit is missed, ERROR (exit 2) when the configuration is wrong.
run() {
    local name=$1
    shift
    if signoff run "$@" --only power,ir --out "$OUT/$name" > "$OUT/$name.log" 2>&1; then
        echo "$name: passed"
    else
        echo "$name: FAILED, see $OUT/$name.log"
        return 1
    fi
}

figure() {
    python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
        "$OUT/$1/report.json" "$2"
}

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

# Tile 0 shifts in session 0, and the tile's power is that of u_tile0. The
# functional run takes tile 0's decode phase of the busiest round, and
# tile_round the whole busiest round, the window of release 1.0.
run tile_func  signoff/qdec_tile.toml -j 2 &
tile_func=$!
run tile_round signoff/qdec_tile.toml -j 2 -D power_from=peak_start_ns -D power_to=peak_end_ns &
tile_round=$!
run tile_shift signoff/qdec_tile.toml -j 2 "${SHIFT_ARGS[@]}" -D "$(shift_workload 0)" &
tile_shift=$!
wait $tile_func  || failed=1
wait $tile_round || failed=1
wait $tile_shift || failed=1

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------

# The committed file has the feed points alone. The runs here give every tile
# the power of its own run at this level, and in shift every tile draws its
# shift power, which bounds each session's drop.
python3 scripts/bump_sources.py --bumps "$BUMPS" || exit 1
python3 scripts/bump_sources.py --bumps "$BUMPS" --out "$OUT/top_func.toml" \
    --macro-mw "qdec_tile=$(figure tile_func power_mw)" || exit 1
python3 scripts/bump_sources.py --bumps "$BUMPS" --out "$OUT/top_shift.toml" \
    --macro-mw "qdec_tile=$(figure tile_shift power_mw)" || exit 1

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

pids=()
run top_func "$TOP" -j 1 -D "power_file=$OUT/top_func.toml" &
pids+=($!)
# The whole busiest round, the top's window before release 1.1
run top_round "$TOP" -j 1 -D "power_file=$OUT/top_func.toml" \
    -D power_from=peak_start_ns -D power_to=peak_end_ns &
pids+=($!)
for session in $SESSIONS; do
    # At most TOP_RUNS runs at a time, one thread each
    if [ ${#pids[@]} -ge "$TOP_RUNS" ]; then
        wait "${pids[0]}" || failed=1
        pids=("${pids[@]:1}")
    fi
    SCAN_SESSION=$session run "top_shift$session" "$TOP" -j 1 "${SHIFT_ARGS[@]}" \
        -D "$(shift_workload "$session")" \
        -D "power_file=$OUT/top_shift.toml" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done

# ---------------------------------------------------------------------------
# Session table
# ---------------------------------------------------------------------------

python3 scripts/shift_sessions.py "$OUT" | tee "$OUT/sessions.txt" || failed=1
exit $failed
