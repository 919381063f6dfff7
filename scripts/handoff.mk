# =============================================================================
# handoff.mk  Views of both levels for chip integration
# =============================================================================

HANDOFF         := build/handoff
HANDOFF_CORNERS := ss ff tt
HANDOFF_MODES   := func shift
HANDOFF_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules

# The manifest names the run of each routed database, which make cannot
# know (make handoff CHAN_RUN_NAME=c22 TOP_RUN_NAME=t18).
RUN_NAME        ?=
CHAN_RUN_NAME   ?= $(RUN_NAME)
HANDOFF_RELEASE ?= 1.6
TOP_RUN_NAME    ?= $(RUN_NAME)

# The hand-off takes each level from HANDOFF_BUILD/LEVEL. Release 1.6
# hands off the 1.6 partition and top, through the folder of level links
# that the 1.6 ECO keeps. HANDOFF_BUILD=$(EDGE_LEVELS_DIR)
# HANDOFF_RELEASE=1.5 hands off 1.5, $(HELD_LEVELS_DIR) and 1.4 hand off
# 1.4, $(FIX_LEVELS_DIR) and 1.3 hand off
# 1.3, $(BUS_LEVELS_DIR) and 1.2 hand off 1.2, $(ECO_LEVELS_DIR) and 1.1
# hand off 1.1, and build and 1.0 hand off v1.0.
HANDOFF_BUILD   ?= $(ENTRY_LEVELS_DIR)
HB              := $(HANDOFF_BUILD)

TOP_VIEWS        = $(addprefix $(HB)/$(TOP)/abstract/$(TOP),.lef _ss.lib _ff.lib _tt.lib)

# The top's abstract opens the partitions' M6 bus windows wherever the
# top's own shapes leave them free. The partition's abstract is copied.
WINDOW_SCRIPTS   := scripts/abstract_windows.tcl scripts/bus_windows.tcl scripts/window_rule.tcl scripts/report_load.tcl scripts/report_files.tcl
abstract_$(CHAN)  = cp $< $@
abstract_$(TOP)   = LEVEL=$(TOP) VIEWS_DIR=$(HB) DB=$(HB)/$(TOP)/eco.odb LEF_IN=$< LEF_OUT=$@ \
                    $(PNR_RUN) scripts/abstract_windows.tcl > $(HANDOFF)/$(TOP)_windows.log 2>&1 \
                    || { tail -20 $(HANDOFF)/$(TOP)_windows.log; exit 1; }; \
                    grep -E '^abstract:' $(HANDOFF)/$(TOP)_windows.log
abstract_inputs_$(TOP) = $(HB)/$(TOP)/eco.odb $(WINDOW_SCRIPTS)
lef_source_$(CHAN) = $(HB)/$(CHAN)/abstract/$(CHAN).lef
lef_source_$(TOP)  = $(HB)/$(TOP)/abstract/$(TOP).lef+scripts/abstract_windows.tcl

# =============================================================================
# Level views
# =============================================================================
# $(1) level, $(2) SDC, $(3) views of hardened blocks. Each Liberty view is
# written in a session of its own corner.

define view_rules

$(HB)/$(1)/abstract.inputs: $(HB)/$(1)/final.spef $(3) FORCE
	$$(call inputs,$$@,$$(filter-out FORCE,$$^) $(HB)/$(1)/eco.odb $(2) flow/load.tcl flow/read_lefs.tcl flow/$(1).cfg.tcl flow/abstract.tcl)

$(HB)/$(1)/abstract/view.sdc: $(HB)/$(1)/abstract.inputs
	@mkdir -p $$(@D)
	cat $(2) | grep -v '^set_driving_cell' > $$@

$(HB)/$(1)/abstract/$(1)_%.lib: $(HB)/$(1)/abstract/view.sdc
	LEVEL=$(1) BUILD_DIR=$(HB)/$(1) VIEWS_DIR=$(HB) CORNER=$$* ABSTRACT_STAGE=final $$(PNR_RUN) flow/abstract.tcl > $(HB)/$(1)/abstract_$$*.log 2>&1 \
	|| { tail -20 $(HB)/$(1)/abstract_$$*.log; exit 1; }
	@grep -E '^abstract:' $(HB)/$(1)/abstract_$$*.log || true

$(HB)/$(1)/abstract/$(1).lef: $(HB)/$(1)/abstract/$(1)_ss.lib

endef

$(eval $(call view_rules,$(TOP),$(TOP_SDC),$(CHAN_VIEWS)))

# =============================================================================
# Hand-off
# =============================================================================
# $(1) level, $(2) run, $(3) SDC

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

define handoff_rules

