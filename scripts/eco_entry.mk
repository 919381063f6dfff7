# =============================================================================
# eco_entry.mk  Release 1.6 functional ECO at both levels
# =============================================================================
# The partition is patched from the routed 1.3 partition in its crossing,
# and the top from the routed 1.5 top in its register port, read again
# onto the new partition views.

ENTRY_SRC        = build/eco/$(ENTRY)
ENTRY_CHAN       = $(CHAN)_$(ENTRY)
ENTRY_TOP        = $(TOP)_$(ENTRY)
ENTRY_LEVELS_DIR = build/eco/$(ENTRY)_levels
ENTRY_CHAN_RTL   = $(addprefix $(ENTRY_SRC)/,$(CHAN_RTL))
ENTRY_TOP_RTL    = $(addprefix $(ENTRY_SRC)/,$(TOP_RTL))
ENTRY_CHAN_VIEWS = $(addprefix build/$(ENTRY_CHAN)/abstract/$(CHAN),.lef _ss.lib _ff.lib _tt.lib)
ENTRY_TOP_LEFS   = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) build/$(ENTRY_CHAN)/abstract/$(CHAN).lef

# =============================================================================
# Patched sources and synthesis
# =============================================================================

$(eval $(call eco_source_rules,$(ENTRY),$(ENTRY_SRC)))

.PHONY: entry-sources
entry-sources: $(ENTRY_SRC)/designs/$(CHAN).json

$(eval $(call fix_synth_rules,$(ENTRY_CHAN),$(CHAN),$(ENTRY_CHAN_RTL),$(CHAN_SDC),$(CHAN_PARAMETERS),$(CHAN_MACROS),,$(ENTRY_SRC)/designs/$(CHAN).json))
$(eval $(call fix_synth_rules,$(ENTRY_TOP),$(TOP),$(ENTRY_TOP_RTL),$(TOP_SDC),$(TOP_PARAMETERS),$(TOP_MACROS),$(CHAN),$(ENTRY_SRC)/designs/$(CHAN).json))

# =============================================================================
# Partition
# =============================================================================

ENTRY_CHAN_SCOPE = u_xing
ENTRY_TOP_SCOPE  = u_reg_port

build/$(ENTRY_CHAN)/eco.inputs: build/$(FIX_CHAN)/eco.odb build/$(FIX_CHAN)/final.spef build/$(ENTRY_CHAN)/synth.v FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) $(CHAN_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(CHAN).cfg.tcl flow/eco_load.tcl flow/eco_patch.tcl flow/clock_groups.tcl flow/clock_taps.tcl $(wildcard tools/hooks/eco_netlist.tcl tools/hooks/eco_repair.tcl),$(DONT_USE) $(ENTRY_CHAN_SCOPE))

build/$(ENTRY_CHAN)/eco.odb: build/$(ENTRY_CHAN)/eco.inputs
	LEVEL=$(CHAN) BUILD_DIR=build/$(ENTRY_CHAN) ECO_START=build/$(FIX_CHAN) ECO_NETLIST=build/$(ENTRY_CHAN)/synth.v ECO_SCOPE=$(ENTRY_CHAN_SCOPE) \
	$(PNR_RUN) flow/eco_patch.tcl > build/$(ENTRY_CHAN)/eco.log 2>&1 || { tail -30 build/$(ENTRY_CHAN)/eco.log; exit 1; }
	@grep -E '^eco patch|^\[INFO DRT-0199\]' build/$(ENTRY_CHAN)/eco.log

$(eval $(call fix_final_rules,$(ENTRY_CHAN),$(CHAN),$(CHAN_SDC),,$(CHAN_MACRO_LEFS),,))

# Views, one session a corner, on the window rule
$(eval $(call window_view_rules,$(ENTRY_CHAN)))

$(ENTRY_LEVELS_DIR)/$(CHAN)/abstract: $(ENTRY_CHAN_VIEWS)
	@mkdir -p $(ENTRY_LEVELS_DIR)
	ln -sfn ../../$(ENTRY_CHAN) $(ENTRY_LEVELS_DIR)/$(CHAN)
	ln -sfn ../../$(ENTRY_TOP) $(ENTRY_LEVELS_DIR)/$(TOP)

.PHONY: entry-chan entry-chan-views
entry-chan:       build/$(ENTRY_CHAN)/eco.odb build/$(ENTRY_CHAN)/final.spef build/$(ENTRY_CHAN)/final.gds
entry-chan-views: $(ENTRY_CHAN_VIEWS) $(ENTRY_LEVELS_DIR)/$(CHAN)/abstract

# =============================================================================
# Top
# =============================================================================
# A database carries the partition abstract it was built with, so the
# routed 1.5 top is read from its DEF onto the 1.6 views, with the 1.5
# top's extraction, and patched from there.

ENTRY_TOP_VIEWS = VIEWS_DIR=$(ENTRY_LEVELS_DIR)

build/$(ENTRY_TOP)/eco.inputs: build/$(EDGE_TOP)/final.def build/$(EDGE_TOP)/final.spef build/$(ENTRY_TOP)/synth.v $(ENTRY_CHAN_VIEWS) FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) $(TOP_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(TOP).cfg.tcl flow/$(CHAN).cfg.tcl flow/bus_windows_start.tcl flow/eco_load.tcl flow/eco_patch.tcl flow/clock_groups.tcl flow/clock_taps.tcl $(wildcard tools/hooks/eco_netlist.tcl tools/hooks/eco_repair.tcl),$(DONT_USE) $(ENTRY_TOP_SCOPE))

