# Top layout flow

.PHONY: top-synth top-floorplan top-place top-groute top-early top-lef

TOP_BUILD := $(BUILD)/pqs_top
TOP_TILE_ONLY := rtl/pqs_tile.sv rtl/pqs_intake.sv rtl/pqs_spill_unit.sv rtl/pqs_heap_bank.sv
TOP_RTL := $(filter-out $(TOP_TILE_ONLY),$(sort $(wildcard rtl/pqs_*.sv)))
TOP_SDC := constraints/pqs_top.sdc
TOP_CPUS ?= 1-6
TOP_THREADS ?= 6
TOP_KEYS := $(TOP_BUILD)/keys
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/pqs_top.v
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/pqs_top/base
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_DEF := $(TOP_BUILD)/pqs_top_placed.def
TOP_PIN := taskset -c $(TOP_CPUS)

# Tile views, as the tile flow writes them from the placed tile
TOP_TILE_VIEWS ?= $(TILE_VIEWS)
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/pqs_tile.lef
TOP_TILE_SLOW_LIB := $(TOP_TILE_VIEWS)/pqs_tile_SS.lib
TOP_TILE_FAST_LIB := $(TOP_TILE_VIEWS)/pqs_tile_FF.lib

# Run-time LEF copies with the tile's L outline, never committed
TOP_LEF_DIR := $(TOP_BUILD)/lef
TOP_TECH_LEF := $(TOP_LEF_DIR)/asap7_tech_overlap.lef
TOP_LEF := $(TOP_LEF_DIR)/pqs_tile.lef
KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Flops only as DFFHQN, whose scan twin is SDFH; clock gates only from the RTL
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

TOP_ORFS = cd $(ROOT) && $(TOP_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/pqs_top/config.mk WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	TECH_LEF=$(TOP_TECH_LEF) TOP_RUN_LEF=$(TOP_LEF) TOP_RUN_LIB=$(abspath $(TOP_TILE_SLOW_LIB))

# Stage keys, rewritten only when a stage's inputs or settings change
define top_stage_key
	@mkdir -p $(TOP_KEYS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis, the tile standing as its slow view
$(TOP_KEYS)/synth: $(TOP_TILE_LEF) FORCE
	$(call top_stage_key,$(TOP_RTL) $(TOP_SDC) tools/top_synth.tcl $(TOP_TILE_SLOW_LIB),$(SYNTH_VERSION))

$(TOP_NETLIST): $(TOP_KEYS)/synth
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	@echo "Synthesizing pqs_top"
	$(TOP_PIN) $(SYNTH_EXE) tools/top_synth.tcl $(TOP_SYNTH) $(TOP_SDC) $(TOP_TILE_SLOW_LIB) $(TOP_THREADS) \
		$(TOP_RTL) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -n 30 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst)" $(TOP_SYNTH)/results.txt

top-synth: $(TOP_NETLIST)

# Run-time LEF copies
$(TOP_KEYS)/lef: $(TOP_TILE_LEF) FORCE
	$(call top_stage_key,$(KIT_TECH_LEF) $(TOP_TILE_LEF) flow/pqs_top/notch_lef.py,)

$(TOP_LEF): $(TOP_KEYS)/lef
	mkdir -p $(TOP_LEF_DIR)
	python3 flow/pqs_top/notch_lef.py --tech $(KIT_TECH_LEF) $(TOP_TECH_LEF) --macro $(TOP_TILE_LEF) $(TOP_LEF)

top-lef: $(TOP_LEF)

# Floorplan: tiles, rows, taps, scan flops and power grid
$(TOP_KEYS)/floorplan: $(TOP_NETLIST) $(TOP_LEF) FORCE
	$(call top_stage_key,$(TOP_NETLIST) $(TOP_LEF) $(TOP_SDC) flow/pqs_top/config.mk flow/pqs_top/outline.tcl \
		flow/pqs_top/die.tcl flow/pqs_top/floorplan.tcl flow/pqs_top/rows.tcl flow/pqs_top/pdn.tcl \
		flow/pqs_top/pins.tcl flow/common/scan_swap.tcl tools/top_layout.tcl,$(TOP_DONT_USE) $(PNR_VERSION))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_KEYS)/floorplan
	rm -rf $(TOP_WORK) && mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Placement: pins, global placement, scan stitch, repair and legalization
