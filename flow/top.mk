# Top layout flow

.PHONY: top-synth top-floorplan top-place top-cts top-groute top-route top-eco top-final top-bumps top-ir-map top-early top-lef \
	top-buffer-report

# Speed grade, as for the tile
# The 1 GHz grade is built from the release 1.2 function, the RTL with the ECO's patches applied.
TOP_LEVEL := pqs_top$(GRADE)
TOP_CONFIG := flow/$(TOP_LEVEL)/config.mk
TOP_GRADE_NAMES := $(call grade_names,$(TOP_CONFIG))
$(foreach name,$(TOP_GRADE_NAMES),$(if $(filter $(name),$(TILE_GRADE_NAMES)),\
	$(if $(filter-out $($(name)),$(call grade_value,$(TOP_CONFIG),$(name))),$(error $(TOP_CONFIG) sets $(name) apart from $(TILE_CONFIG)))))
$(foreach name,$(TOP_GRADE_NAMES),$(eval export $(name) := $(call grade_value,$(TOP_CONFIG),$(name))))
TOP_GRADE_SETTINGS := $(foreach name,$(TOP_GRADE_NAMES),$(name)=$(subst $(space),+,$($(name))))

TOP_BUILD := $(BUILD)/$(TOP_LEVEL)
TOP_TILE_ONLY := rtl/pqs_tile.sv rtl/pqs_intake.sv rtl/pqs_spill_unit.sv rtl/pqs_heap_bank.sv
TOP_RTL := $(filter-out $(TOP_TILE_ONLY),$(sort $(wildcard rtl/pqs_*.sv)))
TOP_PATCHED := $(BUILD)/pqs_top_eco/src
TOP_SOURCES := $(if $(GRADE),$(addprefix $(TOP_PATCHED)/,$(TOP_RTL)),$(TOP_RTL))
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
TOP_FINAL := $(TOP_BUILD)/final
TOP_PIN := taskset -c $(TOP_CPUS)

# Tile views, as the tile flow writes them
# The top reads them as files and never as targets of the tile flow, so that no top step can
# start a tile build. Their checksums enter the stage keys instead.
TOP_TILE_VIEWS ?= $(TILE_VIEWS)
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/pqs_tile.lef
TOP_TILE_SLOW_LIB := $(TOP_TILE_VIEWS)/pqs_tile_SS.lib
TOP_TILE_TYPICAL_LIB := $(TOP_TILE_VIEWS)/pqs_tile_TT.lib
TOP_TILE_FAST_LIB := $(TOP_TILE_VIEWS)/pqs_tile_FF.lib
TOP_TILE_GDS ?= $(TILE_FINAL)/pqs_tile.gds

# Run-time LEF copies with the tile's L outline, never committed
TOP_LEF_DIR := $(TOP_BUILD)/lef
TOP_TECH_LEF := $(TOP_LEF_DIR)/asap7_tech_overlap.lef
TOP_LEF := $(TOP_LEF_DIR)/pqs_tile.lef
KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Flops only as DFFHQN, whose scan twin is SDFH; clock gates only from the RTL
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

# Delay cells, which only the hold repair of the routed database may use
TOP_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

TOP_ORFS = cd $(ROOT) && $(TOP_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	TECH_LEF=$(TOP_TECH_LEF) TOP_RUN_LEF=$(TOP_LEF) TOP_RUN_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
	TOP_RUN_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) TOP_RUN_GDS=$(abspath $(TOP_TILE_GDS)) \
	TOP_RUN_INSERTION=$(abspath $(TOP_TILE_VIEWS)/pqs_tile_insertion.txt) TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)

# Stage keys, rewritten only when a stage's inputs or settings change
define top_stage_key
	@mkdir -p $(TOP_KEYS)
	@for view in $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_TYPICAL_LIB) $(TOP_TILE_FAST_LIB); do \
		test -s $$view || { echo "Missing tile view $$view: run make tile-views"; exit 1; }; done
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis, the tile standing as its slow view
$(TOP_KEYS)/synth: $(if $(GRADE),$(TOP_PATCHED)/patched) FORCE
	$(call top_stage_key,$(TOP_SOURCES) $(TOP_SDC) tools/top_synth.tcl $(TOP_TILE_SLOW_LIB),$(SYNTH_VERSION)$(if $(GRADE), $(TOP_GRADE_SETTINGS)))

