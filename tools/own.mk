# Simulator and layout tool commands of the own sign-off scripts

# The scripts fill in {files}, a file list, and {top}, the bench.
OWN_SIMULATE = poppy sim --threads 1 --timescale 1ns/1ps -f {files} --top {top}

# Routed netlists run from X on the kit's cell models, without their
# specify blocks.
OWN_NETLIST_OPTIONS = -nospecify

OWN_LAYOUT = laypnr -exit -no_splash -threads 1
