# Tool commands behind the flow's make targets

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = FLOW_HOOKS=tools/hooks laypnr -exit -no_splash -threads $(FLOW_THREADS)
