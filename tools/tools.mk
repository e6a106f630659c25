# SYNTHESIS
# The run record turns a failed SDC command or a refused input into a non-zero exit.
SYNTH = gatesyn --run-record $(LOG_DIR)/synth.run.json tools/synth.tcl

# PLACE AND ROUTE
# The thread count is pinned so that placement repeats from run to run.
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_HOOKS = tools/pnr_hooks.tcl

TOOL_VERSIONS = gatesyn --version; laypnr -version

# Settings of the router's own that the routing stages source after detailed routing.
ROUTE_HOOKS = tools/route_hooks.tcl

# Options of the tree builder's own: the limit on skew within each tree.
TREE_OPTIONS = -max_skew $(CTS_MAX_SKEW)
