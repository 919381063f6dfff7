# =============================================================================
# eco_restart.mk  Release 1.3 functional ECO on the routed 1.2 databases
# =============================================================================
# Both levels take a logic patch from a synthesis of the patched RTL: the
# crossing in the partition, the block control at the top. Each starts from
# its routed 1.2 database, and only new gates move.

FIX_SRC          = build/eco/$(FIX)
FIX_CHAN         = $(CHAN)_$(FIX)
FIX_TOP          = $(TOP)_$(FIX)
FIX_LEVELS_DIR   = build/eco/$(FIX)_levels
FIX_CHAN_RTL     = $(addprefix $(FIX_SRC)/,$(CHAN_RTL))
FIX_TOP_RTL      = $(addprefix $(FIX_SRC)/,$(TOP_RTL))
FIX_CHAN_VIEWS   = $(addprefix build/$(FIX_CHAN)/abstract/$(CHAN),.lef _ss.lib _ff.lib _tt.lib)

# =============================================================================
# Patched sources
# =============================================================================
# An ECO's patches come after those of the earlier ECOs that its base file
# names. $(1) ECO, $(2) folder of the patched copy

eco_patches = $(shell base=$(1); while [ -n "$$base" ]; do ls eco/$$base/*.patch eco/$$base/base 2>/dev/null; \
                base=$$(cat eco/$$base/base 2>/dev/null); done)

define eco_source_rules

$(2).inputs: FORCE
	$$(call inputs,$$@,$$(sort $$(shell find rtl tb -type f)) designs/$(CHAN).json design.json $(call eco_patches,$(1)) scripts/eco_sources.py)

$(2)/designs/$(CHAN).json: $(2).inputs
	python3 scripts/eco_sources.py --eco $(1) --out $(2)

endef

$(eval $(call eco_source_rules,$(FIX),$(FIX_SRC)))

.PHONY: fix-sources
fix-sources: $(FIX_SRC)/designs/$(CHAN).json

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================
# $(1) level folder, $(2) level, $(3) RTL, $(4) SDC, $(5) parameters,
# $(6) macros, $(7) black boxes, $(8) patched sources

define fix_synth_rules

build/$(1)/synth.inputs: $(8) FORCE
	$$(call inputs,$$@,$(3) $(4) tools/synth.tcl,$(5) $(6) $(7) $$(SYNTH_EFFORT) $$(DONT_USE))

build/$(1)/synth.v: build/$(1)/synth.inputs
	@mkdir -p build/$(1)/synth
	SYNTH_TOP=$(2) SYNTH_SOURCES="$(3)" SYNTH_SDC="$(4)" SYNTH_MACROS="$(6)" \
	SYNTH_BLACKBOXES="$(7)" SYNTH_PARAMETERS="$(5)" SYNTH_EFFORT=$$(SYNTH_EFFORT) \
	SYNTH_OUT=build/$(1)/synth SYNTH_NETLIST=$$@ \
	$$(SYNTH_RUN) > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	@grep -E '^cells|^area|^worst slack' build/$(1)/synth/synth.log

endef

$(eval $(call fix_synth_rules,$(FIX_CHAN),$(CHAN),$(FIX_CHAN_RTL),$(CHAN_SDC),$(CHAN_PARAMETERS),$(CHAN_MACROS),,$(FIX_SRC)/designs/$(CHAN).json))
$(eval $(call fix_synth_rules,$(FIX_TOP),$(TOP),$(FIX_TOP_RTL),$(TOP_SDC),$(TOP_PARAMETERS),$(TOP_MACROS),$(CHAN),$(FIX_SRC)/designs/$(CHAN).json))

# =============================================================================
# Extraction and GDS of a patched level
# =============================================================================
# $(1) level folder, $(2) level, $(3) SDC, $(4) environment, $(5) LEFs,
# $(6) GDS of hardened blocks, $(7) inputs of the views

define fix_final_rules

build/$(1)/final.def build/$(1)/final.v: build/$(1)/eco.odb

build/$(1)/final.inputs: build/$(1)/eco.odb $(7) FORCE
	$$(call inputs,$$@,$$(filter-out FORCE,$$^) $(3) flow/load_corners.tcl flow/read_lefs.tcl flow/$(2).cfg.tcl flow/final.tcl)

build/$(1)/final.spef: build/$(1)/final.inputs
	LEVEL=$(2) BUILD_DIR=build/$(1) $(4) $$(PNR_RUN) flow/final.tcl > build/$(1)/final.log 2>&1 \
	|| { tail -20 build/$(1)/final.log; exit 1; }
	@grep -E '^final:' build/$(1)/final.log

build/$(1)/gds.inputs: build/$(1)/final.def $(5) $(6) FORCE
	$$(call inputs,$$@,$$(filter-out FORCE,$$^) flow/stream.py)

build/$(1)/final.gds: build/$(1)/gds.inputs
	python3 flow/stream.py build/$(1)/final.def $$@.tmp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $$(addprefix --lef ,$(STREAM_LEFS) $(5)) $$(addprefix --gds ,$(STREAM_GDS) $(6)) --empty 'fake*' \
	    > build/$(1)/stream.log 2>&1 || { tail -20 build/$(1)/stream.log; exit 1; }
	mv $$@.tmp $$@
	@cat build/$(1)/stream.log

endef

# =============================================================================
# Partition
# =============================================================================
# The patch changes the crossing alone at the partition and the block
# control alone at the top, so a logic change that reaches no register of
# theirs stays as routed.

FIX_CHAN_SCOPE = u_xing
FIX_TOP_SCOPE  = u_blkctl

build/$(FIX_CHAN)/eco.inputs: build/$(BUS_CHAN)/eco.odb build/$(BUS_CHAN)/final.spef build/$(FIX_CHAN)/synth.v FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) $(CHAN_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(CHAN).cfg.tcl flow/eco_load.tcl flow/eco_patch.tcl flow/clock_groups.tcl flow/clock_taps.tcl $(wildcard tools/hooks/eco_netlist.tcl tools/hooks/eco_repair.tcl),$(DONT_USE) $(FIX_CHAN_SCOPE))

build/$(FIX_CHAN)/eco.odb: build/$(FIX_CHAN)/eco.inputs
	LEVEL=$(CHAN) BUILD_DIR=build/$(FIX_CHAN) ECO_START=build/$(BUS_CHAN) ECO_NETLIST=build/$(FIX_CHAN)/synth.v ECO_SCOPE=$(FIX_CHAN_SCOPE) \
	$(PNR_RUN) flow/eco_patch.tcl > build/$(FIX_CHAN)/eco.log 2>&1 || { tail -30 build/$(FIX_CHAN)/eco.log; exit 1; }
	@grep -E '^eco patch|^\[INFO DRT-0199\]' build/$(FIX_CHAN)/eco.log

$(eval $(call fix_final_rules,$(FIX_CHAN),$(CHAN),$(CHAN_SDC),,$(CHAN_MACRO_LEFS),,))

# Views, one session a corner, on the window rule
$(eval $(call window_view_rules,$(FIX_CHAN)))

$(FIX_LEVELS_DIR)/$(CHAN)/abstract: $(FIX_CHAN_VIEWS)
	@mkdir -p $(FIX_LEVELS_DIR)
	ln -sfn ../../$(FIX_CHAN) $(FIX_LEVELS_DIR)/$(CHAN)
	ln -sfn ../../$(FIX_TOP) $(FIX_LEVELS_DIR)/$(TOP)

.PHONY: fix-chan fix-chan-views
fix-chan:       build/$(FIX_CHAN)/eco.odb build/$(FIX_CHAN)/final.spef $(call earlier_gds,build/$(FIX_CHAN)/final.gds)
fix-chan-views: $(FIX_CHAN_VIEWS) $(FIX_LEVELS_DIR)/$(CHAN)/abstract

# =============================================================================
# Top
# =============================================================================
# A database carries the partition abstract it was built with, so the
# routed 1.2 top is read from its DEF onto the 1.3 views, with the 1.2
# top's extraction, and patched from there.

FIX_TOP_VIEWS = VIEWS_DIR=$(FIX_LEVELS_DIR)
FIX_TOP_LEFS  = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) build/$(FIX_CHAN)/abstract/$(CHAN).lef

build/$(FIX_TOP)/eco.inputs: build/$(BUS_TOP)/final.def build/$(BUS_TOP)/final.spef build/$(FIX_TOP)/synth.v $(FIX_CHAN_VIEWS) FORCE
	$(call inputs,$@,$(filter-out FORCE,$^) $(TOP_SDC) flow/load_corners.tcl flow/read_lefs.tcl flow/$(TOP).cfg.tcl flow/$(CHAN).cfg.tcl flow/bus_windows_start.tcl flow/eco_load.tcl flow/eco_patch.tcl flow/clock_groups.tcl flow/clock_taps.tcl $(wildcard tools/hooks/eco_netlist.tcl tools/hooks/eco_repair.tcl),$(DONT_USE) $(FIX_TOP_SCOPE))

build/$(FIX_TOP)/eco.odb: build/$(FIX_TOP)/eco.inputs $(FIX_LEVELS_DIR)/$(CHAN)/abstract
	LEVEL=$(TOP) $(FIX_TOP_VIEWS) START_DEF=build/$(BUS_TOP)/final.def START_DIR=build/$(FIX_TOP)/start \
	$(PNR_RUN) flow/bus_windows_start.tcl > build/$(FIX_TOP)/start.log 2>&1 || { tail -20 build/$(FIX_TOP)/start.log; exit 1; }
	cp build/$(BUS_TOP)/final.spef build/$(FIX_TOP)/start/final.spef
	LEVEL=$(TOP) BUILD_DIR=build/$(FIX_TOP) $(FIX_TOP_VIEWS) ECO_START=build/$(FIX_TOP)/start ECO_NETLIST=build/$(FIX_TOP)/synth.v ECO_SCOPE=$(FIX_TOP_SCOPE) \
	$(PNR_RUN) flow/eco_patch.tcl > build/$(FIX_TOP)/eco.log 2>&1 || { tail -30 build/$(FIX_TOP)/eco.log; exit 1; }
	@grep -E '^eco patch|^\[INFO DRT-0199\]' build/$(FIX_TOP)/eco.log

$(eval $(call fix_final_rules,$(FIX_TOP),$(TOP),$(TOP_SDC),$(FIX_TOP_VIEWS),$(FIX_TOP_LEFS),build/$(FIX_CHAN)/final.gds,$(FIX_CHAN_VIEWS)))

build/$(FIX_TOP)/final.spef: $(FIX_LEVELS_DIR)/$(CHAN)/abstract

.PHONY: fix-top fix
fix-top: build/$(FIX_TOP)/final.spef $(call earlier_gds,build/$(FIX_TOP)/final.gds)
fix:     fix-chan fix-chan-views fix-top

# =============================================================================
# Own checks of the 1.3 databases
# =============================================================================
# Scan shift through the final netlists, the four-state reset check of the
# patched RTL, routed slack, routed clocks with the scheduled groups, and
# every layout report with flat timing and the bus tracks on the rule.

FIX_LEVELS = $(FIX_CHAN) $(FIX_TOP)
FIX_BUILDS = build/$(FIX_CHAN)/final.spef $(call earlier_gds,build/$(FIX_CHAN)/final.gds) $(FIX_CHAN_VIEWS) $(FIX_LEVELS_DIR)/$(CHAN)/abstract \
             build/$(FIX_TOP)/final.spef $(call earlier_gds,build/$(FIX_TOP)/final.gds)

$(eval $(call eco_clock_rules,$(FIX_CHAN),$(CHAN),$(FIX_LEVELS_DIR)))
$(eval $(call eco_clock_rules,$(FIX_TOP),$(TOP),$(FIX_LEVELS_DIR)))

.PHONY: fix-checks fix-scan fix-xcheck fix-slack fix-clocks fix-reports

fix-scan: $(FIX_BUILDS)
	SCAN_BUILD=build/eco/$(FIX)/scan SCAN_CHAN_NETLIST=$(abspath build/$(FIX_CHAN)/final.v) \
	SCAN_TOP_NETLIST=$(abspath build/$(FIX_TOP)/final.v) tests/scan/run.sh

fix-xcheck: $(FIX_SRC)/designs/$(CHAN).json
	XCHECK_BUILD=build/eco/$(FIX)/xcheck XCHECK_SUBSTITUTE="$$(ls $(abspath $(FIX_SRC))/rtl/*/*.v)" tests/xcheck/run.sh

fix-slack: $(FIX_BUILDS)
	python3 scripts/check_slack.py routed $(FIX_LEVELS)

fix-clocks: $(foreach level,$(FIX_LEVELS),$(foreach corner,ss ff,build/$(level)/reports/clock_routed_$(corner).rpt))

fix-reports: $(FIX_BUILDS)
	$(FIX_TOP_VIEWS) $(MAKE) -k reports REPORT_SUFFIX=_$(FIX)

fix-checks: fix-scan fix-xcheck fix-slack fix-clocks fix-reports equiv-fix-chan equiv-fix-top
