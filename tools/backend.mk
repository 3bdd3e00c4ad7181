# ROUTER SETTINGS OF THE BACK END
# The tree builder spends skew on timing unless a limit bounds it. 20 ps keeps
# port registers well inside the 30 ps that sign-off allows from the mean.
CTS_ARGS ?= -max_skew 20

DETAILED_ROUTE_ARGS ?=

# After the detailed route, timing is repaired on extracted wires and the last
# markers are mended.
POST_DETAIL_ROUTE_TCL ?= tools/hooks/post_detail_route.tcl

# Repair settings of the router's own, for every stage behind the tree.
REPAIR_TCL ?= tools/hooks/repair.tcl

BACKEND_TOOL_ENV = CTS_ARGS='$(CTS_ARGS)' DETAILED_ROUTE_ARGS='$(DETAILED_ROUTE_ARGS)' \
  POST_DETAIL_ROUTE_TCL=$(POST_DETAIL_ROUTE_TCL) REPAIR_TCL=$(REPAIR_TCL)

# The metal-only ECO checks its carried-over wires for opens.
ECO_CHECK_TCL ?= tools/hooks/eco_check.tcl
ECO_TOOL_ENV = ECO_CHECK_TCL=$(ECO_CHECK_TCL)
