# Equivalence of the last CI netlist with the RTL

# The checker refuses paths through a link and inputs in its own folder, so it runs in the real build folder
# with its inputs one level below.
EQUIV_NETLIST ?= $(RESULTS_DIR)/4_place.v
EQUIV_DIR = $(realpath $(RESULTS_DIR))/equiv
EQUIV_INPUTS = $(EQUIV_DIR)/in
EQUIV_BUDGET_S ?= 1200
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
comma := ,
empty :=
space := $(empty) $(empty)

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
	for lib in $(EQUIV_LIBS); do \
		case $$lib in *.gz) zcat $$lib > $(EQUIV_INPUTS)/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(EQUIV_INPUTS)/lib/ ;; esac; \
	done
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
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml
	@echo "equiv: PASS, $(EQUIV_NETLIST) equals the RTL"
