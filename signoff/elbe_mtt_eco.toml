# Elbe-MTT top level after the metal-only change on spare cells. It starts
# from a kept copy of the base's routed top, and its synthesised netlist is
# the changed RTL's.
include = ["signoff/elbe_mtt.limits.toml", "flow/bumps/elbe_mtt_sources.toml", "signoff/elbe_mtt.common.toml"]
name = "elbe_mtt_eco"
design = "designs/elbe_mtt.json"

[files]
synth = "build/elbe_mtt/1_synth.v"
odb = "build/elbe_mtt_eco/6_final.odb"
gds = "build/elbe_mtt_eco/6_final.gds"

# The change's snapshot bit 174 crosses between spare flops, whose names
# the change stage picks among the free ones.
[[crossing]]
scheme = "qualified"
from = ["spare_*_flop"]
to = ["spare_*_ring_flop"]
reason = "bit 174 of the counter snapshot, held in a core spare flop while the ring node's spare flop loads it on the synchronised snapshot acknowledge, as the other snapshot bits"

# Only wires and vias may change. M8 and M9 carry the bump straps.
[frozen]
start = "build/elbe_mtt_eco/start.odb"
keep = ["base_layers", "pins", "outline", "ports"]
layers = ["M8", "M9"]
reason = "the change is made on metal alone, with spare cells of the base, at the frozen outline and pins"
