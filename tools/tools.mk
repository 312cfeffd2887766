# synthesis: netlist, stages for the equivalence check, reports, threads, constraints, sources
SYNTHESIZE = gatesyn tools/synth.tcl

# layout: each flow stage is an OpenROAD script
LAYOUT = laypnr -no_splash -threads $(NUM_THREADS) -exit

# layout pictures come from OpenROAD itself, which draws without a display
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# simulation and equivalence, for the later stages
SIMULATE = poppy sim
PROVE = eqcheck --config

# tool names as they appear in the stamps, so that a new version redoes its steps
TOOL_VERSIONS = gatesyn --version; laypnr -version