$(TOP_NETLIST): $(TOP_KEYS)/synth
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	@echo "Synthesizing pqs_top"
	$(TOP_PIN) $(SYNTH_EXE) tools/top_synth.tcl $(TOP_SYNTH) $(TOP_SDC) $(TOP_TILE_SLOW_LIB) $(TOP_THREADS) \
		$(TOP_SOURCES) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -n 30 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst)" $(TOP_SYNTH)/results.txt

top-synth: $(TOP_NETLIST)

# Run-time LEF copies
$(TOP_KEYS)/lef: FORCE
	$(call top_stage_key,$(KIT_TECH_LEF) $(TOP_TILE_LEF) flow/pqs_top/notch_lef.py,)

$(TOP_LEF): $(TOP_KEYS)/lef
	mkdir -p $(TOP_LEF_DIR)
	python3 flow/pqs_top/notch_lef.py --tech $(KIT_TECH_LEF) $(TOP_TECH_LEF) --macro $(TOP_TILE_LEF) $(TOP_LEF)

top-lef: $(TOP_LEF)

# Floorplan: tiles, rows, taps, scan flops and power grid
$(TOP_KEYS)/floorplan: $(TOP_NETLIST) $(TOP_LEF) FORCE
	$(call top_stage_key,$(TOP_NETLIST) $(TOP_LEF) $(TOP_TILE_FAST_LIB) $(TOP_SDC) $(sort flow/pqs_top/config.mk $(TOP_CONFIG)) flow/pqs_top/outline.tcl \
		flow/pqs_top/die.tcl flow/pqs_top/floorplan.tcl flow/pqs_top/rows.tcl flow/pqs_top/pdn.tcl \
		flow/pqs_top/pins.tcl flow/common/scan_swap.tcl tools/top_layout.tcl $(if $(GRADE),flow/$(TOP_LEVEL)/grid_mouths.tcl),$(TOP_DONT_USE) $(PNR_VERSION))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_KEYS)/floorplan
	rm -rf $(TOP_WORK) && mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Placement: pins, global placement, scan stitch, repair and legalization
$(TOP_KEYS)/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call top_stage_key,$(TOP_KEYS)/floorplan flow/pqs_top/pre_global_place.tcl flow/pqs_top/global_place.tcl flow/pqs_top/clamp_buffers.tcl flow/pqs_top/scan_stitch.tcl \
		flow/pqs_top/scan_enable_tree.tcl \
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

# Stage timing at both corners: $(call top_timing,stage,database,wires)
define top_timing
	mkdir -p $(TOP_REPORTS)
	set -o pipefail; cd $(ROOT) && TOP_STAGE=$(1) TOP_STAGE_DB=$(2) TOP_STAGE_WIRES=$(3) TOP_REPORTS=$(TOP_REPORTS) \
		$(if $(TOP_SDC_ON_WIRES),TOP_SDC_ON_WIRES=$(TOP_SDC_ON_WIRES)) \
		TOP_FLOW_DIR=$(ROOT)/flow/pqs_top TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) $(TOP_PIN) $(PNR) flow/pqs_top/report_timing.tcl > $(TOP_REPORTS)/$(1)_timing.log 2>&1 \
		|| { tail -n 20 $(TOP_REPORTS)/$(1)_timing.log; exit 1; }
	@cat $(TOP_REPORTS)/$(1)_timing.txt
endef

# Clock arrival at the top's registers and the tiles' at each corner: $(call top_clock,database,wires)
define top_clock
	for corner in SS TT FF; do \
		cd $(ROOT) && TOP_CORNER=$$corner TOP_CLOCK_DB=$(1) TOP_CLOCK_WIRES=$(2) TOP_REPORTS=$(TOP_REPORTS) \
			TOP_FLOW_DIR=$(ROOT)/flow/pqs_top TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) \
			$(TOP_PIN) $(PNR) flow/pqs_top/report_clock.tcl > $(TOP_REPORTS)/clock_$$corner.log 2>&1 \
			|| { tail -n 20 $(TOP_REPORTS)/clock_$$corner.log; exit 1; }; \
		cat $(TOP_REPORTS)/clock_$$corner.txt; \
	done