# The abstract is written in the SS session, and a target without a recipe
# is not read again once its session ends, so the copy waits on the SS view.
$(HANDOFF)/$(1)/$(1).gds:  $(HB)/$(1)/final.gds
$(HANDOFF)/$(1)/$(1).v:    $(HB)/$(1)/final.v
$(HANDOFF)/$(1)/$(1).spef: $(HB)/$(1)/final.spef

$(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .spef):
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(HB)/$(1)/abstract/$(1).lef $(HB)/$(1)/abstract/$(1)_ss.lib $$(abstract_inputs_$(1))
	@mkdir -p $$(@D)
	$$(abstract_$(1))

$(HANDOFF)/$(1)/$(1)_%.lib: $(HB)/$(1)/abstract/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc $(3) scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py $$< $$@

$(HANDOFF)/$(1)/manifest.txt: $(call handoff_views,$(1)) $(HB)/$(1)/eco.odb scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --level $(1) --release "$(HANDOFF_RELEASE)" --run "$(2)" --database $(HB)/$(1)/eco.odb \
	    --rules $(HANDOFF_RULES) --out $$@ \
	    $(HANDOFF)/$(1)/$(1).gds=$(HB)/$(1)/final.gds \
	    $(HANDOFF)/$(1)/$(1).lef=$(lef_source_$(1)) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib=$(HB)/$(1)/abstract/$(1)_$(corner).lib) \
	    $(HANDOFF)/$(1)/$(1).v=$(HB)/$(1)/final.v \
	    $(HANDOFF)/$(1)/$(1).spef=$(HB)/$(1)/final.spef \
	    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc=constraints/$(1).$(mode).sdc)

endef

$(eval $(call handoff_rules,$(CHAN),$(CHAN_RUN_NAME),$(CHAN_SDC)))
$(eval $(call handoff_rules,$(TOP),$(TOP_RUN_NAME),$(TOP_SDC)))

# =============================================================================
# Targets
# =============================================================================

.PHONY: handoff abstract-top check-handoff test-handoff

abstract-top: $(TOP_VIEWS)

handoff: $(HANDOFF)/$(CHAN)/manifest.txt $(HANDOFF)/$(TOP)/manifest.txt

check-handoff: handoff
	python3 scripts/check_handoff.py --build $(HB) $(HANDOFF) $(CHAN) $(TOP)

# =============================================================================
# Bad-input tests
# =============================================================================
# Each case is the partition's or the top's hand-off with one file broken,
# and the large files linked, or the kit's technology LEF with a spacing
# construct that the window rule does not read, so the check must fail on
# the named rule.

HANDOFF_TEST := build/tests/handoff
HANDOFF_GOOD := $(abspath $(HANDOFF)/$(CHAN))

