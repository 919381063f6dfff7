# =============================================================================
# eco_bus.mk  Release 1.2 metal ECO of the bus windows
# =============================================================================
# The ECO starts from the routed 1.1 databases of both levels and changes
# metal only: the partition's window obstructions move onto tracks that keep
# the spacing table, and the top's own metal leaves the windows.

BUS_CHAN        = $(CHAN)_$(BUS)
BUS_TOP         = $(TOP)_$(BUS)
BUS_LEVELS_DIR  = build/eco/$(BUS)_levels
BUS_CHAN_VIEWS  = $(addprefix build/$(BUS_CHAN)/abstract/$(CHAN),.lef _ss.lib _ff.lib _tt.lib)
BUS_RULE        = scripts/bus_windows.tcl scripts/window_rule.tcl
ABSTRACT_RULE   = scripts/abstract_windows.tcl scripts/report_load.tcl scripts/report_files.tcl

# =============================================================================
# Partition
# =============================================================================

build/$(BUS_CHAN)/eco.inputs: build/$(ECO_CHAN)/eco.odb build/$(ECO_CHAN)/final.spef FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) $(CHAN_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(CHAN).cfg.tcl flow/eco_load.tcl flow/bus_windows_load.tcl flow/window_edits.tcl flow/bus_windows_chan.tcl $(BUS_RULE),$(DONT_USE))

build/$(BUS_CHAN)/eco.odb: build/$(BUS_CHAN)/eco.inputs
	LEVEL=$(CHAN) BUILD_DIR=build/$(BUS_CHAN) ECO_START=build/$(ECO_CHAN) \
	$(PNR_RUN) flow/bus_windows_chan.tcl > build/$(BUS_CHAN)/eco.log 2>&1 || { tail -30 build/$(BUS_CHAN)/eco.log; exit 1; }
	@grep -E '^bus windows|^\[INFO DRT-0199\]' build/$(BUS_CHAN)/eco.log

build/$(BUS_CHAN)/final.def build/$(BUS_CHAN)/final.v: build/$(BUS_CHAN)/eco.odb

build/$(BUS_CHAN)/final.inputs: build/$(BUS_CHAN)/eco.odb FORCE
	$(call inputs,$@,$< $(CHAN_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(CHAN).cfg.tcl flow/final.tcl)

build/$(BUS_CHAN)/final.spef: build/$(BUS_CHAN)/final.inputs
	LEVEL=$(CHAN) BUILD_DIR=build/$(BUS_CHAN) $(PNR_RUN) flow/final.tcl > build/$(BUS_CHAN)/final.log 2>&1 \
	|| { tail -20 build/$(BUS_CHAN)/final.log; exit 1; }
	@grep -E '^final:' build/$(BUS_CHAN)/final.log

build/$(BUS_CHAN)/gds.inputs: build/$(BUS_CHAN)/final.def FORCE
	$(call inputs,$@,$< $(CHAN_MACRO_LEFS) flow/stream.py)

build/$(BUS_CHAN)/final.gds: build/$(BUS_CHAN)/gds.inputs
	python3 flow/stream.py build/$(BUS_CHAN)/final.def $@.tmp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(STREAM_LEFS) $(CHAN_MACRO_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) --empty 'fake*' \
	    > build/$(BUS_CHAN)/stream.log 2>&1 || { tail -20 build/$(BUS_CHAN)/stream.log; exit 1; }
	mv $@.tmp $@
	@cat build/$(BUS_CHAN)/stream.log

# Views, one session a corner. The SS session also writes the abstract,
# whose bus layer is then written again on the rule. $(1) level folder

define window_view_rules

build/$(1)/abstract.inputs: build/$(1)/final.spef FORCE
	$$(call inputs,$$@,$$< build/$(1)/eco.odb $(CHAN_SDC) flow/load.tcl flow/read_lefs.tcl flow/$(CHAN).cfg.tcl flow/abstract.tcl $(ABSTRACT_RULE) $(BUS_RULE))

build/$(1)/abstract/view.sdc: build/$(1)/abstract.inputs
	@mkdir -p $$(@D)
	cat $(CHAN_SDC) | grep -v '^set_driving_cell' > $$@

build/$(1)/abstract/$(CHAN)_%.lib: build/$(1)/abstract/view.sdc
	LEVEL=$(CHAN) BUILD_DIR=build/$(1) CORNER=$$* ABSTRACT_STAGE=final $$(PNR_RUN) flow/abstract.tcl \
	    > build/$(1)/abstract_$$*.log 2>&1 || { tail -20 build/$(1)/abstract_$$*.log; exit 1; }
	@grep -E '^abstract:' build/$(1)/abstract_$$*.log || true
	if [ $$* = ss ]; then \
	    LEVEL=$(CHAN) DB=build/$(1)/eco.odb LEF_IN=build/$(1)/abstract/$(CHAN).lef LEF_OUT=build/$(1)/abstract/$(CHAN).lef \
	    $$(PNR_RUN) $(firstword $(ABSTRACT_RULE)) > build/$(1)/abstract_rule.log 2>&1 || { tail -20 build/$(1)/abstract_rule.log; rm -f $$@; exit 1; }; \
	    grep -E '^abstract' build/$(1)/abstract_rule.log; \
	fi

build/$(1)/abstract/$(CHAN).lef: build/$(1)/abstract/$(CHAN)_ss.lib

endef

$(eval $(call window_view_rules,$(BUS_CHAN)))

$(BUS_LEVELS_DIR)/$(CHAN)/abstract: $(BUS_CHAN_VIEWS)
	@mkdir -p $(BUS_LEVELS_DIR)
	ln -sfn ../../$(BUS_CHAN) $(BUS_LEVELS_DIR)/$(CHAN)
	ln -sfn ../../$(BUS_TOP) $(BUS_LEVELS_DIR)/$(TOP)

.PHONY: bus-chan bus-chan-views
bus-chan:       build/$(BUS_CHAN)/eco.odb build/$(BUS_CHAN)/final.spef $(call earlier_gds,build/$(BUS_CHAN)/final.gds)
bus-chan-views: $(BUS_CHAN_VIEWS) $(BUS_LEVELS_DIR)/$(CHAN)/abstract

# =============================================================================
# Top
# =============================================================================
# The top keeps every cell, its clock tree and its pins. Its own M6 that
# breaks the rule on a window in the margins and channels comes off, and
# it is timed with the 1.2 partition views.

build/$(BUS_TOP)/eco.inputs: build/$(ECO_TOP)/final.def build/$(ECO_TOP)/final.spef $(BUS_CHAN_VIEWS) FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) $(TOP_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(TOP).cfg.tcl flow/$(CHAN).cfg.tcl flow/bus_windows_start.tcl flow/eco_load.tcl flow/bus_windows_load.tcl flow/window_edits.tcl flow/bus_windows_top.tcl $(BUS_RULE),$(DONT_USE))

