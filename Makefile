# adm build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := adm
RESULTS_DIR := build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FUNC := constraints/adm_func.sdc
SDC_SHIFT := constraints/adm_shift.sdc
NETLIST := $(RESULTS_DIR)/1_synth.v
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
EARLY_DB ?= $(RESULTS_DIR)/4_place_global.def
EARLY_OUT := build/early

# FLOW_BANKS overrides the top parameter in synthesis only, for sizing runs; leave it empty for the RTL's value.
FLOW_BANKS ?=

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.v)
endif

include tools/tools.mk

export RESULTS_DIR PLATFORM_DIR NUM_THREADS SYNTH_THREADS SDC_FUNC SDC_SHIFT NETLIST RTL_FILES
ifneq ($(strip $(FLOW_BANKS)),)
export FLOW_BANKS
endif

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route eco final ci-flow equiv bench early signoff check-floorplan check-floorplan-bad picture sim clean FORCE

all: final

# Content keys. A stage runs again when the content of its inputs or its settings change, never for a date
# alone: each key holds a hash of both and is rewritten only when that hash changes.
# $(call stage_key,STAGE,FILES,SETTINGS)
define stage_key
$(RESULTS_DIR)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

LAYOUT_SETTINGS = $(PLATFORM_DIR) $(FLOW_BANKS) $(NUM_THREADS) $(PNR_VERSION)

# Synthesis
$(eval $(call stage_key,1_synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC),$(PLATFORM_DIR) $(FLOW_BANKS) $(SYNTH_VERSION)))
$(RESULTS_DIR)/1_synth.v: $(RESULTS_DIR)/1_synth.key
	@echo "synth: $(words $(RTL_FILES)) RTL files, $(SYNTH_THREADS) threads"
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(RESULTS_DIR)/1_synth.log
	@cat $(RESULTS_DIR)/reports/synth_counts.txt
synth: $(RESULTS_DIR)/1_synth.v

