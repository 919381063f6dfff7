# =============================================================================
# eco_held.mk  Release 1.4 functional ECO on the routed 1.3 top
# =============================================================================
# The patch changes the register port and its reset at the top alone, so
# the partition of 1.4 is that of 1.3, views and GDS included.

HELD_SRC         = build/eco/$(HELD)
HELD_TOP         = $(TOP)_$(HELD)
HELD_LEVELS_DIR  = build/eco/$(HELD)_levels
HELD_TOP_RTL     = $(addprefix $(HELD_SRC)/,$(TOP_RTL))

# =============================================================================
# Patched sources and synthesis
# =============================================================================

$(eval $(call eco_source_rules,$(HELD),$(HELD_SRC)))

.PHONY: held-sources
held-sources: $(HELD_SRC)/designs/$(CHAN).json

$(eval $(call fix_synth_rules,$(HELD_TOP),$(TOP),$(HELD_TOP_RTL),$(TOP_SDC),$(TOP_PARAMETERS),$(TOP_MACROS),$(CHAN),$(HELD_SRC)/designs/$(CHAN).json))

# =============================================================================
# Top
# =============================================================================
# The routed 1.3 top already holds the 1.3 partition abstract, so it is
# patched straight from its database.

HELD_TOP_SCOPE   = u_reg_port u_regfile u_reg_rst_sync u_reg_core_sync
HELD_TOP_VIEWS   = VIEWS_DIR=$(HELD_LEVELS_DIR)

$(HELD_LEVELS_DIR)/$(CHAN)/abstract: $(FIX_CHAN_VIEWS)
	@mkdir -p $(HELD_LEVELS_DIR)
	ln -sfn ../../$(FIX_CHAN) $(HELD_LEVELS_DIR)/$(CHAN)
	ln -sfn ../../$(HELD_TOP) $(HELD_LEVELS_DIR)/$(TOP)

build/$(HELD_TOP)/eco.inputs: build/$(FIX_TOP)/eco.odb build/$(FIX_TOP)/final.spef build/$(HELD_TOP)/synth.v $(FIX_CHAN_VIEWS) FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) $(TOP_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(TOP).cfg.tcl flow/$(CHAN).cfg.tcl flow/eco_load.tcl flow/eco_patch.tcl flow/clock_groups.tcl flow/clock_taps.tcl $(wildcard tools/hooks/eco_netlist.tcl tools/hooks/eco_repair.tcl),$(DONT_USE) $(HELD_TOP_SCOPE))

build/$(HELD_TOP)/eco.odb: build/$(HELD_TOP)/eco.inputs $(HELD_LEVELS_DIR)/$(CHAN)/abstract
	LEVEL=$(TOP) BUILD_DIR=build/$(HELD_TOP) $(HELD_TOP_VIEWS) ECO_START=build/$(FIX_TOP) ECO_NETLIST=build/$(HELD_TOP)/synth.v \
	ECO_SCOPE="$(HELD_TOP_SCOPE)" \
	$(PNR_RUN) flow/eco_patch.tcl > build/$(HELD_TOP)/eco.log 2>&1 || { tail -30 build/$(HELD_TOP)/eco.log; exit 1; }
	@grep -E '^eco patch|^\[INFO DRT-0199\]' build/$(HELD_TOP)/eco.log

$(eval $(call fix_final_rules,$(HELD_TOP),$(TOP),$(TOP_SDC),$(HELD_TOP_VIEWS),$(FIX_TOP_LEFS),build/$(FIX_CHAN)/final.gds,$(FIX_CHAN_VIEWS)))

build/$(HELD_TOP)/final.spef: $(HELD_LEVELS_DIR)/$(CHAN)/abstract

.PHONY: held
held: build/$(HELD_TOP)/final.spef $(call earlier_gds,build/$(HELD_TOP)/final.gds)

# =============================================================================
# Own checks of the 1.4 databases
# =============================================================================
# The 1.3 partition's databases with the 1.4 top: scan shift through both
# final netlists, the four-state reset check of the patched RTL, routed
# slack, routed clocks and every layout report with flat timing.

HELD_BUILDS = build/$(FIX_CHAN)/final.spef build/$(FIX_CHAN)/final.gds $(FIX_CHAN_VIEWS) $(HELD_LEVELS_DIR)/$(CHAN)/abstract \
              build/$(HELD_TOP)/final.spef $(call earlier_gds,build/$(HELD_TOP)/final.gds)

$(eval $(call eco_clock_rules,$(HELD_TOP),$(TOP),$(HELD_LEVELS_DIR)))

.PHONY: held-checks held-scan held-xcheck held-slack held-clocks held-reports

held-scan: $(HELD_BUILDS)
	SCAN_BUILD=build/eco/$(HELD)/scan SCAN_CHAN_NETLIST=$(abspath build/$(FIX_CHAN)/final.v) \
	SCAN_TOP_NETLIST=$(abspath build/$(HELD_TOP)/final.v) tests/scan/run.sh

held-xcheck: $(HELD_SRC)/designs/$(CHAN).json
	XCHECK_BUILD=build/eco/$(HELD)/xcheck XCHECK_SUBSTITUTE="$$(ls $(abspath $(HELD_SRC))/rtl/*/*.v)" tests/xcheck/run.sh

held-slack: $(HELD_BUILDS)
	python3 scripts/check_slack.py routed $(FIX_CHAN) $(HELD_TOP)

held-clocks: $(foreach level,$(FIX_CHAN) $(HELD_TOP),$(foreach corner,ss ff,build/$(level)/reports/clock_routed_$(corner).rpt))

held-reports: $(HELD_BUILDS)
	$(HELD_TOP_VIEWS) $(MAKE) -k reports REPORT_SUFFIX=_$(HELD) CHAN_REPORT_SUFFIX=_$(FIX)

held-checks: held-scan held-xcheck held-slack held-clocks held-reports equiv-fix-chan equiv-held-top
