# Tool commands

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy
TOOL_THREADS ?= 8

# Synthesis: $(call SYNTHESIZE,folder,sdc,parameters and sources)
SYNTHESIZE = $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -n 30 $(1)/synth.log; exit 1; }

# A script of layout commands in a fresh session
PNR = $(PNR_EXE) -no_init -no_splash -threads $(TOOL_THREADS) -exit

# Settings under which the layout tool's timer reads a gate's tables as sign-off's timer does
PNR_TABLES_SETUP = tools/flat_timer_tables.tcl

# Slow-corner libraries that the netlists are proved with
EQUIV_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*)

# Equivalence of a layout netlist with its RTL, scan held off
# $(call EQUIVALENCE,folder,top,netlist,stages,sources)
# The checker refuses links and inputs in its own folder, so it runs in the real folder with
# every input one level below.
define EQUIVALENCE
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--threads $(TOOL_THREADS) --findings $(1)/in/ref.found -o $(1)/in/ref.v $(5) > $(1)/ref.log 2>&1 \
		|| { tail -n 20 $(1)/ref.log; exit 1; }
	python3 flow/common/remove_port.py $(3) scan_out $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files:"; \
	  for lib in $(EQUIV_LIBS); do echo "  - '$$lib'"; done; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -n 15 run.log; \
		if [ $$status -ne 0 ]; then echo "Equivalence not proved (exit $$status)"; exit 1; fi
	@echo "Equivalence proved: $(3)"
endef

# Versions, which enter the stage keys
SYNTH_VERSION = $(shell $(SYNTH_EXE) --version)
PNR_VERSION = $(shell $(PNR_EXE) -version)

# Simulation of netlists and benches, four-state, without timing
SIM_THREADS ?= 3
SIMULATE = $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f {files} --top {top}
SIMULATE_RANDOM = $(SIMULATE) -initreg random:{seed}

# RTL testbench run from its sources, with modules not given found in the library folders
# $(call SIM_BENCH,top,sources,library folders,plusargs)
SIM_BENCH = $(SIM_EXE) sim --threads 1 --top $(1) $(addprefix -y ,$(3)) +libext+.sv $(2) $(4)
