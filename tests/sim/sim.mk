# Scan, unknown-state and power-down simulations

.PHONY: sim sim-scan sim-xcheck sim-powerdown sim-tile sim-cases sim-scan-case sim-xcheck-case sim-powerdown-case \
	eco-sim eco-sim-scan eco-sim-xcheck eco-sim-powerdown eco-sim-scan-case

SIM_BUILD := $(BUILD)/sim$(GRADE)
SIM_CPUS ?= 4-6
SIM_SEED ?= 1

# Netlists, read where the layout flow leaves them
SIM_TILE_SYNTH ?= $(TILE_BUILD)/synth/pqs_tile.v
SIM_TILE_PLACED ?= $(TILE_BUILD)/reports/pqs_tile_placed.v
SIM_TILE_ROUTED ?= $(wildcard $(TILE_BUILD)/final/pqs_tile.v)
SIM_TOP_SYNTH ?= $(TOP_BUILD)/synth/pqs_top.v
SIM_TOP_PLACED ?= $(TOP_BUILD)/reports/pqs_top_placed.v
SIM_TOP_ROUTED ?= $(wildcard $(TOP_BUILD)/final/pqs_top.v)

# The tiles inside the top run from the latest tile netlist
SIM_TILE_LATEST = $(if $(SIM_TILE_ROUTED),$(SIM_TILE_ROUTED),$(SIM_TILE_PLACED))

# Say which routed runs are left out, and why
SIM_ROUTED_NOTE = $(if $(SIM_TILE_ROUTED),,echo "No routed tile netlist ($(TILE_BUILD)/final/pqs_tile.v): its runs are left out";) \
	$(if $(SIM_TOP_ROUTED),,echo "No routed top netlist ($(TOP_BUILD)/final/pqs_top.v): its runs are left out";)

SIM_CHECK = cd $(ROOT) && taskset -c $(SIM_CPUS) python3 scripts/sim_check.py --build $(SIM_BUILD) \
	--seed $(SIM_SEED) --simulate '$(SIMULATE)' --simulate-random '$(SIMULATE_RANDOM)'

sim: sim-scan sim-xcheck sim-powerdown

# Every run goes ahead, and the target fails if any run failed
sim-scan:
	$(SIM_ROUTED_NOTE) status=0; \
	$(SIM_CHECK) scan --level tile --name tile_placed --netlist $(SIM_TILE_PLACED) \
		--tile-registers $(SIM_TILE_SYNTH) || status=1; \
	$(if $(SIM_TILE_ROUTED),$(SIM_CHECK) scan --level tile --name tile_routed --netlist $(SIM_TILE_ROUTED) \
		--tile-registers $(SIM_TILE_SYNTH) || status=1;) \
	$(SIM_CHECK) scan --level top --name top_placed --netlist $(SIM_TOP_PLACED) --tile-netlist $(SIM_TILE_LATEST) \
		--registers $(SIM_TOP_SYNTH) --tile-registers $(SIM_TILE_SYNTH) || status=1; \
	$(if $(SIM_TOP_ROUTED),$(SIM_CHECK) scan --level top --name top_routed --netlist $(SIM_TOP_ROUTED) \
		--tile-netlist $(SIM_TILE_LATEST) --registers $(SIM_TOP_SYNTH) --tile-registers $(SIM_TILE_SYNTH) \
		|| status=1;) \
	exit $$status

sim-xcheck:
	$(SIM_ROUTED_NOTE) status=0; \
	$(SIM_CHECK) xcheck --level tile --name tile_rtl || status=1; \
	$(SIM_CHECK) xcheck --level tile --name tile_synth --netlist $(SIM_TILE_SYNTH) || status=1; \
	$(SIM_CHECK) xcheck --level tile --name tile_placed --netlist $(SIM_TILE_PLACED) || status=1; \
	$(if $(SIM_TILE_ROUTED),$(SIM_CHECK) xcheck --level tile --name tile_routed --netlist $(SIM_TILE_ROUTED) \
		|| status=1;) \
	$(SIM_CHECK) xcheck --level top --name top_rtl || status=1; \
	$(SIM_CHECK) xcheck --level top --name top_synth --netlist $(SIM_TOP_SYNTH) \
		--tile-netlist $(SIM_TILE_SYNTH) || status=1; \
	$(SIM_CHECK) xcheck --level top --name top_placed --netlist $(SIM_TOP_PLACED) \
		--tile-netlist $(SIM_TILE_PLACED) || status=1; \
	$(if $(SIM_TOP_ROUTED),$(SIM_CHECK) xcheck --level top --name top_routed --netlist $(SIM_TOP_ROUTED) \
		--tile-netlist $(SIM_TILE_LATEST) || status=1;) \
	exit $$status