build/$(ENTRY_TOP)/eco.odb: build/$(ENTRY_TOP)/eco.inputs $(ENTRY_LEVELS_DIR)/$(CHAN)/abstract
	LEVEL=$(TOP) $(ENTRY_TOP_VIEWS) START_DEF=build/$(EDGE_TOP)/final.def START_DIR=build/$(ENTRY_TOP)/start \
	$(PNR_RUN) flow/bus_windows_start.tcl > build/$(ENTRY_TOP)/start.log 2>&1 || { tail -20 build/$(ENTRY_TOP)/start.log; exit 1; }
	cp build/$(EDGE_TOP)/final.spef build/$(ENTRY_TOP)/start/final.spef
	LEVEL=$(TOP) BUILD_DIR=build/$(ENTRY_TOP) $(ENTRY_TOP_VIEWS) ECO_START=build/$(ENTRY_TOP)/start ECO_NETLIST=build/$(ENTRY_TOP)/synth.v \
	ECO_SCOPE=$(ENTRY_TOP_SCOPE) \
	$(PNR_RUN) flow/eco_patch.tcl > build/$(ENTRY_TOP)/eco.log 2>&1 || { tail -30 build/$(ENTRY_TOP)/eco.log; exit 1; }
	@grep -E '^eco patch|^\[INFO DRT-0199\]' build/$(ENTRY_TOP)/eco.log

$(eval $(call fix_final_rules,$(ENTRY_TOP),$(TOP),$(TOP_SDC),$(ENTRY_TOP_VIEWS),$(ENTRY_TOP_LEFS),build/$(ENTRY_CHAN)/final.gds,$(ENTRY_CHAN_VIEWS)))

build/$(ENTRY_TOP)/final.spef: $(ENTRY_LEVELS_DIR)/$(CHAN)/abstract

.PHONY: entry-top entry
entry-top: build/$(ENTRY_TOP)/final.spef build/$(ENTRY_TOP)/final.gds
entry:     entry-chan entry-chan-views entry-top

# =============================================================================
# Own checks of the 1.6 databases
# =============================================================================
# Scan shift through both final netlists, the four-state reset check of
# the patched RTL, routed slack, routed clocks, every layout report with
# flat timing, and the proofs of both final netlists.

ENTRY_LEVELS = $(ENTRY_CHAN) $(ENTRY_TOP)
ENTRY_BUILDS = build/$(ENTRY_CHAN)/final.spef build/$(ENTRY_CHAN)/final.gds $(ENTRY_CHAN_VIEWS) $(ENTRY_LEVELS_DIR)/$(CHAN)/abstract \
               build/$(ENTRY_TOP)/final.spef build/$(ENTRY_TOP)/final.gds

$(eval $(call eco_clock_rules,$(ENTRY_CHAN),$(CHAN),$(ENTRY_LEVELS_DIR)))
$(eval $(call eco_clock_rules,$(ENTRY_TOP),$(TOP),$(ENTRY_LEVELS_DIR)))

.PHONY: entry-checks entry-scan entry-xcheck entry-slack entry-clocks entry-reports entry-resets test-resets

entry-scan: $(ENTRY_BUILDS)
	SCAN_BUILD=build/eco/$(ENTRY)/scan SCAN_CHAN_NETLIST=$(abspath build/$(ENTRY_CHAN)/final.v) \
	SCAN_TOP_NETLIST=$(abspath build/$(ENTRY_TOP)/final.v) tests/scan/run.sh

entry-xcheck: $(ENTRY_SRC)/designs/$(CHAN).json
	XCHECK_BUILD=build/eco/$(ENTRY)/xcheck XCHECK_SUBSTITUTE="$$(ls $(abspath $(ENTRY_SRC))/rtl/*/*.v)" tests/xcheck/run.sh

entry-slack: $(ENTRY_BUILDS)
	python3 scripts/check_slack.py routed $(ENTRY_LEVELS)

entry-clocks: $(foreach level,$(ENTRY_LEVELS),$(foreach corner,ss ff,build/$(level)/reports/clock_routed_$(corner).rpt))

entry-reports: $(ENTRY_BUILDS)
	$(ENTRY_TOP_VIEWS) $(MAKE) -k reports REPORT_SUFFIX=_$(ENTRY)

# Each asynchronously asserted reset reaches one register alone, and the
# check must find the 1.5 databases' splits.
entry-resets: $(ENTRY_BUILDS)
	PLATFORM_DIR=$(PLATFORM_DIR) tests/resets/run.sh --mended build/$(ENTRY_CHAN)/final.v build/$(ENTRY_TOP)/final.v

test-resets: build/$(FIX_CHAN)/final.v build/$(FIX_CHAN)/abstract/$(CHAN)_ss.lib build/$(EDGE_TOP)/final.v
	PLATFORM_DIR=$(PLATFORM_DIR) tests/resets/run.sh --self-test build/$(FIX_CHAN)/final.v build/$(EDGE_TOP)/final.v

entry-checks: entry-scan entry-xcheck entry-slack entry-clocks entry-reports entry-resets equiv-entry-chan equiv-entry-top