endef

# Clock tree, and repair behind it at both corners
$(TOP_KEYS)/cts: $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_stage_key,$(TOP_KEYS)/place flow/pqs_top/clock_trunk.tcl flow/pqs_top/cts.tcl flow/pqs_top/scan_reorder.tcl flow/pqs_top/clock_balance.tcl \
		$(TOP_TILE_VIEWS)/pqs_tile_insertion.txt \
		$(if $(GRADE),flow/$(TOP_LEVEL)/cts.tcl flow/common/spares.tcl flow/common/spare_sites.py),)

$(TOP_RESULTS)/4_cts.odb: $(TOP_KEYS)/cts
	$(TOP_ORFS) do-cts

TOP_REPORT_SCRIPTS := flow/pqs_top/report_timing.tcl flow/pqs_top/report_clock.tcl flow/pqs_top/libraries.tcl
$(TOP_REPORTS)/cts_timing.txt: $(TOP_RESULTS)/4_cts.odb $(TOP_REPORT_SCRIPTS)
	$(call top_timing,cts,$(TOP_RESULTS)/4_cts.odb,placement)
	$(call top_clock,$(TOP_RESULTS)/4_cts.odb,placement)

top-cts: $(TOP_REPORTS)/cts_timing.txt
$(TOP_REPORTS)/cts_timing.txt: TOOL_THREADS = $(TOP_THREADS)

# Global route, and repair on its wires
# The flow's route and the report's fresh route both get this many rounds to remove overflow.
TOP_ROUTE_ITERATIONS := 100
$(TOP_KEYS)/groute: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call top_stage_key,$(TOP_KEYS)/cts flow/pqs_top/global_route.tcl,$(TOP_ROUTE_ITERATIONS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_KEYS)/groute
	$(TOP_ORFS) do-5_1_grt

$(TOP_REPORTS)/groute_summary.txt: $(TOP_RESULTS)/5_1_grt.odb flow/pqs_top/report_route.tcl flow/pqs_top/congestion_map.py \
		$(TOP_REPORT_SCRIPTS)
	mkdir -p $(TOP_REPORTS)
	set -o pipefail; cd $(ROOT) && TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_REPORTS) TOP_FLOW_DIR=$(ROOT)/flow/pqs_top \
		TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_LEF=$(TOP_LEF) TOP_TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
		$(TOP_PIN) $(PNR) flow/pqs_top/report_route.tcl 2>&1 | tee $(TOP_REPORTS)/route_report.log
	python3 flow/pqs_top/congestion_map.py --outline $(TOP_REPORTS)/groute_outline.txt \
		--congestion $(TOP_REPORTS)/groute_congestion.rpt $(TOP_BUILD)/pqs_top_groute_congestion.png
	cd $(ROOT) && TOP_PICTURE_DEF=$(TOP_REPORTS)/pqs_top_groute.def TOP_PICTURE=$(TOP_BUILD)/pqs_top_groute.png \
		TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_LEF=$(TOP_LEF) QT_QPA_PLATFORM=offscreen \
		$(TOP_PIN) openroad -no_init -no_splash -exit flow/pqs_top/picture.tcl > $(TOP_REPORTS)/groute_picture.log 2>&1
	$(call top_timing,groute,$(TOP_RESULTS)/5_1_grt.odb,global_route)
	$(call top_clock,$(TOP_RESULTS)/5_1_grt.odb,global_route)

top-groute: $(TOP_REPORTS)/groute_summary.txt
$(TOP_REPORTS)/groute_summary.txt: TOOL_THREADS = $(TOP_THREADS)