# The start is the routed 1.1 top on the 1.2 partition view, with the 1.1
# top's extraction.
build/$(BUS_TOP)/eco.odb: build/$(BUS_TOP)/eco.inputs $(BUS_LEVELS_DIR)/$(CHAN)/abstract
	LEVEL=$(TOP) VIEWS_DIR=$(BUS_LEVELS_DIR) START_DEF=build/$(ECO_TOP)/final.def START_DIR=build/$(BUS_TOP)/start \
	$(PNR_RUN) flow/bus_windows_start.tcl > build/$(BUS_TOP)/start.log 2>&1 || { tail -20 build/$(BUS_TOP)/start.log; exit 1; }
	cp build/$(ECO_TOP)/final.spef build/$(BUS_TOP)/start/final.spef
	LEVEL=$(TOP) BUILD_DIR=build/$(BUS_TOP) VIEWS_DIR=$(BUS_LEVELS_DIR) ECO_START=build/$(BUS_TOP)/start \
	$(PNR_RUN) flow/bus_windows_top.tcl > build/$(BUS_TOP)/eco.log 2>&1 || { tail -30 build/$(BUS_TOP)/eco.log; exit 1; }
	@grep -E '^bus windows|^\[INFO DRT-0199\]' build/$(BUS_TOP)/eco.log

build/$(BUS_TOP)/final.def build/$(BUS_TOP)/final.v: build/$(BUS_TOP)/eco.odb

build/$(BUS_TOP)/final.inputs: build/$(BUS_TOP)/eco.odb $(BUS_CHAN_VIEWS) FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) $(TOP_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(TOP).cfg.tcl flow/final.tcl)

build/$(BUS_TOP)/final.spef: build/$(BUS_TOP)/final.inputs $(BUS_LEVELS_DIR)/$(CHAN)/abstract
	LEVEL=$(TOP) BUILD_DIR=build/$(BUS_TOP) VIEWS_DIR=$(BUS_LEVELS_DIR) $(PNR_RUN) flow/final.tcl > build/$(BUS_TOP)/final.log 2>&1 \
	|| { tail -20 build/$(BUS_TOP)/final.log; exit 1; }
	@grep -E '^final:' build/$(BUS_TOP)/final.log

BUS_TOP_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) build/$(BUS_CHAN)/abstract/$(CHAN).lef

