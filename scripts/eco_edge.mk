# =============================================================================
# eco_edge.mk  Release 1.5 functional ECO on the routed 1.4 top
# =============================================================================
# The patch changes the register port at the top alone, so the partition
# of 1.5 is that of 1.3 and 1.4, views and GDS included.

EDGE_SRC         = build/eco/$(EDGE)
EDGE_TOP         = $(TOP)_$(EDGE)
EDGE_LEVELS_DIR  = build/eco/$(EDGE)_levels
EDGE_TOP_RTL     = $(addprefix $(EDGE_SRC)/,$(TOP_RTL))

# =============================================================================
# Patched sources and synthesis
# =============================================================================

$(eval $(call eco_source_rules,$(EDGE),$(EDGE_SRC)))

.PHONY: edge-sources
edge-sources: $(EDGE_SRC)/designs/$(CHAN).json

$(eval $(call fix_synth_rules,$(EDGE_TOP),$(TOP),$(EDGE_TOP_RTL),$(TOP_SDC),$(TOP_PARAMETERS),$(TOP_MACROS),$(CHAN),$(EDGE_SRC)/designs/$(CHAN).json))

# =============================================================================
# Top
# =============================================================================
# The routed 1.4 top holds the same partition abstract, so it is patched
# straight from its database.

EDGE_TOP_SCOPE   = u_reg_port u_reg_core_sync
EDGE_TOP_VIEWS   = VIEWS_DIR=$(EDGE_LEVELS_DIR)

$(EDGE_LEVELS_DIR)/$(CHAN)/abstract: $(FIX_CHAN_VIEWS)
	@mkdir -p $(EDGE_LEVELS_DIR)
	ln -sfn ../../$(FIX_CHAN) $(EDGE_LEVELS_DIR)/$(CHAN)
	ln -sfn ../../$(EDGE_TOP) $(EDGE_LEVELS_DIR)/$(TOP)

build/$(EDGE_TOP)/eco.inputs: build/$(HELD_TOP)/eco.odb build/$(HELD_TOP)/final.spef build/$(EDGE_TOP)/synth.v $(FIX_CHAN_VIEWS) FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) $(TOP_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(TOP).cfg.tcl flow/$(CHAN).cfg.tcl flow/eco_load.tcl flow/eco_patch.tcl flow/clock_groups.tcl flow/clock_taps.tcl $(wildcard tools/hooks/eco_netlist.tcl tools/hooks/eco_repair.tcl),$(DONT_USE) $(EDGE_TOP_SCOPE))

build/$(EDGE_TOP)/eco.odb: build/$(EDGE_TOP)/eco.inputs $(EDGE_LEVELS_DIR)/$(CHAN)/abstract
	LEVEL=$(TOP) BUILD_DIR=build/$(EDGE_TOP) $(EDGE_TOP_VIEWS) ECO_START=build/$(HELD_TOP) ECO_NETLIST=build/$(EDGE_TOP)/synth.v \
	ECO_SCOPE="$(EDGE_TOP_SCOPE)" \
	$(PNR_RUN) flow/eco_patch.tcl > build/$(EDGE_TOP)/eco.log 2>&1 || { tail -30 build/$(EDGE_TOP)/eco.log; exit 1; }
	@grep -E '^eco patch|^\[INFO DRT-0199\]' build/$(EDGE_TOP)/eco.log

$(eval $(call fix_final_rules,$(EDGE_TOP),$(TOP),$(TOP_SDC),$(EDGE_TOP_VIEWS),$(FIX_TOP_LEFS),build/$(FIX_CHAN)/final.gds,$(FIX_CHAN_VIEWS)))

build/$(EDGE_TOP)/final.spef: $(EDGE_LEVELS_DIR)/$(CHAN)/abstract

.PHONY: edge
edge: build/$(EDGE_TOP)/final.spef $(call earlier_gds,build/$(EDGE_TOP)/final.gds)

# =============================================================================
# Own checks of the 1.5 databases
# =============================================================================
# The 1.3 partition's databases with the 1.5 top: scan shift through both
# final netlists, the four-state reset check of the patched RTL, routed
# slack, routed clocks, every layout report with flat timing, and the reset
# check of both final netlists.

EDGE_BUILDS = build/$(FIX_CHAN)/final.spef build/$(FIX_CHAN)/final.gds $(FIX_CHAN_VIEWS) $(EDGE_LEVELS_DIR)/$(CHAN)/abstract \
              build/$(EDGE_TOP)/final.spef build/$(EDGE_TOP)/final.gds

$(eval $(call eco_clock_rules,$(EDGE_TOP),$(TOP),$(EDGE_LEVELS_DIR)))

.PHONY: edge-checks edge-scan edge-xcheck edge-slack edge-clocks edge-reports

edge-scan: $(EDGE_BUILDS)
	SCAN_BUILD=build/eco/$(EDGE)/scan SCAN_CHAN_NETLIST=$(abspath build/$(FIX_CHAN)/final.v) \
	SCAN_TOP_NETLIST=$(abspath build/$(EDGE_TOP)/final.v) tests/scan/run.sh

edge-xcheck: $(EDGE_SRC)/designs/$(CHAN).json
	XCHECK_BUILD=build/eco/$(EDGE)/xcheck XCHECK_SUBSTITUTE="$$(ls $(abspath $(EDGE_SRC))/rtl/*/*.v)" tests/xcheck/run.sh

edge-slack: $(EDGE_BUILDS)
	python3 scripts/check_slack.py routed $(FIX_CHAN) $(EDGE_TOP)

edge-clocks: $(foreach level,$(FIX_CHAN) $(EDGE_TOP),$(foreach corner,ss ff,build/$(level)/reports/clock_routed_$(corner).rpt))

edge-reports: $(EDGE_BUILDS)
	$(EDGE_TOP_VIEWS) $(MAKE) -k reports REPORT_SUFFIX=_$(EDGE) CHAN_REPORT_SUFFIX=_$(FIX)

edge-checks: edge-scan edge-xcheck edge-slack edge-clocks edge-reports equiv-fix-chan equiv-edge-top
