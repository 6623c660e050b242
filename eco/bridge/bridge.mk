# APB bridge repair: an ECO on each delivered layout
#
# rtl.patch gives the bridge's error answer precedence over the end of the
# drain. It is applied to a copy of each layout's sources, whose synthesis is
# the reference for equivalence, and insert.tcl, repair.tcl and final.tcl make
# the change on that layout's routed database: adm_bridge on 1.0, read_clear_bridge
# on 1.1 and adm_1200_bridge on the grade. The start layouts and their scripts
# stay as they are.

BRIDGE_PATCH := eco/bridge/rtl.patch
BRIDGE_SCRIPTS := eco/bridge/insert.tcl eco/bridge/repair.tcl eco/bridge/final.tcl
BRIDGE_LEVELS := adm_bridge read_clear_bridge adm_1200_bridge

# $(call bridge_level,NAME,START_DIR,SOURCES,SOURCES_TARGET,SETTINGS,SDC_FUNC,SDC_SHIFT,LEVEL_INPUTS,HANDOFF_OPTIONS)
# SOURCES holds the start's rtl/ and tb/, made by SOURCES_TARGET when it is a
# build folder. LEVEL_INPUTS are the files whose last commit the views name.
define bridge_level
$(1)_DIR := build/$(1)
$(1)_SRC := build/$(1)/src
$(1)_RTL_FILES = $$(addprefix build/$(1)/src/,$$(RTL_FILES))
$(1)_ENV = RESULTS_DIR=build/$(1) BRIDGE_SETTINGS=$(5) SDC_FUNC=$(6) SDC_SHIFT=$(7) \
	ECO_START=$(2)/7_final.odb ECO_START_SPEF=$(2)/7_final.spef
$(1)_PNR = $$($(1)_ENV) $$(PNR)
$(1)_FINAL = $$(addprefix build/$(1)/7_final,.odb .def .v .spef .sdc _shift.sdc)
$(1)_VIEWS_DIR := build/$(1)/views
$(1)_COMMIT ?= $$(shell git log -1 --format=%h -- $(8) $$(BRIDGE_PATCH) $$(BRIDGE_SCRIPTS) 2>/dev/null)
$(1)_VIEW_RUN = $$($(1)_ENV) VIEWS_DIR=build/$(1)/views LAYOUT_COMMIT=$$($(1)_COMMIT)
$(1)_SHIFT_VIEWS = $$(foreach corner,$$(VIEW_CORNERS),build/$(1)/views/adm_shift_$$(corner).lib)
$(1)_VIEWS = build/$(1)/views/adm.lef $$(foreach corner,$$(VIEW_CORNERS),build/$(1)/views/adm_$$(corner).lib) \
	$$($(1)_SHIFT_VIEWS)