# The tile's own scan and unknown-state runs, for the 1 GHz grade's tile
sim-tile:
	$(SIM_ROUTED_NOTE) status=0; \
	$(SIM_CHECK) scan --level tile --name tile_placed --netlist $(SIM_TILE_PLACED) \
		--tile-registers $(SIM_TILE_SYNTH) || status=1; \
	$(SIM_CHECK) scan --level tile --name tile_routed --netlist $(SIM_TILE_ROUTED) \
		--tile-registers $(SIM_TILE_SYNTH) || status=1; \
	$(SIM_CHECK) xcheck --level tile --name tile_synth --netlist $(SIM_TILE_SYNTH) || status=1; \
	$(SIM_CHECK) xcheck --level tile --name tile_placed --netlist $(SIM_TILE_PLACED) || status=1; \
	$(SIM_CHECK) xcheck --level tile --name tile_routed --netlist $(SIM_TILE_ROUTED) || status=1; \
	exit $$status

# The check's own verdict goes beside the simulator's log, for the hand-off
sim-powerdown:
	$(SIM_ROUTED_NOTE)
	mkdir -p $(SIM_BUILD)/powerdown
	rm -f $(SIM_BUILD)/powerdown/verdict.log
	set -o pipefail; $(SIM_CHECK) powerdown --name top --netlist $(if $(SIM_TOP_ROUTED),$(SIM_TOP_ROUTED),$(SIM_TOP_PLACED)) \
		--tile-netlist $(SIM_TILE_LATEST) 2>&1 | tee $(SIM_BUILD)/powerdown/verdict.log

# ECO top: its patched RTL, its synthesis and its final netlist
# The tiles are those of release 1.1, so their own runs are not repeated. The ECO has no placed
# netlist, and every input must exist, since a missing one fails its run.
SIM_ECO_BUILD ?= $(BUILD)/sim$(GRADE)/eco
SIM_ECO_RTL ?= $(ECO_SRC)/rtl
SIM_ECO_SYNTH ?= $(ECO_NETLIST)
SIM_ECO_ROUTED ?= $(ECO_FINAL)/pqs_top.v
SIM_ECO_TILE ?= $(TILE_BUILD)/final/pqs_tile.v

eco-sim: eco-sim-scan eco-sim-xcheck eco-sim-powerdown

eco-sim-scan eco-sim-xcheck eco-sim-powerdown: SIM_BUILD = $(SIM_ECO_BUILD)

eco-sim-scan:
	$(SIM_CHECK) scan --level top --name top_routed --netlist $(SIM_ECO_ROUTED) --tile-netlist $(SIM_ECO_TILE) \
		--registers $(SIM_ECO_SYNTH) --tile-registers $(SIM_TILE_SYNTH) --tile-resets core

# The release 1.1 top, whose tile resets stay released in shift, must fail the ECO's rule that they
# follow the core reset synchronizer
eco-sim-scan-case: SIM_BUILD = $(SIM_ECO_BUILD)
eco-sim-scan-case:
	mkdir -p $(SIM_BUILD)/cases
	$(SIM_CHECK) scan --level top --name case_released_resets --netlist $(SIM_TOP_ROUTED) --tile-netlist $(SIM_ECO_TILE) \
		--registers $(SIM_TOP_SYNTH) --tile-registers $(SIM_TILE_SYNTH) --tile-resets core \
		2>&1 | tee $(SIM_BUILD)/cases/eco_released_resets.log; \
		test $${PIPESTATUS[0]} -ne 0 || { echo "The check passed the release 1.1 tile resets"; exit 1; }
	grep -qF "tile resets are 11111111 with the core reset at" $(SIM_BUILD)/cases/eco_released_resets.log \
		|| { echo "Not reported: tile resets held released"; exit 1; }
	@echo "The check refused the release 1.1 tile resets as expected"

eco-sim-xcheck:
	status=0; \
	$(SIM_CHECK) xcheck --level top --name top_rtl --rtl $(SIM_ECO_RTL) || status=1; \
	$(SIM_CHECK) xcheck --level top --name top_synth --netlist $(SIM_ECO_SYNTH) \
		--tile-netlist $(SIM_TILE_SYNTH) || status=1; \
	$(SIM_CHECK) xcheck --level top --name top_routed --netlist $(SIM_ECO_ROUTED) \
		--tile-netlist $(SIM_ECO_TILE) || status=1; \
	exit $$status

# Keep the verdict beside the simulator's log, for the hand-off
eco-sim-powerdown:
	mkdir -p $(SIM_BUILD)/powerdown
	rm -f $(SIM_BUILD)/powerdown/verdict.log
	set -o pipefail; $(SIM_CHECK) powerdown --name top --netlist $(SIM_ECO_ROUTED) --tile-netlist $(SIM_ECO_TILE) \
		2>&1 | tee $(SIM_BUILD)/powerdown/verdict.log