# Detailed route on M1 to M7, and filler cells
# Detailed routing starts only from a global route without overflow.
TOP_ROUTE_OVERFLOW ?= $(or $(PQS_ROUTE_OVERFLOW),0)
$(TOP_KEYS)/route: $(TOP_REPORTS)/groute_summary.txt FORCE
	$(call top_stage_key,$(TOP_KEYS)/groute,)

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_KEYS)/route
	@total=$$(awk '/^Total/ {print $$NF}' $(TOP_REPORTS)/groute_summary.txt | head -n 1); \
		if [ -z "$$total" ] || [ "$$total" -gt $(TOP_ROUTE_OVERFLOW) ]; then \
			echo "Global route overflow is $$total, over $(TOP_ROUTE_OVERFLOW): not starting detailed routing"; exit 1; fi; \
		echo "Global route overflow $$total, limit $(TOP_ROUTE_OVERFLOW)"
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

$(TOP_REPORTS)/route_summary.txt: $(TOP_RESULTS)/5_3_fillcell.odb
	mkdir -p $(TOP_REPORTS)
	echo "router violations: $$(grep -c '^violation type' $(TOP_WORK)/reports/asap7/pqs_top/base/5_route_drc.rpt)" > $@
	cat $@

top-route: $(TOP_REPORTS)/route_summary.txt

# Setup and hold repair on the routed database, on its extracted wires, at both corners
TOP_FILL_THRESHOLDS := $(or $(subst SLVT,SL,$(subst LVT,L,$(subst RVT,R,$(PQS_TOP_VTS)))),R L)
TOP_FILL_CELLS := $(foreach threshold,$(TOP_FILL_THRESHOLDS),$(addsuffix _ASAP7_75t_$(threshold),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
# The pad aims at the 5 ps that hold keeps at FF, plus 3 ps for legalizing and routing the new
# cells: with 550 to 1,150 of them moved, the final layout's own report read 2.4 to 2.6 ps below
# the padded figure (run Top buffer overhead).
TOP_ECO_HOLD_MARGIN ?= $(or $(call grade_value,$(TOP_CONFIG),TOP_ECO_HOLD_MARGIN),8)
TOP_SDC_ON_WIRES := $(call grade_value,$(TOP_CONFIG),TOP_SDC_ON_WIRES)
TOP_ECO_HOLD_BUFFER ?= HB1xp67_ASAP7_75t_R
TOP_ECO_SPLIT = TOP_ECO_SPLIT_FANOUT=64 TOP_ECO_SPLIT_GROUP=24 TOP_ECO_SPLIT_BUFFER=BUFx4f_ASAP7_75t_R \
	TOP_ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_R TOP_ECO_SLEW_TARGET=256 TOP_ECO_SLEW_MARGIN=20
$(TOP_KEYS)/eco: $(TOP_REPORTS)/route_summary.txt FORCE
	$(call top_stage_key,$(TOP_KEYS)/route flow/pqs_top/eco.tcl flow/pqs_top/eco_extract.tcl flow/pqs_top/libraries.tcl,$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_HOLD_BUFFER) $(TOP_HOLD_CELLS) $(TOP_ECO_SPLIT)$(if $(TOP_SDC_ON_WIRES), TOP_SDC_ON_WIRES=$(TOP_SDC_ON_WIRES)))

$(TOP_RESULTS)/5_route.odb: $(TOP_KEYS)/eco
	set -o pipefail; cd $(ROOT) && TOP_ECO_IN=$(TOP_RESULTS)/5_3_fillcell.odb TOP_ECO_SPEF=$(TOP_REPORTS)/eco_routed.spef \
		$(TOP_PIN) $(PNR) flow/pqs_top/eco_extract.tcl > $(TOP_REPORTS)/eco_extract.log 2>&1 \
		|| { tail -n 20 $(TOP_REPORTS)/eco_extract.log; exit 1; }
	set -o pipefail; cd $(ROOT) && TOP_ECO_IN=$(TOP_RESULTS)/5_3_fillcell.odb TOP_ECO_SPEF=$(TOP_REPORTS)/eco_routed.spef \
		TOP_ECO_OUT=$@ TOP_REPORTS=$(TOP_REPORTS) TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) TOP_SDC=$(TOP_SDC) \
		TOP_FLOW_DIR=$(ROOT)/flow/pqs_top TOP_ROOT=$(ROOT) TOP_DONT_USE='$(TOP_DONT_USE)' TOP_FILL_CELLS='$(TOP_FILL_CELLS)' \
		TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_ECO_HOLD_BUFFER=$(TOP_ECO_HOLD_BUFFER) TOP_HOLD_CELLS='$(TOP_HOLD_CELLS)' $(TOP_ECO_SPLIT) \
		$(if $(TOP_SDC_ON_WIRES),TOP_SDC_ON_WIRES=$(TOP_SDC_ON_WIRES)) $(TOP_PIN) $(PNR) flow/pqs_top/eco.tcl 2>&1 | tee $(TOP_REPORTS)/eco.log \
		| grep -E "^(Routed|Padded|Hold pad|Pins over|Inputs with|Buffered|Splitting|Routing again|No miss)|RSZ-00(32|38|40)|DRT-0199"
	test -s $@