build/$(BUS_TOP)/gds.inputs: build/$(BUS_TOP)/final.def build/$(BUS_CHAN)/final.gds $(BUS_TOP_LEFS) FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) flow/stream.py)

build/$(BUS_TOP)/final.gds: build/$(BUS_TOP)/gds.inputs
	python3 flow/stream.py build/$(BUS_TOP)/final.def $@.tmp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(STREAM_LEFS) $(BUS_TOP_LEFS)) $(addprefix --gds ,$(STREAM_GDS) build/$(BUS_CHAN)/final.gds) --empty 'fake*' \
	    > build/$(BUS_TOP)/stream.log 2>&1 || { tail -20 build/$(BUS_TOP)/stream.log; exit 1; }
	mv $@.tmp $@
	@cat build/$(BUS_TOP)/stream.log

.PHONY: bus-top bus
bus-top: build/$(BUS_TOP)/final.spef $(call earlier_gds,build/$(BUS_TOP)/final.gds)
bus:     bus-chan bus-chan-views bus-top

# =============================================================================
# Own checks of the 1.2 databases
# =============================================================================
# Scan shift through the final netlists, routed slack, routed clocks with
# the scheduled groups and every layout report with flat timing, the bus
# tracks on the rule among them. The RTL is 1.1's, so its four-state reset
# check is eco-xcheck.

BUS_LEVELS = $(BUS_CHAN) $(BUS_TOP)
BUS_BUILDS = build/$(BUS_CHAN)/final.spef $(call earlier_gds,build/$(BUS_CHAN)/final.gds) $(BUS_CHAN_VIEWS) $(BUS_LEVELS_DIR)/$(CHAN)/abstract \
             build/$(BUS_TOP)/final.spef $(call earlier_gds,build/$(BUS_TOP)/final.gds)

$(eval $(call eco_clock_rules,$(BUS_CHAN),$(CHAN),$(BUS_LEVELS_DIR)))
$(eval $(call eco_clock_rules,$(BUS_TOP),$(TOP),$(BUS_LEVELS_DIR)))

.PHONY: bus-checks bus-scan bus-slack bus-clocks bus-reports

bus-scan: $(BUS_BUILDS)
	SCAN_BUILD=build/eco/$(BUS)/scan SCAN_CHAN_NETLIST=$(abspath build/$(BUS_CHAN)/final.v) \
	SCAN_TOP_NETLIST=$(abspath build/$(BUS_TOP)/final.v) tests/scan/run.sh

bus-slack: $(BUS_BUILDS)
	python3 scripts/check_slack.py routed $(BUS_LEVELS)

bus-clocks: $(foreach level,$(BUS_LEVELS),$(foreach corner,ss ff,build/$(level)/reports/clock_routed_$(corner).rpt))

bus-reports: $(BUS_BUILDS)
	VIEWS_DIR=$(BUS_LEVELS_DIR) $(MAKE) -k reports REPORT_SUFFIX=_$(BUS)

# The 1.2 top's sign-off table starts from v1.0, because the 1.2 top's DEF
# is the 1.1 top's, which this check holds.
.PHONY: bus-top-same
bus-top-same: build/$(BUS_TOP)/final.def
	cmp build/$(ECO_TOP)/final.def build/$(BUS_TOP)/final.def && echo "bus-top-same: the 1.2 top's DEF is the 1.1 top's"

bus-checks: bus-scan eco-xcheck bus-slack bus-clocks bus-reports bus-top-same equiv-bus-chan equiv-bus-top

# =============================================================================
# The rule on the 1.1 databases
# =============================================================================
# The bus-track report must fail 1.1 at both levels: eight partition windows
# lie 36 to 68 nm from the M6 straps, and across the top the 1.1 view also
# puts a wide obstruction 32 nm from 22 more.

.PHONY: test-bus-rule
test-bus-rule: $(ECO_BUILDS)
	$(call expect,rule_chan_1.1,FAIL,^FAIL  755 of 763 windows keep the spacing rule,LEVEL=$(CHAN) DB=build/$(ECO_CHAN)/eco.odb $(PNR_RUN) scripts/report_tracks.tcl)
	$(call expect,top_same_v1.0,FAIL,differ: ,cmp build/$(TOP)/final.def build/$(BUS_TOP)/final.def)
	$(call expect,rule_top_1.1,FAIL,^FAIL  733 of 763 windows open from die edge to die edge,LEVEL=$(TOP) DB=build/$(ECO_TOP)/eco.odb VIEWS_DIR=$(ECO_VIEWS) $(PNR_RUN) scripts/report_tracks.tcl)