# Bad cases, each of which its check must refuse with every line of its expectation
# $(call SIM_CASE,case,arguments of the check)
define SIM_CASE
	mkdir -p $(SIM_BUILD)/cases
	@echo "Bad case $(1), which the check must refuse"
	$(SIM_CHECK) $(2) --case tests/cases/$(1).json 2>&1 | tee $(SIM_BUILD)/cases/$(1).log; \
		test $${PIPESTATUS[0]} -ne 0 || { echo "The check passed bad case $(1)"; exit 1; }
	while IFS= read -r line; do \
		grep -qF -- "$$line" $(SIM_BUILD)/cases/$(1).log || { echo "Not reported: $$line"; exit 1; }; \
	done < tests/cases/$(1).expect
	@echo "The check refused bad case $(1) as expected"
endef

sim-cases: sim-scan-case sim-xcheck-case sim-powerdown-case

sim-scan-case:
	$(call SIM_CASE,sim_scan_short_chain,scan --level tile --name case_short_chain --netlist $(SIM_TILE_PLACED) \
		--tile-registers $(SIM_TILE_SYNTH))
	$(call SIM_CASE,sim_scan_enable_cut,scan --level tile --name case_enable_cut --netlist $(SIM_TILE_PLACED) \
		--tile-registers $(SIM_TILE_SYNTH))

sim-xcheck-case:
	$(call SIM_CASE,sim_xcheck_no_reset,xcheck --level tile --name case_no_reset)

sim-powerdown-case:
	$(call SIM_CASE,sim_powerdown_open_clamp,powerdown --name case_open_clamp --netlist $(SIM_TOP_PLACED) \
		--tile-netlist $(SIM_TILE_PLACED))

# The top bench's random_vertices run over many seeds, on the RTL (run Sustained random vertices)
# seed-sweep runs it in the simulator of the tool include; seed-sweep-signoff runs the bench that the
# sign-off command builds and runs (Verilator), which draws other random sequences from a seed.
# The grade runs its patched RTL and bench at 1.000 ns and counts seeds under its own goal.
.PHONY: seed-sweep seed-sweep-signoff
SWEEP_TEST ?= random_vertices
SWEEP_SEEDS ?= 1-64
SWEEP_JOBS ?= 12
SWEEP_CPUS ?= 1-12
SWEEP_GOAL ?= $(if $(GRADE),7991,6795.0)
SWEEP_DESIGN := designs/pqs_top$(GRADE).json
SWEEP_BUILD := $(BUILD)/sweep$(GRADE)
SWEEP = cd $(ROOT) && taskset -c $(SWEEP_CPUS) python3 scripts/seed_sweep.py --design $(SWEEP_DESIGN) \
	--test $(SWEEP_TEST) --seeds $(SWEEP_SEEDS) --jobs $(SWEEP_JOBS) --goal $(SWEEP_GOAL)

# One thread a run, SWEEP_JOBS runs side by side
seed-sweep: SIM_THREADS := 1
seed-sweep: $(if $(GRADE),eco-src)
	rm -rf $(SWEEP_BUILD)/simulator
	$(SWEEP) --simulate '$(SIMULATE)' --out $(SWEEP_BUILD)/simulator

seed-sweep-signoff: $(if $(GRADE),eco-src)
	signoff run signoff/pqs_top$(GRADE).toml --only lock,design,bench --out $(SWEEP_BUILD)/bench
	rm -rf $(SWEEP_BUILD)/verilator
	$(SWEEP) --binary $(SWEEP_BUILD)/bench/bench/obj/bench --out $(SWEEP_BUILD)/verilator

# Runs of insN_ready low past 7 cycles in the random_vertices run, traced in a probe copy of the
# bench that prints the tiles' sts_ins_ok and op_ready and the tile that each stalled stream's
# head targets (tests/probes/ready_low.patch), at seeds whose simulator runs show such runs
# (runs Sustained random vertices and Ready bound condition)
.PHONY: probe-ready-low probe-ready-low-case
PROBE_SEEDS ?= 40,55
probe-ready-low: SIM_THREADS := 1
probe-ready-low: $(if $(GRADE),eco-src)
	rm -rf $(SWEEP_BUILD)/probe_ready_low
	$(SWEEP) --seeds $(PROBE_SEEDS) --simulate '$(SIMULATE)' --bench-patch tests/probes/ready_low.patch \
		--out $(SWEEP_BUILD)/probe_ready_low
	python3 scripts/ready_low_trace.py $(SWEEP_BUILD)/probe_ready_low/seed_*.log

# Traced runs outside the bound's condition must be refused, and runs inside it passed
probe-ready-low-case:
	! python3 scripts/ready_low_trace.py tests/cases/ready_low_unexplained.log
	@echo "The trace refused bad case ready_low_unexplained as expected"
	python3 scripts/ready_low_trace.py tests/cases/ready_low_explained.log
