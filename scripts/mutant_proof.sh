#!/usr/bin/env bash
# ===========================================================================
# mutant_proof.sh : Proofs that surviving tile mutants need the test pins
# ===========================================================================
#
# Usage: scripts/mutant_proof.sh OUT_DIR [--broken] [MUTANT...]
#
# Each proof runs on the tile RTL, flattened once, with the clock gates as
# enables, scan_en held low and every register starting at zero. It shows
# that the state where the named tile mutant would differ is never reached
# (verification, section 6). --broken asks a property of each mutant that
# a trace breaks, and then every proof must end in a trace. PROOF_SECONDS
# bounds each proof (600 by default), and an undecided proof fails. The
# mutants default to those whose proofs are kept (25, 21 and 6). The
# attempts for 1, 5 and 32 can be named, but have no broken form.
set -euo pipefail

out=${1:?usage: scripts/mutant_proof.sh OUT_DIR [--broken] [MUTANT...]}
shift
broken=0
if [ "${1:-}" = "--broken" ]; then
  broken=1
  shift
fi
mutants=("$@")
if [ ${#mutants[@]} -eq 0 ]; then
  mutants=(25 21 6)
fi
seconds=${PROOF_SECONDS:-600}
root=$(cd "$(dirname "$0")/.." && pwd)
files="qdec_pkg.sv qdec_clock_gate.sv qdec_node.sv qdec_mesh.sv qdec_touch_tree.sv qdec_sequencer.sv qdec_tile.sv"

for tool in yosys yosys-abc python3 timeout; do
  command -v $tool >/dev/null || { echo "MUTANT PROOF FAIL: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Tile RTL, flattened, with the clock gate cell as a box
cat > "$out/gate_box.sv" <<'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
EOF
(cd "$root/rtl" && TMPDIR=/tmp yosys -q -l "$out/read.log" \
  -p "read_slang --top qdec_tile $out/gate_box.sv $files; prep -top qdec_tile; flatten
      memory -nomap; memory_map; opt -fast; dffunmap; opt_clean; write_json $out/tile.json") \
  || { echo "MUTANT PROOF FAIL: the tile RTL did not read (see $out/read.log)"; exit 1; }

failed=0
for mutant in "${mutants[@]}"; do
  # Property of each mutant, and its broken form
  case $mutant in
    25)
      # Node 10 launches across -u or -v, or strikes a partner above layer 0.
      # The broken form asks that no target ever sits in its layer 1, because
      # pdr takes over 8 minutes to find the frame-78 trace of a launch.
      node="u_mesh_x.g_node[10].u_node"
      property=(--net "$node.launch_cross" --mask 1010 --unless "$node.partner_in_root_layer")
      wrong=(--cube "$node.event_q[1]=1")
      claim="X node 10 never strikes where the inverted root-layer test would differ"
      ;;
    21)
      # Node 35 strikes a target in layer 2 of node 31. The broken form asks
      # that no target ever sits there.
      node="u_mesh_z.g_node[31].u_node"
      property=(--cube "$node.link_strike[3]=1,$node.link_strike_layer[11:9]=2")
      wrong=(--cube "$node.event_q[2]=1")
      claim="Z node 35 never strikes a target in layer 2 of Z node 31"
      ;;
    6)
      # Node 4 launches untouched, or with its record in layer 2. The broken
      # form asks that layer 2 is never the lowest layer of a first touch.
      node="u_mesh_z.g_node[4].u_node"
      property=(--cube "$node.launch=1,$node.touched_q=0" --cube "$node.launch=1,$node.partner_layer_q=2")
      wrong=(--cube "$node.grow=1,$node.reset=0,$node.restart=0,$node.touched_q=0,$node.touch[1:0]=0,$node.touch[2]=1")
      claim="Z node 4 never launches untouched or with a layer-2 record"
      ;;
    1|5)
      # Window registers of Z node 49 (48) change while the gate is closed.
      # Undecided after 1,200 s, so outside the default list.
      node="u_mesh_z.g_node[$(( mutant == 1 ? 49 : 48 ))].u_node"
      property=(--hold "$node.u_window_gate.u_cell")
      wrong=()
      claim="window registers of $node hold whenever the gate is closed"
      ;;
    32)
      # An X node holds a walking token while unclaimed. Undecided after
      # 1,200 s, so outside the default list.
      property=()
      for index in $(seq 0 59); do
        node="u_mesh_x.g_node[$index].u_node"
        property+=(--cube "$node.walker_q[0]=1,$node.claimed_q[0]=0" --cube "$node.walker_q[1]=1,$node.claimed_q[0]=0")
      done
      wrong=()
      claim="no X node holds a walking token while unclaimed"
      ;;
    *)
      echo "MUTANT PROOF FAIL: tile mutant $mutant has no proof"
      failed=1
      continue
      ;;
  esac
  if [ $broken -eq 1 ] && [ ${#wrong[@]} -eq 0 ]; then
    echo "MUTANT PROOF FAIL: tile mutant $mutant has no broken form"
    failed=1
    continue
  fi
  if [ $broken -eq 1 ]; then
    property=("${wrong[@]}")
  fi
  run="$out/mutant_$mutant"
  mkdir -p "$run"

  # Clock gates as enables, and the property
  if ! python3 "$root/scripts/mutant_model.py" "$out/tile.json" "$run/model.json" "${property[@]}" \
       > "$run/model.out"; then
    echo "MUTANT PROOF FAIL: tile mutant $mutant: $(tail -1 "$run/model.out")"
    failed=1
    continue
  fi

  # Single-clock model with scan_en low and every register starting at zero
  if ! TMPDIR=/tmp yosys -q -l "$run/model.log" \
       -p "read_json $run/model.json; hierarchy -top qdec_tile
           delete -port qdec_tile/scan_en; setundef -zero -undriven; opt_clean
           async2sync; formalff -clk2ff; techmap; opt -fast; dffunmap; aigmap
           setundef -zero -init; opt_clean; write_aiger -zinit $run/model.aig" > /dev/null; then
    echo "MUTANT PROOF FAIL: tile mutant $mutant: the model did not build (see $run/model.log)"
    failed=1
    continue
  fi

  # Proof
  start=$(date +%s)
  status=0
  timeout "$seconds" yosys-abc -c "read_aiger $run/model.aig; strash; scleanup; &get; &lcorr; &scl; &put; pdr" \
    > "$run/proof.log" 2>&1 || status=$?
  took=$(( $(date +%s) - start ))
  trace=$(grep -o "was asserted in frame [0-9]*" "$run/proof.log" | head -1 || true)
  if [ $status -eq 124 ]; then
    result="FAIL" verdict="undecided after $seconds s"
  elif [ $status -ne 0 ]; then
    result="FAIL" verdict="the prover ended with status $status (see $run/proof.log)"
  elif grep -q "^Property proved" "$run/proof.log"; then
    result="PASS" verdict="$claim ($took s)"
    [ $broken -eq 1 ] && result="FAIL" verdict="broken property proved ($took s)"
  elif [ -n "$trace" ]; then
    result="FAIL" verdict="property $trace ($took s)"
    [ $broken -eq 1 ] && result="PASS" verdict="broken property fails, $trace ($took s)"
  else
    result="FAIL" verdict="no verdict in $run/proof.log"
  fi
  [ $result = PASS ] || failed=1
  echo "MUTANT PROOF $result: tile mutant $mutant: $verdict"
done
exit $failed