# Sources of $(1): the start's, with the repair
build/$(1)/0_src.key: $(4) $$(RTL_FILES) $$(wildcard tb/*.sv tb/models/*.v) $$(ECO_PATCHES) $$(GRADE_PATCHES) \
		$$(BRIDGE_PATCH) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $$(filter-out FORCE,$$^); } | sha256sum > $$$$new; \
		if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "$(1) 0_src: inputs changed"; fi
build/$(1)/src/patched: build/$(1)/0_src.key
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src
	cp -r $(3)/rtl $(3)/tb build/$(1)/src/
	patch -d build/$(1)/src -p1 --no-backup-if-mismatch -s < $$(BRIDGE_PATCH)
	@echo "$(1): applied $$(BRIDGE_PATCH) to the sources of $(3) in build/$(1)/src"
	touch $$@

# Synthesis of the repaired RTL, the reference for equivalence
build/$(1)/1_synth.key: build/$(1)/src/patched $$(SYNTH_SCRIPT) $(6) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum build/$(1)/src/rtl/*.v $$(SYNTH_SCRIPT) $(6); \
		echo '$$(PLATFORM_DIR) $$(SYNTH_VERSION)'; } | sha256sum > $$$$new; \
		if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "$(1) 1_synth: inputs changed"; fi
build/$(1)/1_synth.v: build/$(1)/1_synth.key
	RESULTS_DIR=build/$(1) RTL_FILES="$$($(1)_RTL_FILES)" SDC_FUNC=$(6) $$(SYNTH) $$(SYNTH_SCRIPT) 2>&1 \
		| tee build/$(1)/1_synth.log
	@cat build/$(1)/reports/synth_counts.txt

# New gates, placement and routing on the start's routed database
build/$(1)/8_route.key: $(2)/7_final.odb $(2)/7_final.spef $(5) flow/settings.tcl eco/bridge/insert.tcl $(6) $(7) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $$(filter-out FORCE,$$^); echo '$$(LAYOUT_SETTINGS)'; } | sha256sum > $$$$new; \
		if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "$(1) 8_route: inputs changed"; fi
build/$(1)/8_route.odb build/$(1)/8_route.spef &: build/$(1)/8_route.key
	$$($(1)_PNR) $$(PNR_LOG) build/$(1)/8_route.log eco/bridge/insert.tcl

# Timing repair on the extracted change
build/$(1)/8_repair.key: build/$(1)/8_route.odb build/$(1)/8_route.spef $(5) flow/settings.tcl eco/bridge/repair.tcl \
		$(6) $(7) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $$(filter-out FORCE,$$^); echo '$$(LAYOUT_SETTINGS)'; } | sha256sum > $$$$new; \
		if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "$(1) 8_repair: inputs changed"; fi
build/$(1)/8_repair.odb: build/$(1)/8_repair.key
	$$($(1)_PNR) $$(PNR_LOG) build/$(1)/8_repair.log eco/bridge/repair.tcl

# Final database, netlist, parasitics and constraints
build/$(1)/7_final.key: build/$(1)/8_repair.odb $(5) flow/settings.tcl eco/bridge/final.tcl $(6) $(7) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $$(filter-out FORCE,$$^); echo '$$(LAYOUT_SETTINGS)'; } | sha256sum > $$$$new; \
		if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "$(1) 7_final: inputs changed"; fi
$$($(1)_FINAL) &: build/$(1)/7_final.key
	$$($(1)_PNR) $$(PNR_LOG) build/$(1)/7_final.log eco/bridge/final.tcl

build/$(1)/7_final.gds: build/$(1)/7_final.def flow/gds.py
	klayout -zz -rd def_file=build/$(1)/7_final.def -rd gds_file=$$@ -rd platform_dir=$$(PLATFORM_DIR) -r flow/gds.py

# Hand-off views in both modes, one corner a session
build/$(1)/views/adm_TT.lib build/$(1)/views/adm_FF.lib: build/$(1)/views/adm_%.lib: build/$(1)/7_final.odb \
		build/$(1)/7_final.spef flow/views.tcl
	@mkdir -p $$(@D)
	$$($(1)_VIEW_RUN) VIEW_CORNER=$$* $$(PNR) $$(PNR_LOG) build/$(1)/views/adm_$$*.log flow/views.tcl
build/$(1)/views/adm.lef build/$(1)/views/adm_SS.lib &: build/$(1)/7_final.odb build/$(1)/7_final.spef flow/views.tcl
	@mkdir -p $$(@D)
	$$($(1)_VIEW_RUN) VIEW_CORNER=SS $$(PNR) $$(PNR_LOG) build/$(1)/views/adm_SS.log flow/views.tcl
$$($(1)_SHIFT_VIEWS): build/$(1)/views/adm_shift_%.lib: build/$(1)/7_final.odb build/$(1)/7_final.spef flow/views.tcl
	@mkdir -p $$(@D)
	$$($(1)_VIEW_RUN) VIEW_MODE=shift VIEW_CORNER=$$* $$(PNR) $$(PNR_LOG) build/$(1)/views/adm_shift_$$*.log flow/views.tcl

.PHONY: $(1) signoff-$(1) handoff-$(1)
$(1): $$($(1)_FINAL) build/$(1)/7_final.gds $$($(1)_VIEWS) build/$(1)/1_synth.v

# Whole sign-off and own checks of $(1), from a built start
signoff-$(1): $(1)
	status=0; signoff run signoff/$(1).toml -j $$(NUM_THREADS) $$(SIGNOFF_FLAGS) || status=1; \
		$$(MAKE) own-checks-$(1) || status=1; exit $$status

# Hand-off folder, compared with MANIFEST=FILE when given
handoff-$(1):
	python3 scripts/handoff.py --results build/$(1) --views build/$(1)/views --shift-views --pins $$(PIN_ORDER) $(9) \
		--out build/handoff_$(1) $$(if $$(strip $$(MANIFEST)),--manifest $$(MANIFEST))
endef

$(eval $(call bridge_level,adm_bridge,$(RESULTS_DIR),.,,flow/settings.tcl,$(SDC_FUNC),$(SDC_SHIFT),rtl constraints flow tools/synth.tcl))
$(eval $(call bridge_level,read_clear_bridge,$(ECO_DIR),$(ECO_SRC),$(ECO_SRC)/patched,flow/settings.tcl,$(SDC_FUNC),$(SDC_SHIFT),rtl constraints flow tools/synth.tcl $(addprefix eco/$(ECO)/,rtl.patch insert.tcl repair.tcl final.tcl)))
$(eval $(call bridge_level,adm_1200_bridge,$(GRADE_DIR),$(GRADE_SRC),$(GRADE_SRC)/patched,$(GRADE)/flow/settings.tcl,$(GRADE_SDC_FUNC),$(GRADE_SDC_SHIFT),$(GRADE_INPUTS),--constraints $(GRADE)/constraints))

# Own checks of each repaired layout: the set of its start, on the repaired
# sources and the ECO's products. The floorplan check reads the start's
# floorplan and placement where it has them, and the ECO's final database.
BRIDGE_CHECK_LOOP = @passed=0; failed=0; failures=""; \
	for check in $(2); do \
		echo "own-checks-$(1): $$check"; \
		if $(MAKE) --no-print-directory $(3) $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	echo "own-checks-$(1): failed:$${failures:- none}"; \
	echo "own-checks-$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# $(call bridge_check_vars,NAME,START_SOURCES_NOT_USED)
bridge_check_vars = RESULTS_DIR=build/$(1) VIEWS_DIR=build/$(1)/views POWER_DIR=build/power_$(1) \
	VIEW_CHECK_DIR=build/check_views_$(1) XCHECK_DIR=build/xcheck_$(1) XCHECK_RTL="$($(1)_RTL_FILES)" \
	XCHECK_NETLIST=build/$(1)/7_final.v POWER_BENCH_DIR=build/$(1)/src/tb SCAN_SIM_DIR=build/scan_sim_$(1) \
	NUM_THREADS=$(CHECK_THREADS) -o build/$(1)/7_final.odb -o build/$(1)/src/patched

.PHONY: own-checks-adm_bridge own-checks-read_clear_bridge own-checks-adm_1200_bridge
own-checks-adm_bridge: build/adm_bridge/src/patched
	$(call BRIDGE_CHECK_LOOP,adm_bridge,$(ECO_OWN_CHECKS),$(call bridge_check_vars,adm_bridge) \
		CHECK_FLOORPLAN_DBS="$(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/4_place.odb build/adm_bridge/7_final.odb")

own-checks-read_clear_bridge: build/read_clear_bridge/src/patched
	$(call BRIDGE_CHECK_LOOP,read_clear_bridge,$(ECO_OWN_CHECKS),$(call bridge_check_vars,read_clear_bridge) \
		CHECK_FLOORPLAN_DBS="build/read_clear_bridge/7_final.odb")

# The grade's layout checks run the router with GRADE_ENV, and two read the
# final netlist and the abstract by their own names, so all three point at
# the repaired layout here
BRIDGE_GRADE_ENV := RESULTS_DIR=build/adm_1200_bridge NETLIST=build/adm_1200_bridge/1_synth.v \
	SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT)
own-checks-adm_1200_bridge: build/adm_1200_bridge/src/patched
	$(call BRIDGE_CHECK_LOOP,adm_1200_bridge,$(GRADE_OWN_CHECKS),$(call bridge_check_vars,adm_1200_bridge) \
		$(BRIDGE_GRADE_ENV) GRADE_ENV="$(BRIDGE_GRADE_ENV)" GRADE_VIEWS_DIR=build/adm_1200_bridge/views \
		DELAY_CELLS_NETLIST=build/adm_1200_bridge/7_final.v VT_GOALS="$(GRADE_VT_GOALS)" \
		EXTRA_MODELS=scripts/models/ICGx8DC_ASAP7_75t_L.v IDLE_POWER_PERIOD_NS=0.832 \
		REGFILE_GATES_NETLIST=build/adm_1200_bridge/7_final.v CHECK_UTILIZATION=report \
		CHECK_FLOORPLAN_DBS="$(GRADE_DIR)/2_floorplan.odb $(GRADE_DIR)/4_place.odb build/adm_1200_bridge/7_final.odb")

# Every repaired layout
.PHONY: bridge
bridge: $(BRIDGE_LEVELS)

# Repaired sources of every level, for the benches
.PHONY: bridge-src
bridge-src: $(foreach level,$(BRIDGE_LEVELS),build/$(level)/src/patched)