$(TOP_KEYS)/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call top_stage_key,$(TOP_KEYS)/floorplan flow/pqs_top/global_place.tcl flow/pqs_top/clamp_buffers.tcl flow/pqs_top/scan_stitch.tcl \
		flow/pqs_top/placers.tcl flow/pqs_top/detail_place.tcl flow/common/region_join.tcl,)

$(TOP_RESULTS)/3_place.odb: $(TOP_KEYS)/place
	$(TOP_ORFS) do-place

# Placed timing, cell counts, DEF and picture
$(TOP_KEYS)/placed_report: $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_stage_key,$(TOP_KEYS)/place flow/pqs_top/report_place.tcl flow/pqs_top/picture.tcl,)

$(TOP_DEF): $(TOP_KEYS)/placed_report
	mkdir -p $(TOP_REPORTS)
	set -o pipefail; cd $(ROOT) && TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_REPORTS) TOP_DEF=$(TOP_DEF) \
		TOP_FLOW_DIR=$(ROOT)/flow/pqs_top TOP_TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) \
		$(TOP_PIN) $(PNR) flow/pqs_top/report_place.tcl 2>&1 | tee $(TOP_REPORTS)/place_report.log
	test -s $(TOP_DEF)
	cd $(ROOT) && TOP_PICTURE_DEF=$(TOP_DEF) TOP_PICTURE=$(TOP_BUILD)/pqs_top_placed.png \
		TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_LEF=$(TOP_LEF) QT_QPA_PLATFORM=offscreen \
		$(TOP_PIN) openroad -no_init -no_splash -exit flow/pqs_top/picture.tcl > $(TOP_REPORTS)/picture.log 2>&1
	@cat $(TOP_REPORTS)/place_summary.txt

top-place: $(TOP_DEF)
$(TOP_DEF): TOOL_THREADS = $(TOP_THREADS)

# Clock tree and global route
$(TOP_KEYS)/groute: $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_stage_key,$(TOP_KEYS)/place flow/pqs_top/cts.tcl flow/pqs_top/report_route.tcl \
		flow/pqs_top/congestion_map.py,)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_KEYS)/groute
	$(TOP_ORFS) do-cts do-5_1_grt
	mkdir -p $(TOP_REPORTS)
	set -o pipefail; cd $(ROOT) && TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_REPORTS) TOP_FLOW_DIR=$(ROOT)/flow/pqs_top \
		TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_LEF=$(TOP_LEF) TOP_TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) \
		$(TOP_PIN) $(PNR) flow/pqs_top/report_route.tcl 2>&1 | tee $(TOP_REPORTS)/route_report.log
	python3 flow/pqs_top/congestion_map.py --outline $(TOP_REPORTS)/groute_outline.txt \
		--congestion $(TOP_REPORTS)/groute_congestion.rpt $(TOP_BUILD)/pqs_top_groute_congestion.png
	cd $(ROOT) && TOP_PICTURE_DEF=$(TOP_REPORTS)/pqs_top_groute.def TOP_PICTURE=$(TOP_BUILD)/pqs_top_groute.png \
		TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_LEF=$(TOP_LEF) QT_QPA_PLATFORM=offscreen \
		$(TOP_PIN) openroad -no_init -no_splash -exit flow/pqs_top/picture.tcl > $(TOP_REPORTS)/groute_picture.log 2>&1

top-groute: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_RESULTS)/5_1_grt.odb: TOOL_THREADS = $(TOP_THREADS)

# Early sign-off on the placed DEF
top-early: $(TOP_DEF)
	signoff run signoff/pqs_top.toml --out $(TOP_BUILD)/signoff_early --early $(TOP_DEF)
