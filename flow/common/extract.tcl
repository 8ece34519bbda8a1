# Parasitics of a routed stage for a held ECO pass, which reads them instead of extracting in its own
# session (extraction reorders the wires that the pass keeps).
source flow/common/load_stage.tcl
extract_corners $out/[file rootname $::env(STAGE_INPUT)].spef