# Floorplan, macros, pins, taps and the scan flop swap
$(eval $(call stage_key,2_floorplan,$(NETLIST) flow/settings.tcl flow/floorplan.tcl $(wildcard flow/scan.tcl) $(SDC_FUNC),$(LAYOUT_SETTINGS)))
$(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.def &: $(RESULTS_DIR)/2_floorplan.key
	$(PNR) $(PNR_LOG) $(RESULTS_DIR)/2_floorplan.log flow/floorplan.tcl
floorplan: $(RESULTS_DIR)/2_floorplan.odb

# Power grid
$(eval $(call stage_key,3_pdn,$(RESULTS_DIR)/2_floorplan.odb flow/settings.tcl flow/pdn.tcl,$(LAYOUT_SETTINGS)))
$(RESULTS_DIR)/3_pdn.odb $(RESULTS_DIR)/3_pdn.def &: $(RESULTS_DIR)/3_pdn.key
	$(PNR) $(PNR_LOG) $(RESULTS_DIR)/3_pdn.log flow/pdn.tcl
pdn: $(RESULTS_DIR)/3_pdn.odb

# Global placement, scan chains, detailed placement and repair
$(eval $(call stage_key,4_place,$(RESULTS_DIR)/3_pdn.odb flow/settings.tcl flow/place.tcl $(wildcard flow/scan.tcl) $(SDC_FUNC) $(SDC_SHIFT),$(LAYOUT_SETTINGS)))
$(RESULTS_DIR)/4_place.odb $(RESULTS_DIR)/4_place.def $(RESULTS_DIR)/4_place.v $(RESULTS_DIR)/4_place_global.def &: $(RESULTS_DIR)/4_place.key
	$(PNR) $(PNR_LOG) $(RESULTS_DIR)/4_place.log flow/place.tcl
place: $(RESULTS_DIR)/4_place.odb

# Clock tree
$(eval $(call stage_key,5_cts,$(RESULTS_DIR)/4_place.odb flow/settings.tcl flow/cts.tcl $(SDC_FUNC) $(SDC_SHIFT),$(LAYOUT_SETTINGS)))
$(RESULTS_DIR)/5_cts.odb $(RESULTS_DIR)/5_cts.def &: $(RESULTS_DIR)/5_cts.key
	$(PNR) $(PNR_LOG) $(RESULTS_DIR)/5_cts.log flow/cts.tcl
cts: $(RESULTS_DIR)/5_cts.odb

# Routing
$(eval $(call stage_key,6_route,$(RESULTS_DIR)/5_cts.odb flow/settings.tcl flow/route.tcl $(SDC_FUNC) $(SDC_SHIFT),$(LAYOUT_SETTINGS)))
$(RESULTS_DIR)/6_route.odb $(RESULTS_DIR)/6_route.def $(RESULTS_DIR)/6_route.spef &: $(RESULTS_DIR)/6_route.key
	$(PNR) $(PNR_LOG) $(RESULTS_DIR)/6_route.log flow/route.tcl
route: $(RESULTS_DIR)/6_route.odb

# Hold ECO on the routed database with its extracted parasitics
$(eval $(call stage_key,6_eco,$(RESULTS_DIR)/6_route.odb $(RESULTS_DIR)/6_route.spef flow/settings.tcl flow/eco.tcl $(SDC_FUNC) $(SDC_SHIFT),$(LAYOUT_SETTINGS)))
$(RESULTS_DIR)/6_eco.odb $(RESULTS_DIR)/6_eco.def &: $(RESULTS_DIR)/6_eco.key
	$(PNR) $(PNR_LOG) $(RESULTS_DIR)/6_eco.log flow/eco.tcl
eco: $(RESULTS_DIR)/6_eco.odb

# Final database, netlist, parasitics and constraints of both modes
FINAL_PRODUCTS = $(addprefix $(RESULTS_DIR)/7_final,.odb .def .v .spef .sdc _shift.sdc)
$(eval $(call stage_key,7_final,$(RESULTS_DIR)/6_eco.odb flow/settings.tcl flow/final.tcl $(SDC_FUNC) $(SDC_SHIFT),$(LAYOUT_SETTINGS)))
$(FINAL_PRODUCTS) &: $(RESULTS_DIR)/7_final.key
	$(PNR) $(PNR_LOG) $(RESULTS_DIR)/7_final.log flow/final.tcl

# GDS, with the cells and register files merged in
$(RESULTS_DIR)/7_final.gds: $(RESULTS_DIR)/7_final.def flow/gds.py
	klayout -zz -rd def_file=$(RESULTS_DIR)/7_final.def -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) -r flow/gds.py

# Abstract and timing views, one session a corner
VIEW_CORNERS = SS TT FF
VIEWS = $(RESULTS_DIR)/views/adm.lef $(foreach corner,$(VIEW_CORNERS),$(RESULTS_DIR)/views/adm_$(corner).lib)
$(RESULTS_DIR)/views/adm_TT.lib $(RESULTS_DIR)/views/adm_FF.lib: $(RESULTS_DIR)/views/adm_%.lib: $(RESULTS_DIR)/7_final.odb $(RESULTS_DIR)/7_final.spef flow/views.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(PNR) $(PNR_LOG) $(RESULTS_DIR)/views/adm_$*.log flow/views.tcl
$(RESULTS_DIR)/views/adm.lef $(RESULTS_DIR)/views/adm_SS.lib &: $(RESULTS_DIR)/7_final.odb $(RESULTS_DIR)/7_final.spef flow/views.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=SS $(PNR) $(PNR_LOG) $(RESULTS_DIR)/views/adm_SS.log flow/views.tcl

final: $(FINAL_PRODUCTS) $(RESULTS_DIR)/7_final.gds $(VIEWS)

# Layout picture of the placed design
picture: $(RESULTS_DIR)/4_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/4_place.def PICTURE_PNG=doc/images/adm_placed.png \
		openroad -no_init -exit scripts/layout_picture.tcl

# Floorplan and placement against the floorplan and scan targets
check-floorplan: $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/4_place.odb
	CHECK_DB=$(RESULTS_DIR)/2_floorplan.odb $(PNR) scripts/check_floorplan.tcl
	CHECK_DB=$(RESULTS_DIR)/4_place.odb $(PNR) scripts/check_floorplan.tcl