# $(call handoff_case,case,file in the case,good file,command from stdin)
define handoff_case
	@rm -rf $(HANDOFF_TEST)/$(1) && mkdir -p $(HANDOFF_TEST)/$(1)/$(CHAN) $(HANDOFF_TEST)/$(1)/build/$(CHAN)/abstract
	@ln -s $(HANDOFF_GOOD)/* $(HANDOFF_TEST)/$(1)/$(CHAN)/
	@ln -s $(abspath $(HB)/$(CHAN)/final.def) $(HANDOFF_TEST)/$(1)/build/$(CHAN)/
	@cp $(HB)/$(CHAN)/abstract/view.sdc $(HANDOFF_TEST)/$(1)/build/$(CHAN)/abstract/
	@rm $(HANDOFF_TEST)/$(1)/$(2) && $(4) < $(3) > $(HANDOFF_TEST)/$(1)/$(2)
endef

handoff_check = python3 scripts/check_handoff.py --build $(HANDOFF_TEST)/$(1)/build $(HANDOFF_TEST)/$(1) $(CHAN)

# The top's cases hold both levels, so that the top's windows are read
# against the partition's view. Each breaks the top's abstract.
HANDOFF_TOP  := $(abspath $(HANDOFF)/$(TOP))
HANDOFF_CASES := tests/cases/handoff

# $(call handoff_top_case,case,good abstract,command from stdin[,folder of the top's DEF])
define handoff_top_case
	@rm -rf $(HANDOFF_TEST)/$(1) && mkdir -p $(HANDOFF_TEST)/$(1)/$(CHAN) $(HANDOFF_TEST)/$(1)/$(TOP)
	@ln -s $(HANDOFF_GOOD)/* $(HANDOFF_TEST)/$(1)/$(CHAN)/ && ln -s $(HANDOFF_TOP)/* $(HANDOFF_TEST)/$(1)/$(TOP)/
	@for level in $(CHAN) $(TOP); do mkdir -p $(HANDOFF_TEST)/$(1)/build/$$level/abstract; \
	    cp $(HB)/$$level/abstract/view.sdc $(HANDOFF_TEST)/$(1)/build/$$level/abstract/; done
	@ln -s $(abspath $(HB))/$(CHAN)/final.def $(HANDOFF_TEST)/$(1)/build/$(CHAN)/
	@ln -s $(abspath $(or $(4),$(HB)))/$(TOP)/final.def $(HANDOFF_TEST)/$(1)/build/$(TOP)/
	@rm $(HANDOFF_TEST)/$(1)/$(TOP)/$(TOP).lef && $(3) < $(2) > $(HANDOFF_TEST)/$(1)/$(TOP)/$(TOP).lef
endef

handoff_top_check = python3 scripts/check_handoff.py --build $(HANDOFF_TEST)/$(1)/build $(HANDOFF_TEST)/$(1) $(CHAN) $(TOP)

test-handoff: handoff
	$(call handoff_case,unchanged,$(CHAN)/$(CHAN).func.sdc,$(HANDOFF_GOOD)/$(CHAN).func.sdc,cat)
	$(call expect,handoff_unchanged,pass,^      [1-9][0-9]* windows keep the rule at its limits$(comma) thin metal at 32 nm and wide metal at 72 nm,$(call handoff_check,unchanged))
	$(call handoff_case,ff_from_ss,$(CHAN)/$(CHAN)_ff.lib,$(HANDOFF_GOOD)/$(CHAN)_ss.lib,cat)
	$(call expect,handoff_ff_from_ss,FAIL,^FAIL  $(CHAN) FF/SS of every arc from 1.00,$(call handoff_check,ff_from_ss))
	$(call handoff_case,closed_window,$(CHAN)/$(CHAN).lef,$(HANDOFF_GOOD)/$(CHAN).lef,awk -f $(HANDOFF_CASES)/chan_closed_window.awk)
	$(call expect,handoff_closed_window,FAIL,^FAIL  $(CHAN) M6 windows found on [0-9]+ tracks for 763 kept tracks$(comma) 1 closed,$(call handoff_check,closed_window))
	$(call handoff_case,wide_obstruction,$(CHAN)/$(CHAN).lef,$(HANDOFF_GOOD)/$(CHAN).lef,awk -f $(HANDOFF_CASES)/chan_wide_obstruction.awk)
	$(call expect,handoff_wide_obstruction,FAIL,^FAIL  $(CHAN) M6 window rule kept on [0-9]+ of [0-9]+ windows$(comma) 1 break it$(comma) first at y [0-9.]+ um: obstruction [0-9]+ nm wide at 32 nm$(comma) 72 nm needed,$(call handoff_check,wide_obstruction))
	$(call handoff_case,joined_rail,$(CHAN)/$(CHAN).lef,$(HANDOFF_GOOD)/$(CHAN).lef,awk -f $(HANDOFF_CASES)/chan_joined_rail.awk)
	$(call expect,handoff_joined_rail,FAIL,^FAIL  $(CHAN) M6 window rule kept on [0-9]+ of [0-9]+ windows$(comma) 1 break it$(comma) first at y [0-9.]+ um: obstruction [0-9]+ nm wide at 32 nm$(comma) 72 nm needed \(x 10.000 to 11.000 um\),$(call handoff_check,joined_rail))
	$(call handoff_case,strap_pin,$(CHAN)/$(CHAN).lef,$(HANDOFF_GOOD)/$(CHAN).lef,awk -f $(HANDOFF_CASES)/chan_strap_pin.awk)
	$(call expect,handoff_strap_pin,FAIL,^FAIL  $(CHAN) M6 window rule kept on [0-9]+ of [0-9]+ windows$(comma) 1 break it$(comma) first at y [0-9.]+ um: pin VDD [0-9]+ nm wide at 68 nm$(comma) 72 nm needed,$(call handoff_check,strap_pin))
	@rm -rf $(HANDOFF_TEST)/two_widths_kit && mkdir -p $(HANDOFF_TEST)/two_widths_kit/lef
	@sed '/^LAYER M6$$/,/^END M6$$/ s/PARALLELRUNLENGTH 0.0/TWOWIDTHS/' $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    > $(HANDOFF_TEST)/two_widths_kit/lef/asap7_tech_1x_201209.lef
	$(call expect,handoff_two_widths,FAIL,M6 has a SPACINGTABLE TWOWIDTHS$(comma) which the window rule does not read,PLATFORM_DIR=$(abspath $(HANDOFF_TEST))/two_widths_kit $(call handoff_check,unchanged))
	$(call handoff_case,lost_instance,$(CHAN)/$(CHAN).v,$(HANDOFF_GOOD)/$(CHAN).v,awk '!lost && /^ BUFx2_ASAP7_75t_L / {lost = 1; next} {print}')
	$(call expect,handoff_lost_instance,FAIL,^FAIL  $(CHAN) netlist [0-9]+ instances against,$(call handoff_check,lost_instance))
	$(call handoff_case,edited_sdc,$(CHAN)/$(CHAN).func.sdc,$(HANDOFF_GOOD)/$(CHAN).func.sdc,sed '1a set_load 20 [all_outputs]')
	$(call expect,handoff_edited_sdc,FAIL,^FAIL  $(CHAN) checksums of 9 files$(comma) wrong: ..$(CHAN).func.sdc,$(call handoff_check,edited_sdc))
	$(call handoff_case,driving_cell,build/$(CHAN)/abstract/view.sdc,$(HB)/$(CHAN)/abstract/view.sdc,sed '1i set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]')
	$(call expect,handoff_driving_cell,FAIL,^FAIL  $(CHAN) timing view SDC holds no set_driving_cell,$(call handoff_check,driving_cell))
	@mkdir -p $(HANDOFF_TEST) && printf 'DensityModel 0\nDensityModel 1\n' > $(HANDOFF_TEST)/two_sets.rules
	$(call expect,handoff_two_rc_sets,FAIL,hold 2 RC sets,python3 scripts/handoff_manifest.py --level $(CHAN) --release test --run test --database $(HB)/$(CHAN)/eco.odb --rules $(HANDOFF_TEST)/two_sets.rules --out $(HANDOFF_TEST)/manifest.txt x=y)
	$(call expect,handoff_no_run,FAIL,name the run,python3 scripts/handoff_manifest.py --level $(CHAN) --release test --run "" --database $(HB)/$(CHAN)/eco.odb --rules $(HANDOFF_RULES) --out $(HANDOFF_TEST)/manifest.txt x=y)
	$(call expect,handoff_no_release,FAIL,name the release,python3 scripts/handoff_manifest.py --level $(CHAN) --release "" --run test --database $(HB)/$(CHAN)/eco.odb --rules $(HANDOFF_RULES) --out $(HANDOFF_TEST)/manifest.txt x=y)
	$(call handoff_top_case,top_windows,$(HANDOFF_TOP)/$(TOP).lef,cat)
	$(call expect,handoff_top_windows,pass,^check handoff: 0 failed,$(call handoff_top_check,top_windows))
	$(call handoff_top_case,top_blocked,$(HB)/$(TOP)/abstract/$(TOP).lef,cat)
	$(call expect,handoff_top_blocked,FAIL,^FAIL  $(TOP) every window open from die edge to die edge in the abstract$(comma) 0 of [0-9]+,$(call handoff_top_check,top_blocked))
	$(call handoff_top_case,top_open_strap,$(HANDOFF_TOP)/$(TOP).lef,cat,build)
	$(call expect,handoff_top_open_strap,FAIL,^FAIL  $(TOP) no window opened over the level.s own M6 shapes$(comma) [0-9]+ tracks$(comma) first at y [0-9.]+ um over the strap of VDD,$(call handoff_top_check,top_open_strap))
	$(call handoff_top_case,top_open_below,$(HANDOFF_TOP)/$(TOP).lef,awk -f $(HANDOFF_CASES)/top_open_below.awk)
	$(call expect,handoff_top_open_below,FAIL,^FAIL  $(TOP) M6 blocked outside the windows. [0-9]+ nm keep bands$(comma) open from y,$(call handoff_top_check,top_open_below))
	$(call handoff_top_case,top_closed_channel,$(HANDOFF_TOP)/$(TOP).lef,awk -f $(HANDOFF_CASES)/top_closed_channel.awk)
	$(call expect,handoff_top_closed_channel,FAIL,^FAIL  $(TOP) no window closed where the level.s shapes leave it free$(comma) [0-9]+ tracks,$(call handoff_top_check,top_closed_channel))
	$(call handoff_top_case,top_wide_channel,$(HANDOFF_TOP)/$(TOP).lef,awk -f $(HANDOFF_CASES)/top_wide_channel.awk)
	$(call expect,handoff_top_wide_channel,FAIL,^FAIL  $(TOP) M6 window rule kept on [0-9]+ of [0-9]+ windows$(comma) 1 break it$(comma) first at y [0-9.]+ um: obstruction [0-9]+ nm wide at 32 nm$(comma) 72 nm needed,$(call handoff_top_check,top_wide_channel))