top-eco: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_route.odb: TOOL_THREADS = $(TOP_THREADS)

# Final database, DEF and netlist, with the flow's own extraction, and the GDS merged with the
# cells' and the tile's layouts
$(TOP_KEYS)/final: $(TOP_RESULTS)/5_route.odb FORCE
	$(call top_stage_key,$(TOP_KEYS)/eco $(TOP_TILE_GDS),)

$(TOP_RESULTS)/6_final.odb: $(TOP_KEYS)/final
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_FINAL)/pqs_top.def: $(TOP_RESULTS)/6_final.odb $(TOP_REPORT_SCRIPTS)
	$(call top_timing,final,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef)
	$(call top_clock,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $@
	cd $(ROOT) && TOP_PICTURE_DEF=$@ TOP_PICTURE=$(TOP_BUILD)/pqs_top_final.png \
		TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_LEF=$(TOP_LEF) QT_QPA_PLATFORM=offscreen \
		$(TOP_PIN) openroad -no_init -no_splash -exit flow/pqs_top/picture.tcl > $(TOP_REPORTS)/final_picture.log 2>&1
$(TOP_FINAL)/pqs_top.def: TOOL_THREADS = $(TOP_THREADS)

$(TOP_FINAL)/pqs_top.gds: $(TOP_FINAL)/pqs_top.def
	test -s $(TOP_TILE_GDS) || { echo "Missing tile GDS $(TOP_TILE_GDS)"; exit 1; }
	$(TOP_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@

# Final netlist, for the project's own netlist checks and simulations
$(TOP_FINAL)/pqs_top.v: $(TOP_FINAL)/pqs_top.def
	cp $(TOP_RESULTS)/6_final.v $@

top-final: $(TOP_FINAL)/pqs_top.def $(TOP_FINAL)/pqs_top.gds $(TOP_FINAL)/pqs_top.v

# Cells that the layout adds to the synthesized netlist, by the stage that added them and by the
# paths and nets that needed them
TOP_CELL_STAGES := 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_3_fillcell 5_route 6_final
TOP_CLASSES := $(TOP_REPORTS)/buffer_classes
top-buffer-report: $(TOP_RESULTS)/6_final.odb
	rm -rf $(TOP_CLASSES) && mkdir -p $(TOP_CLASSES)
	for stage in $(TOP_CELL_STAGES); do \
		cd $(ROOT) && TOP_CELLS_DB=$(TOP_RESULTS)/$$stage.odb TOP_CELLS_OUT=$(TOP_CLASSES)/$$stage.txt \
			$(TOP_PIN) $(PNR) flow/pqs_top/report_cells.tcl > $(TOP_CLASSES)/$$stage.log 2>&1 \
			|| { tail -n 20 $(TOP_CLASSES)/$$stage.log; exit 1; }; \
	done
	cd $(ROOT) && TOP_FLOW_DIR=$(ROOT)/flow/pqs_top TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) TOP_SDC=$(TOP_SDC) \
		TOP_BUFFERS_DB=$(TOP_RESULTS)/6_final.odb TOP_BUFFERS_SPEF=$(TOP_RESULTS)/6_final.spef \
		TOP_BUFFERS_OUT=$(TOP_CLASSES)/hold_chains.tsv TOP_REPAIR_OUT=$(TOP_CLASSES)/repair_buffers.tsv \
		$(TOP_PIN) $(PNR) flow/pqs_top/report_buffers.tcl > $(TOP_CLASSES)/report_buffers.log 2>&1 \
		|| { tail -n 20 $(TOP_CLASSES)/report_buffers.log; exit 1; }
	python3 flow/pqs_top/buffer_classes.py --cells $(foreach stage,$(TOP_CELL_STAGES),$(TOP_CLASSES)/$(stage).txt) \
		--holds $(TOP_CLASSES)/hold_chains.tsv --repairs $(TOP_CLASSES)/repair_buffers.tsv $(TOP_CLASSES)/summary.rst
	cat $(TOP_CLASSES)/summary.rst
top-buffer-report: TOOL_THREADS = $(TOP_THREADS)

# Supply feed points under the bumps, for sign-off's power sources
# The target fails while the sources in signoff/pqs_top.toml differ from the final layout's.
TOP_BUMPS := $(TOP_REPORTS)/bump_sources.toml
top-bumps: $(TOP_RESULTS)/6_final.odb
	cd $(ROOT) && TOP_BUMP_DB=$(TOP_RESULTS)/6_final.odb TOP_BUMP_PITCH=50 TOP_BUMP_PAD=16 TOP_BUMP_LAYER=M9 \
		TOP_BUMP_OUT=$(TOP_BUMPS) $(TOP_PIN) $(PNR) flow/pqs_top/bump_sources.tcl > $(TOP_REPORTS)/bump_sources.log 2>&1 \
		|| { tail -n 20 $(TOP_REPORTS)/bump_sources.log; exit 1; }
	grep -E "feed points" $(TOP_REPORTS)/bump_sources.log
	@grep '^sources\.' signoff/pqs_top.toml | diff - $(TOP_BUMPS) \
		|| { echo "signoff/pqs_top.toml has other power sources than $(TOP_BUMPS)"; exit 1; }

# Drop map of one supply on the final layout, solved with the layer resistances, supply and tile
# powers of a sign-off IR analysis and the feed points of signoff/pqs_top.toml
# The solver's own map needs its graphical session, which runs off screen.
TOP_IR_NET ?= VDD_PQ
TOP_IR_SIGNOFF ?= $(BUILD)/signoff/pqs_top/ir
TOP_IR_SOURCES ?= signoff/pqs_top.toml
TOP_IR_DEF ?= $(TOP_FINAL)/pqs_top.def
TOP_IR_MAP ?= $(TOP_BUILD)/ir_map
TOP_IR_PICTURE ?= doc/images/pqs_top_ir_vdd_pq.png
top-ir-map:
	rm -rf $(TOP_IR_MAP) && mkdir -p $(TOP_IR_MAP)
	python3 flow/pqs_top/ir_map.py inputs --signoff-script $(TOP_IR_SIGNOFF)/$(TOP_IR_NET).tcl --sources $(TOP_IR_SOURCES) \
		--net $(TOP_IR_NET) $(TOP_IR_MAP)/inputs.tcl
	cd $(ROOT) && TOP_FLOW_DIR=$(ROOT)/flow/pqs_top TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_LEF=$(TOP_LEF) \
		IR_MAP_DEF=$(TOP_IR_DEF) IR_MAP_NET=$(TOP_IR_NET) IR_MAP_INPUTS=$(TOP_IR_MAP)/inputs.tcl IR_MAP_OUT=$(TOP_IR_MAP) \
		IR_MAP_LAYERS="M6 M7 M8 M9" IR_MAP_BIN=1 QT_QPA_PLATFORM=offscreen \
		$(TOP_PIN) openroad -gui -no_init -no_splash -exit flow/pqs_top/ir_map.tcl > $(TOP_IR_MAP)/solve.log 2>&1 \
		|| { tail -n 20 $(TOP_IR_MAP)/solve.log; exit 1; }
	@grep -E "^(Feeding|Worstcase IR drop|Percentage drop)" $(TOP_IR_MAP)/solve.log
	python3 flow/pqs_top/ir_map.py picture --maps $(TOP_IR_MAP) --net $(TOP_IR_NET) $(TOP_IR_PICTURE)

# Early sign-off on the placed DEF
top-early: $(TOP_DEF)
	signoff run signoff/pqs_top.toml --out $(TOP_BUILD)/signoff_early --early $(TOP_DEF)