# The same check must fail on a flipped flow bank and on signals routed on M8
check-floorplan-bad: $(RESULTS_DIR)/4_place.odb
	! CHECK_DB=$(RESULTS_DIR)/4_place.odb CHECK_CASE=tests/cases/flipped_flow_bank.tcl $(PNR) \
		scripts/check_floorplan.tcl > $(RESULTS_DIR)/reports/check_flipped.log
	grep -q '^FAIL macro orientation' $(RESULTS_DIR)/reports/check_flipped.log
	! CHECK_DB=$(RESULTS_DIR)/4_place.odb CHECK_CASE=tests/cases/signals_on_m8.tcl $(PNR) \
		scripts/check_floorplan.tcl > $(RESULTS_DIR)/reports/check_m8.log
	grep -q '^FAIL routing layers' $(RESULTS_DIR)/reports/check_m8.log
	@echo "check-floorplan-bad: both bad cases fail as they must"

# Constraints and taps before routing
early: $(EARLY_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB) --out $(EARLY_OUT)

# CI: the flow through placement with its own checks (illegal macro, unconnected supply, unconstrained
# endpoint), then the early sign-off of the constraints on the placed design (names that match nothing)
ci-flow: place check-floorplan early

# Testbench, every run
bench:
	sh tb/run.sh

