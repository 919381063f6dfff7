# =============================================================================
# eco.mk  Release 1.1 functional ECO on the routed v1.0 databases
# =============================================================================

ECO     ?= run_stop
ECO_SRC  = build/eco/$(ECO)

# =============================================================================
# Patched sources
# =============================================================================

$(ECO_SRC).inputs: FORCE
	$(call inputs,$@,$(sort $(shell find rtl tb -type f)) designs/$(CHAN).json design.json $(wildcard eco/$(ECO)/*.patch) scripts/eco_sources.py)

$(ECO_SRC)/designs/$(CHAN).json: $(ECO_SRC).inputs
	python3 scripts/eco_sources.py --eco $(ECO) --out $(ECO_SRC)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/designs/$(CHAN).json

# =============================================================================
# Partition
# =============================================================================
# The ECO starts from the routed v1.0 partition and its extraction, and its
# level folder holds the same files as a level built from the RTL.

ECO_CHAN     = $(CHAN)_$(ECO)
ECO_TOP      = $(TOP)_$(ECO)
ECO_CHAN_RTL = $(addprefix $(ECO_SRC)/,$(CHAN_RTL))
# Links to the ECO's level folders under the levels' names, for the top's
# views (VIEWS_DIR) and the hand-off
ECO_LEVELS_DIR = build/eco/$(ECO)_levels
ECO_VIEWS      = $(ECO_LEVELS_DIR)
ECO_CHAN_VIEWS = $(addprefix build/$(ECO_CHAN)/abstract/$(CHAN),.lef _ss.lib _ff.lib _tt.lib)

build/$(ECO_CHAN)/synth.inputs: $(ECO_SRC)/designs/$(CHAN).json FORCE
	$(call inputs,$@,$(ECO_CHAN_RTL) $(CHAN_SDC) tools/synth.tcl,$(CHAN_PARAMETERS) $(CHAN_MACROS) $(SYNTH_EFFORT) $(DONT_USE))

build/$(ECO_CHAN)/synth.v: build/$(ECO_CHAN)/synth.inputs
	@mkdir -p build/$(ECO_CHAN)/synth
	SYNTH_TOP=$(CHAN) SYNTH_SOURCES="$(ECO_CHAN_RTL)" SYNTH_SDC="$(CHAN_SDC)" SYNTH_MACROS="$(CHAN_MACROS)" \
	SYNTH_BLACKBOXES="" SYNTH_PARAMETERS="$(CHAN_PARAMETERS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_OUT=build/$(ECO_CHAN)/synth SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > build/$(ECO_CHAN)/synth/synth.log 2>&1 || { tail -20 build/$(ECO_CHAN)/synth/synth.log; exit 1; }
	@grep -E '^cells|^area|^worst slack' build/$(ECO_CHAN)/synth/synth.log

build/$(ECO_CHAN)/eco.inputs: build/$(CHAN)/eco.odb build/$(CHAN)/final.spef build/$(ECO_CHAN)/synth.v FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) $(CHAN_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(CHAN).cfg.tcl flow/eco_load.tcl flow/eco_patch.tcl flow/clock_groups.tcl flow/clock_taps.tcl $(wildcard tools/hooks/eco_netlist.tcl tools/hooks/eco_repair.tcl),$(DONT_USE))

build/$(ECO_CHAN)/eco.odb: build/$(ECO_CHAN)/eco.inputs
	LEVEL=$(CHAN) BUILD_DIR=build/$(ECO_CHAN) ECO_START=build/$(CHAN) ECO_NETLIST=build/$(ECO_CHAN)/synth.v \
	$(PNR_RUN) flow/eco_patch.tcl > build/$(ECO_CHAN)/eco.log 2>&1 || { tail -30 build/$(ECO_CHAN)/eco.log; exit 1; }
	@grep -E '^eco patch|^\[INFO DRT-0199\]' build/$(ECO_CHAN)/eco.log

build/$(ECO_CHAN)/final.def build/$(ECO_CHAN)/final.v: build/$(ECO_CHAN)/eco.odb

build/$(ECO_CHAN)/final.inputs: build/$(ECO_CHAN)/eco.odb FORCE
	$(call inputs,$@,$< $(CHAN_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(CHAN).cfg.tcl flow/final.tcl)

build/$(ECO_CHAN)/final.spef: build/$(ECO_CHAN)/final.inputs
	LEVEL=$(CHAN) BUILD_DIR=build/$(ECO_CHAN) $(PNR_RUN) flow/final.tcl > build/$(ECO_CHAN)/final.log 2>&1 \
	|| { tail -20 build/$(ECO_CHAN)/final.log; exit 1; }
	@grep -E '^final:' build/$(ECO_CHAN)/final.log

build/$(ECO_CHAN)/gds.inputs: build/$(ECO_CHAN)/final.def FORCE
	$(call inputs,$@,$< $(CHAN_MACRO_LEFS) flow/stream.py)

build/$(ECO_CHAN)/final.gds: build/$(ECO_CHAN)/gds.inputs
	python3 flow/stream.py build/$(ECO_CHAN)/final.def $@.tmp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(STREAM_LEFS) $(CHAN_MACRO_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) --empty 'fake*' \
	    > build/$(ECO_CHAN)/stream.log 2>&1 || { tail -20 build/$(ECO_CHAN)/stream.log; exit 1; }
	mv $@.tmp $@
	@cat build/$(ECO_CHAN)/stream.log

# Views, one session a corner
build/$(ECO_CHAN)/abstract.inputs: build/$(ECO_CHAN)/final.spef FORCE
	$(call inputs,$@,$< build/$(ECO_CHAN)/eco.odb $(CHAN_SDC) flow/load.tcl flow/read_lefs.tcl flow/$(CHAN).cfg.tcl flow/abstract.tcl)

build/$(ECO_CHAN)/abstract/view.sdc: build/$(ECO_CHAN)/abstract.inputs
	@mkdir -p $(@D)
	cat $(CHAN_SDC) | grep -v '^set_driving_cell' > $@

build/$(ECO_CHAN)/abstract/$(CHAN)_%.lib: build/$(ECO_CHAN)/abstract/view.sdc
	LEVEL=$(CHAN) BUILD_DIR=build/$(ECO_CHAN) CORNER=$* ABSTRACT_STAGE=final $(PNR_RUN) flow/abstract.tcl \
	    > build/$(ECO_CHAN)/abstract_$*.log 2>&1 || { tail -20 build/$(ECO_CHAN)/abstract_$*.log; exit 1; }
	@grep -E '^abstract:' build/$(ECO_CHAN)/abstract_$*.log || true

build/$(ECO_CHAN)/abstract/$(CHAN).lef: build/$(ECO_CHAN)/abstract/$(CHAN)_ss.lib

# The top reads views from VIEWS_DIR/LEVEL/abstract.
$(ECO_VIEWS)/$(CHAN)/abstract: $(ECO_CHAN_VIEWS)
	@mkdir -p $(ECO_LEVELS_DIR)
	ln -sfn ../../$(ECO_CHAN) $(ECO_LEVELS_DIR)/$(CHAN)
	ln -sfn ../../$(ECO_TOP) $(ECO_LEVELS_DIR)/$(TOP)

.PHONY: eco-chan eco-chan-views
eco-chan:       build/$(ECO_CHAN)/eco.odb build/$(ECO_CHAN)/final.spef $(call earlier_gds,build/$(ECO_CHAN)/final.gds)
eco-chan-views: $(ECO_CHAN_VIEWS) $(ECO_VIEWS)/$(CHAN)/abstract

# =============================================================================
# Top
# =============================================================================
# The partition keeps its outline and pins, so the top's cells and clock
# tree stay as routed for v1.0. The top's M6 supply straps in the margins and
# channels, and any signal wire there, leave the partitions' bus windows, so
# that chip buses can cross the whole row. The top is then timed with the
# ECO's partition views, and its GDS takes the ECO's partition GDS.

build/$(ECO_TOP)/eco.inputs: build/$(TOP)/eco.odb build/$(TOP)/final.spef $(ECO_CHAN_VIEWS) FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) $(TOP_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(TOP).cfg.tcl flow/$(CHAN).cfg.tcl flow/eco_load.tcl flow/window_edits.tcl flow/eco_windows.tcl scripts/bus_windows.tcl)

build/$(ECO_TOP)/eco.odb: build/$(ECO_TOP)/eco.inputs $(ECO_VIEWS)/$(CHAN)/abstract
	LEVEL=$(TOP) BUILD_DIR=build/$(ECO_TOP) VIEWS_DIR=$(ECO_VIEWS) ECO_START=build/$(TOP) \
	$(PNR_RUN) flow/eco_windows.tcl > build/$(ECO_TOP)/eco.log 2>&1 || { tail -30 build/$(ECO_TOP)/eco.log; exit 1; }
	@grep -E '^eco windows|^\[INFO DRT-0199\]' build/$(ECO_TOP)/eco.log

build/$(ECO_TOP)/final.def build/$(ECO_TOP)/final.v: build/$(ECO_TOP)/eco.odb

build/$(ECO_TOP)/final.inputs: build/$(ECO_TOP)/eco.odb $(ECO_CHAN_VIEWS) FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) $(TOP_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(TOP).cfg.tcl flow/final.tcl)

build/$(ECO_TOP)/final.spef: build/$(ECO_TOP)/final.inputs $(ECO_VIEWS)/$(CHAN)/abstract
	LEVEL=$(TOP) BUILD_DIR=build/$(ECO_TOP) VIEWS_DIR=$(ECO_VIEWS) $(PNR_RUN) flow/final.tcl > build/$(ECO_TOP)/final.log 2>&1 \
	|| { tail -20 build/$(ECO_TOP)/final.log; exit 1; }
	@grep -E '^final:' build/$(ECO_TOP)/final.log

ECO_TOP_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) build/$(ECO_CHAN)/abstract/$(CHAN).lef

build/$(ECO_TOP)/gds.inputs: build/$(ECO_TOP)/final.def build/$(ECO_CHAN)/final.gds $(ECO_TOP_LEFS) FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) flow/stream.py)

build/$(ECO_TOP)/final.gds: build/$(ECO_TOP)/gds.inputs
	python3 flow/stream.py build/$(ECO_TOP)/final.def $@.tmp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(STREAM_LEFS) $(ECO_TOP_LEFS)) $(addprefix --gds ,$(STREAM_GDS) build/$(ECO_CHAN)/final.gds) --empty 'fake*' \
	    > build/$(ECO_TOP)/stream.log 2>&1 || { tail -20 build/$(ECO_TOP)/stream.log; exit 1; }
	mv $@.tmp $@
	@cat build/$(ECO_TOP)/stream.log

.PHONY: eco-top eco
eco-top: build/$(ECO_TOP)/final.spef $(call earlier_gds,build/$(ECO_TOP)/final.gds)
eco:     eco-chan eco-chan-views eco-top

# =============================================================================
# Own checks of the ECO's databases
# =============================================================================
# The same scripts as for v1.0, on the ECO's level folders: scan shift
# through the final netlists, the four-state reset check of the patched
# RTL, routed slack, routed clocks with the scheduled groups, and every
# layout report with flat timing.

ECO_LEVELS  = $(ECO_CHAN) $(ECO_TOP)
ECO_BUILDS  = build/$(ECO_CHAN)/final.spef $(call earlier_gds,build/$(ECO_CHAN)/final.gds) $(ECO_CHAN_VIEWS) $(ECO_VIEWS)/$(CHAN)/abstract \
              build/$(ECO_TOP)/final.spef $(call earlier_gds,build/$(ECO_TOP)/final.gds)

# $(1) level folder, $(2) level, $(3) folder of the ECO's level links
define eco_clock_rules
build/$(1)/reports/clock_routed_%.rpt: build/$(1)/final.spef $(3)/$(CHAN)/abstract FORCE
	@mkdir -p $$(@D)
	LEVEL=$(2) CORNER=$$* DB=build/$(1)/eco.odb SPEF=build/$(1)/final.spef VIEWS_DIR=$(3) \
	$$(PNR_RUN) scripts/clock_report.tcl > build/$(1)/clock_routed_$$*.log 2>&1; \
	status=$$$$?; grep -vE '^(read |\[|wrote |generated-by)' build/$(1)/clock_routed_$$*.log > $$@.new; cat $$@.new; \
	if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else $$(call open_item,clock_routed_$(1)_$$*); fi
endef

$(eval $(call eco_clock_rules,$(ECO_CHAN),$(CHAN),$(ECO_VIEWS)))
$(eval $(call eco_clock_rules,$(ECO_TOP),$(TOP),$(ECO_VIEWS)))

.PHONY: eco-checks eco-scan eco-xcheck eco-slack eco-clocks eco-reports

eco-scan: $(ECO_BUILDS)
	SCAN_BUILD=build/eco/$(ECO)/scan SCAN_CHAN_NETLIST=$(abspath build/$(ECO_CHAN)/final.v) \
	SCAN_TOP_NETLIST=$(abspath build/$(ECO_TOP)/final.v) tests/scan/run.sh

eco-xcheck: $(ECO_SRC)/designs/$(CHAN).json
	XCHECK_BUILD=build/eco/$(ECO)/xcheck XCHECK_SUBSTITUTE="$$(ls $(abspath $(ECO_SRC))/rtl/*/*.v)" tests/xcheck/run.sh

eco-slack: $(ECO_BUILDS)
	python3 scripts/check_slack.py routed $(ECO_LEVELS)

eco-clocks: $(foreach level,$(ECO_LEVELS),$(foreach corner,ss ff,build/$(level)/reports/clock_routed_$(corner).rpt))

eco-reports: $(ECO_BUILDS)
	VIEWS_DIR=$(ECO_VIEWS) $(MAKE) -k reports REPORT_SUFFIX=_$(ECO)

eco-checks: eco-scan eco-xcheck eco-slack eco-clocks eco-reports equiv-eco-chan equiv-top
