#!/usr/bin/env bash
# ===========================================================================
# mutant_proof.sh : Proof that tile mutant 25 needs the test pins
# ===========================================================================
#
# Usage: scripts/mutant_proof.sh OUT_DIR [--broken]
#
# Tile mutant 25 inverts partner_in_root_layer in the strike of X node 10.
# It changes the strike exactly when node 10 launches a token across a
# link (launch_cross). That shows only where the strike matters: a partner
# in an upper layer, whose event the strike clears, or a link in -u or -v,
# whose edge the linked node owns and toggles with hop and strike. The
# check proves on the tile RTL, from an all-zero start with scan_en low,
# that neither happens. --broken asks instead that launch_cross never
# rises at all, which a trace breaks, so the check must fail. PROOF_SECONDS
# bounds the proof (2400 by default), and an undecided proof fails.
set -euo pipefail

out=${1:?usage: scripts/mutant_proof.sh OUT_DIR [--broken]}
node="u_mesh_x.g_node[10].u_node"
property=(--net "$node.launch_cross" --mask 1010 --unless "$node.partner_in_root_layer")
if [ "${2:-}" = "--broken" ]; then
  property=(--net "$node.launch_cross")
fi
seconds=${PROOF_SECONDS:-2400}
root=$(cd "$(dirname "$0")/.." && pwd)
files="qdec_pkg.sv qdec_clock_gate.sv qdec_node.sv qdec_mesh.sv qdec_touch_tree.sv qdec_sequencer.sv qdec_tile.sv"

for tool in yosys yosys-abc python3; do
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
      memory -nomap; memory_map; opt -fast; dffunmap; opt_clean; write_json $out/tile.json")

# Clock gates as enables, and the property
python3 "$root/scripts/mutant_model.py" "$out/tile.json" "$out/model.json" "${property[@]}"

# Single-clock model with scan_en low and every register starting at zero
TMPDIR=/tmp yosys -q -l "$out/model.log" \
  -p "read_json $out/model.json; hierarchy -top qdec_tile
      delete -port qdec_tile/scan_en; setundef -zero -undriven; opt_clean
      async2sync; formalff -clk2ff; techmap; opt -fast; dffunmap; aigmap
      setundef -zero -init; opt_clean; write_aiger -zinit $out/model.aig"

# Proof
status=0
timeout "$seconds" yosys-abc -c "read_aiger $out/model.aig; strash; scleanup; &get; &lcorr; &scl; &put; pdr" \
  > "$out/proof.log" 2>&1 || status=$?
if [ $status -eq 124 ]; then
  echo "MUTANT PROOF FAIL: undecided after $seconds s ($(grep -E '^ *[0-9]+ :' "$out/proof.log" | tail -1 | awk '{print "frame " $1}'))"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "MUTANT PROOF FAIL: the prover ended with status $status (see $out/proof.log)"
  exit 1
fi
if grep -q "^Property proved" "$out/proof.log"; then
  echo "MUTANT PROOF PASS: X node 10 never strikes where tile mutant 25 would differ while scan_en is low"
  exit 0
fi
echo "MUTANT PROOF FAIL: $(grep -E 'asserted|Property' "$out/proof.log" | head -1)"
exit 1
