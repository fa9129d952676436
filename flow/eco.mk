# Functional ECO of the routed top: the tile reset in test mode

.PHONY: eco-src eco-synth eco-cones eco-route eco-final

ECO_BUILD := $(BUILD)/pqs_top_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/pqs_top.v
ECO_WORK := $(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/pqs_top/base
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_FINAL := $(ECO_BUILD)/final
ECO_KEYS := $(ECO_BUILD)/keys
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_CONES := $(ECO_BUILD)/cones.txt
ECO_START := $(TOP_RESULTS)/6_final.odb

# Stage keys, rewritten only when a stage's inputs or settings change
define eco_stage_key
	@mkdir -p $(ECO_KEYS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Patched copies of the RTL and the testbench
$(ECO_KEYS)/src: FORCE
	$(call eco_stage_key,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_KEYS)/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/patched

# Synthesis of the patched RTL, with the top's own script and constraints
$(ECO_KEYS)/synth: $(ECO_SRC)/patched FORCE
	$(call eco_stage_key,$(ECO_RTL) $(TOP_SDC) tools/top_synth.tcl $(TOP_TILE_SLOW_LIB),$(SYNTH_VERSION))

$(ECO_NETLIST): $(ECO_KEYS)/synth
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	@echo "Synthesizing the patched pqs_top"
	$(TOP_PIN) $(SYNTH_EXE) tools/top_synth.tcl $(ECO_SYNTH) $(TOP_SDC) $(TOP_TILE_SLOW_LIB) $(TOP_THREADS) \
		$(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst)" $(ECO_SYNTH)/results.txt

eco-synth: $(ECO_NETLIST)

# Cones of the tile resets in the patched netlist
ECO_ENDPOINTS := u_tile_*/rst_n
$(ECO_KEYS)/cones: $(ECO_NETLIST) FORCE
	$(call eco_stage_key,$(ECO_NETLIST) $(TOP_TILE_LEF) flow/pqs_top_eco/cones.tcl,$(ECO_ENDPOINTS))

$(ECO_CONES): $(ECO_KEYS)/cones
	mkdir -p $(ECO_REPORTS)
	cd $(ROOT) && ECO_TILE_LEF=$(TOP_TILE_LEF) ECO_NETLIST=$(ECO_NETLIST) ECO_ENDPOINTS='$(ECO_ENDPOINTS)' ECO_CONES=$@ \
		$(TOP_PIN) $(PNR_EXE) -no_init -no_splash -threads 1 -exit flow/pqs_top_eco/cones.tcl > $(ECO_REPORTS)/cones.log 2>&1 \
		|| { tail -n 20 $(ECO_REPORTS)/cones.log; exit 1; }
	@grep -A 100 "^Cones:" $(ECO_REPORTS)/cones.log

eco-cones: $(ECO_CONES)

# The ECO on the routed release 1.1 top: the new cones beside each old driver, fill taken out
# only where they go, every start cell locked, and only the changed nets routed again
# A net within ECO_REACH um of the old driver gives an input, and fill within ECO_FILL_REACH um of
# it in its own and the next rows makes room.
ECO_REACH := 10
ECO_FILL_REACH := 1.5
ECO_INVERTER := INVx1_ASAP7_75t_R
ECO_FILL_PATTERN := ^(FILLER|DECAP)
ECO_ORFS = $(subst WORK_HOME=$(TOP_WORK),WORK_HOME=$(ECO_WORK),$(TOP_ORFS))
$(ECO_KEYS)/route: $(ECO_CONES) $(TOP_FINAL)/pqs_top.def FORCE
	$(call eco_stage_key,$(ECO_CONES) $(ECO_START) flow/pqs_top_eco/eco.tcl flow/pqs_top/placers.tcl flow/common/region_join.tcl,$(ECO_REACH) $(ECO_FILL_REACH) $(ECO_INVERTER) $(ECO_FILL_PATTERN) $(TOP_FILL_CELLS))

$(ECO_RESULTS)/5_route.odb: $(ECO_KEYS)/route
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	set -o pipefail; cd $(ROOT) && ECO_IN=$(ECO_START) ECO_OUT=$@ ECO_CONES=$(ECO_CONES) ECO_REPORTS=$(ECO_REPORTS) \
		ECO_REACH=$(ECO_REACH) ECO_FILL_REACH=$(ECO_FILL_REACH) ECO_INVERTER=$(ECO_INVERTER) \
		ECO_FILL_PATTERN='$(ECO_FILL_PATTERN)' ECO_FILL_CELLS='$(TOP_FILL_CELLS)' \
		TOP_FLOW_DIR=$(ROOT)/flow/pqs_top TOP_ROOT=$(ROOT) \
		$(TOP_PIN) $(PNR) flow/pqs_top_eco/eco.tcl 2>&1 | tee $(ECO_REPORTS)/eco.log \
		| grep -E "^(Cones|u_tile|  |Fill|Placed|Cells|Routing again|Moved)|DRT-0199"
	test -s $@

eco-route: $(ECO_RESULTS)/5_route.odb
$(ECO_RESULTS)/5_route.odb: TOOL_THREADS = $(TOP_THREADS)

# Final database, DEF, netlist and parasitics by the top flow's own final stage, and the GDS
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_FINAL)/pqs_top.def: $(ECO_RESULTS)/6_final.odb $(TOP_REPORT_SCRIPTS)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_FINAL)/pqs_top.gds: $(ECO_FINAL)/pqs_top.def
	test -s $(TOP_TILE_GDS) || { echo "Missing tile GDS $(TOP_TILE_GDS)"; exit 1; }
	$(ECO_ORFS) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_FINAL)/pqs_top.v: $(ECO_FINAL)/pqs_top.def
	cp $(ECO_RESULTS)/6_final.v $@

eco-final: $(ECO_FINAL)/pqs_top.def $(ECO_FINAL)/pqs_top.gds $(ECO_FINAL)/pqs_top.v
