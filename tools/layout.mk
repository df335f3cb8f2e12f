# ============================================================================
# layout.mk : place-and-route tool for the layout flow
# ============================================================================

# ---- tool -----------------------------------------------------------------
# laypnr takes OpenROAD's command line, Tcl and the flow's variables.  It can't
# hand its databases to OpenROAD, so stages also write DEF for the pictures and
# the checks.
LAYOUT_EXE     ?= /usr/local/bin/laypnr
LAYOUT_VERSION := $(shell $(LAYOUT_EXE) -version 2>/dev/null | head -1)

# ---- flow variables -------------------------------------------------------
LAYOUT_TOOL_VARS := OPENROAD_EXE=$(LAYOUT_EXE) LAYOUT_REPORT_TCL=$(CURDIR)/tools/layout_report.tcl \
                    LAYER_PARASITICS_FILE=$(CURDIR)/tools/layout_rc.tcl \
                    LAYOUT_TRUNK_TCL=$(CURDIR)/tools/layout_cts_trunk.tcl \
                    LAYOUT_ROUTED_REPAIR_TCL=$(CURDIR)/tools/layout_route_repair.tcl