# One testbench run in the four-state simulator
SIM_TEST ?= workload
SIM_SEED ?= 1
sim:
	@mkdir -p build/tb
	ls rtl/*.v tb/models/*.v tb/adm_model.sv tb/adm_tb.sv > build/tb/files.f
	$(SIM_RUN) +test=$(SIM_TEST) +period_ns=1

# Full sign-off from the final database
# The whole sign-off, then the project's own checks of the targets that it does not measure
signoff: final
	status=0; signoff run $(SIGNOFF_CONFIG) || status=1; $(MAKE) own-checks || status=1; exit $$status

clean:
	rm -rf $(RESULTS_DIR) $(EARLY_OUT)

FORCE:

# ===========================================================================
# Own checks: scan shift, reset from X, SLVT share, idle power and floorplan
# ===========================================================================
# These read the layout's products as they stand and never remake them: no
# rule below names a file of $(RESULTS_DIR) as a prerequisite.
.PHONY: cell-models scan-sim scan-sim-bad xcheck xcheck-bad vt-share vt-share-bad idle-power idle-power-bad \
	own-checks own-checks-bad

CHECK_THREADS := 4
CHECK_NETLIST := $(RESULTS_DIR)/7_final.v
CELL_MODEL_DIR := build/cell_models
CELL_MODELS := $(CELL_MODEL_DIR)/asap7_tt.v
SCAN_CHAINS := 8
SLVT_LIMIT_PCT := 28
IDLE_POWER_LIMIT_PCT := 15
export CHECK_THREADS CELL_MODELS SCAN_CHAINS

# Cell models from the TT Liberty. The clock gate has no function there, so
# tb/models supplies its model.
CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
$(CELL_MODELS): $(CELL_LIBS)
	@mkdir -p $(CELL_MODEL_DIR)/lib
	@echo "cell models: reading $(words $^) Liberty files"
	@for lib in $^; do name=$$(basename $$lib .gz); \
		case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $(CELL_MODEL_DIR)/lib/$$name || exit 1; done
	yosys -q -p "read_liberty -ignore_miss_func $(addprefix $(CELL_MODEL_DIR)/lib/,$(notdir $(CELL_LIBS:.gz=))); write_verilog -noattr $@"
	@echo "cell models: $$(grep -c '^module' $@) cells in $@"
cell-models: $(CELL_MODELS)

# Scan shift through every chain of the final netlist
scan-sim: $(CELL_MODELS)
	bash scripts/scan_sim.sh $(CHECK_NETLIST) build/scan_sim

# The same simulation must fail on a netlist whose scan enable misses a flop
scan-sim-bad: $(CELL_MODELS)
	! bash scripts/scan_sim.sh tests/cases/scan_enable_cut.v build/scan_sim/bad > build/scan_sim/bad.log
	grep -q '^scan-sim: chain 5: .* [1-9][0-9]* wrong' build/scan_sim/bad.log
	@echo "scan-sim-bad: the cut scan enable fails as it must"

# Reset from X in the four-state simulator, on the RTL and the synthesized netlist
xcheck: $(CELL_MODELS)
	XCHECK_SIM="$(XCHECK_SIM)" bash scripts/xcheck.sh

# The same check must fail on a top whose ready register has no reset
xcheck-bad:
	@mkdir -p build/xcheck
	! XCHECK_SIM="$(XCHECK_SIM)" XCHECK_DESIGN=tests/cases/adm_ready_unreset.v bash scripts/xcheck.sh > build/xcheck/bad.out
	grep -q 'xcheck: desc_ready xxxx' build/xcheck/bad.out
	@echo "xcheck-bad: the unreset ready register fails as it must"

# SLVT share of the standard cells in the final layout
VT_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)
vt-share:
	python3 scripts/vt_share.py --def $(RESULTS_DIR)/7_final.def $(VT_LEFS) --limit-pct $(SLVT_LIMIT_PCT)

vt-share-bad:
	@mkdir -p build/vt_share
	! python3 scripts/vt_share.py --def tests/cases/slvt_heavy.def $(VT_LEFS) --limit-pct $(SLVT_LIMIT_PCT) > build/vt_share/bad.log
	grep -q '^FAIL vt-share: 3 of 6 standard cells' build/vt_share/bad.log
	@echo "vt-share-bad: half the cells in SLVT fail as they must"

# Idle against full-load power: the workload on the final netlist, one dump
# for each window, and power at the typical corner with parasitics. A copy of
# the final views keeps every step on one layout while the flow runs on.
POWER_DIR := build/power
idle-power: $(CELL_MODELS)
	@echo "idle-power: taking a copy of the final netlist, parasitics and constraints"
	mkdir -p $(POWER_DIR)/final
	cp -p $(addprefix $(RESULTS_DIR)/7_final,.v .spef .sdc) $(POWER_DIR)/final/ || { echo "FAIL idle-power: no final netlist"; exit 1; }
	bash scripts/power_build.sh $(POWER_DIR)/final/7_final.v $(POWER_DIR)
	RESULTS_DIR=$(POWER_DIR)/final python3 scripts/idle_power.py --simulation $(POWER_DIR)/obj/adm_power \
		--build $(POWER_DIR) --sta sta --netlist $(POWER_DIR)/final/7_final.v --limit-pct $(IDLE_POWER_LIMIT_PCT)

idle-power-bad:
	@mkdir -p $(POWER_DIR)/bad
	! python3 scripts/idle_power.py --reports tests/cases/idle_power_busy --build $(POWER_DIR)/bad \
		--limit-pct $(IDLE_POWER_LIMIT_PCT) > $(POWER_DIR)/bad/judge.log
	grep -q '^FAIL idle-power: idle' $(POWER_DIR)/bad/judge.log
	@echo "idle-power-bad: an idle window at 30% of full load fails as it must"

# Run every own check, and every bad case, and count them. The floorplan
# check runs on the databases as they stand (-o), so that it never remakes a
# layout stage.
OWN_CHECKS := scan-sim xcheck vt-share idle-power check-floorplan
HOLD_LAYOUT := -o $(RESULTS_DIR)/2_floorplan.odb -o $(RESULTS_DIR)/4_place.odb NUM_THREADS=$(CHECK_THREADS)
own-checks:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
		echo "own-checks: $$check"; \
		if $(MAKE) --no-print-directory $(HOLD_LAYOUT) $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	echo "own-checks: failed:$${failures:- none}"; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

OWN_CHECKS_BAD := scan-sim-bad xcheck-bad vt-share-bad idle-power-bad check-floorplan-bad
own-checks-bad:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS_BAD); do \
		echo "own-checks-bad: $$check"; \
		if $(MAKE) --no-print-directory $(HOLD_LAYOUT) $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	echo "own-checks-bad: failed:$${failures:- none}"; \
	echo "own-checks-bad: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
