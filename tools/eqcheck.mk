# Equivalence of the last CI netlist with the RTL

# The checker refuses paths through a link and inputs in its own folder, so it runs in the real build folder
# with its inputs one level below.
EQUIV_NETLIST ?= $(RESULTS_DIR)/4_place.v
EQUIV_NAME ?= equiv
EQUIV_DIR = $(realpath $(RESULTS_DIR))/$(EQUIV_NAME)
EQUIV_INPUTS = $(EQUIV_DIR)/in
EQUIV_BUDGET_S ?= 1200
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
comma := ,
empty :=
space := $(empty) $(empty)

# Judge the checker's exit code, right after it in one shell line. Only 0 passes: 1 is a difference, and any
# other code is no answer.
# $(call equiv_verdict,NAME,WHAT PASSED)
define equiv_verdict
status=$$?; case $$status in \
	0) echo "$(1): PASS, $(2)" ;; \
	1) echo "$(1): FAIL, not equal (exit 1)"; exit 1 ;; \
	*) echo "$(1): FAIL, no answer (exit $$status)"; exit 1 ;; \
	esac
endef

# $(call equiv_libs,FOLDER,LIBS) unpacks the libraries that the checker reads
define equiv_libs
for lib in $(2); do \
	case $$lib in *.gz) zcat $$lib > $(1)/$$(basename $$lib .gz) ;; *) cp $$lib $(1)/ ;; esac; \
done
endef

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(RESULTS_DIR)/1_synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_INPUTS)/lib
	@echo "equiv: reference from the RTL, scan outputs removed"
	$(SYNTH) ref --top $(DESIGN) $(if $(FLOW_BANKS),-G FLOW_BANKS=$(FLOW_BANKS)) \
		$(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_INPUTS)/ref.findings -o $(EQUIV_INPUTS)/ref.v $(abspath $(RTL_FILES))
	@echo "equiv: netlist $(EQUIV_NETLIST)"
	tclsh tools/equiv_netlist.tcl $(EQUIV_NETLIST) $(EQUIV_INPUTS)/net.v scan_out
	cp -r $(RESULTS_DIR)/1_synth_stages $(EQUIV_INPUTS)/stages
	$(call equiv_libs,$(EQUIV_INPUTS)/lib,$(EQUIV_LIBS))
	{ \
	echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: '$(DESIGN)'"; \
	echo "verilog_design2_top: '$(DESIGN)'"; \
	echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'in/lib/$(notdir $(lib:.gz=))'))]"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: ['clk', 'pclk']"; \
	echo "control_rule: off"; \
	echo "constants: {scan_en: 0, scan_mode: 0}"; \
	echo "hints: ['in/stages']"; \
	echo "threads: $(SYNTH_THREADS)"; \
	echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	echo "report_json: report.json"; \
	echo "log_file: equiv.log"; \
	} > $(EQUIV_DIR)/job.yaml
	@echo "equiv: checking in $(EQUIV_DIR)"
	cd $(EQUIV_DIR) || exit 2; $(EQUIV) --config job.yaml; $(call equiv_verdict,equiv,$(EQUIV_NETLIST) equals the RTL)

# Equivalence of one unit with its register file's model built as logic, so that the memory's reads and writes are
# compared and not only its pins. The golden is the reference of EQUIV_UNIT_GOLDEN; the candidate is synthesized
# from EQUIV_UNIT_SOURCES with the standard cells alone, since the register files' Liberty would take the model's
# place. No input is held, so the unit is compared with its test enable both low and high.
EQUIV_UNIT_NAME ?= equiv_$(EQUIV_UNIT_TOP)
EQUIV_UNIT_DIR = $(realpath $(RESULTS_DIR))/$(EQUIV_UNIT_NAME)
EQUIV_UNIT_INPUTS = $(EQUIV_UNIT_DIR)/in
EQUIV_UNIT_LIBS = $(filter-out %/fakeregfile_128x64.lib %/fakeregfile_64x64.lib,$(EQUIV_LIBS))
EQUIV_UNIT_MEMORY_BITS ?= 8192

.PHONY: equiv-unit
equiv-unit:
	rm -rf $(EQUIV_UNIT_DIR)
	mkdir -p $(EQUIV_UNIT_INPUTS)/lib
	@echo "equiv-unit: $(EQUIV_UNIT_TOP), reference from $(EQUIV_UNIT_GOLDEN)"
	$(SYNTH) ref --top $(EQUIV_UNIT_TOP) $(addprefix --lib ,$(EQUIV_UNIT_LIBS)) \
		--findings $(EQUIV_UNIT_INPUTS)/ref.findings -o $(EQUIV_UNIT_INPUTS)/ref.v $(abspath $(EQUIV_UNIT_GOLDEN))
	@echo "equiv-unit: $(EQUIV_UNIT_TOP), netlist from $(EQUIV_UNIT_SOURCES)"
	$(SYNTH) --top $(EQUIV_UNIT_TOP) $(addprefix --lib ,$(EQUIV_UNIT_LIBS)) --same-polarity \
		--mem-max-bits $(EQUIV_UNIT_MEMORY_BITS) --threads $(SYNTH_THREADS) --stages $(EQUIV_UNIT_INPUTS)/stages \
		-o $(EQUIV_UNIT_INPUTS)/net.v $(abspath $(EQUIV_UNIT_SOURCES)) > $(EQUIV_UNIT_DIR)/synth.log 2>&1
	$(call equiv_libs,$(EQUIV_UNIT_INPUTS)/lib,$(EQUIV_UNIT_LIBS))
	{ \
	echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: '$(EQUIV_UNIT_TOP)'"; \
	echo "verilog_design2_top: '$(EQUIV_UNIT_TOP)'"; \
	echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_UNIT_LIBS),'in/lib/$(notdir $(lib:.gz=))'))]"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: ['clk']"; \
	echo "hints: ['in/stages']"; \
	echo "threads: $(SYNTH_THREADS)"; \
	echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	echo "report_json: report.json"; \
	echo "log_file: equiv.log"; \
	} > $(EQUIV_UNIT_DIR)/job.yaml
	@echo "equiv-unit: checking in $(EQUIV_UNIT_DIR)"
	cd $(EQUIV_UNIT_DIR) || exit 2; $(EQUIV) --config job.yaml; $(call equiv_verdict,equiv-unit,$(EQUIV_UNIT_TOP) of $(EQUIV_UNIT_SOURCES) equals the reference)
