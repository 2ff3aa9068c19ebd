#!/bin/bash
set -euo pipefail

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
out=${1:-build/tech/asap7}

test -f "$kit/config.mk" || { echo "make_tech: no ASAP7 platform at $kit" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# KIT FILES
for entry in "$kit"/*; do
  name=$(basename "$entry")
  case $name in
    config.mk|setRC.tcl|fastroute.tcl) ;;
    *) ln -s "$entry" "$out/$name" ;;
  esac
done

# PLATFORM SETTINGS
cat > "$out/config.mk" <<MAKE
include $kit/config.mk

# Signals route on M2 to M7. M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export MAKE_TRACKS           = \$(PLATFORM_DIR)/make_tracks.tcl
export FASTROUTE_TCL         = \$(PLATFORM_DIR)/fastroute.tcl
export SET_RC_TCL            = \$(PLATFORM_DIR)/setRC.tcl
MAKE

# TRACKS
# The pad layer is not used in a block, so it gets no tracks.
grep -v '^make_tracks Pad' "$kit/openRoad/make_tracks.tcl" > "$out/make_tracks.tcl"

# GLOBAL ROUTING
cat > "$out/fastroute.tcl" <<'TCL'
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
TCL

# LAYER RC
# Wires are estimated with the per-layer values fitted to an extraction of a
# routed run (flow/layer_rc.tcl). Clock wires take the fitted M5 values, the
# layer that the tree is routed on, in place of the fitted average, which
# counts the leaf vias of short clock nets. The kit gives M8 and M9 no
# resistance, which stops power analysis (PSM-0021). Their values are those
# of the extraction rules.
layer_rc=$(dirname "$0")/layer_rc.tcl
test -f "$layer_rc" || { echo "make_tech: $layer_rc is missing" >&2; exit 1; }
{
  grep -v '^set_wire_rc' "$kit/setRC.tcl"
  grep '^set_' "$layer_rc" | grep -v '^set_wire_rc -clock'
  echo "set_layer_rc -layer M8 -resistance 8.4E-03"
  echo "set_layer_rc -layer M9 -resistance 8.9E-03"
  echo "set_wire_rc -clock -layer M5"
} > "$out/setRC.tcl"

# CUT RESISTANCE FOR EXTRACTION
# set_layer_rc -via writes its value into the technology's cut layer, and
# the database keeps it. The fitted via values above count the estimate's
# vias, of which the router lays two to three times as many, so an
# extraction with them overstates the routed resistance. Every extraction in
# the flow first takes the kit's cut values, as sign-off's extraction does.
# set_layer_rc scales by the Liberty's units, which a session that reads no
# Liberty lacks, so the values go to the database directly, in ohms.
awk '$1 == "set_layer_rc" && $2 == "-via" && $4 == "-resistance" {
       printf "[[ord::get_db_tech] findLayer %s] setResistance %.4g\n", $3, $5 * 1000; found++ }
     END { exit found ? 0 : 1 }' "$kit/setRC.tcl" > "$out/cut_rc.tcl" \
  || { echo "make_tech: no via resistance in $kit/setRC.tcl" >&2; exit 1; }

echo "make_tech: wrote $out"
