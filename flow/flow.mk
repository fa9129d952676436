# Layout flow

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-ci-place tile-equiv tile-views tile-early
.PHONY: tile-cts tile-groute tile-route tile-gds tile-final tile-signoff
.PHONY: tile-check-floorplan tile-check-floorplan-case tile-ci-spares FORCE

# Speed grade
# GRADE is empty for the 850 MHz part and _1000 for the 1 GHz grade, whose layout settings stand
# in flow/pqs_tile_1000/config.mk. Its PQS_ settings (period, port budgets, thresholds) are
# exported to every session, so that the constraints and reports read them too.
GRADE ?=
TILE_LEVEL := pqs_tile$(GRADE)
TILE_CONFIG := flow/$(TILE_LEVEL)/config.mk
empty :=
space := $(empty) $(empty)
grade_names = $(shell sed -n 's/^export \(PQS_[A-Z_]*\) = .*/\1/p' $(1))
grade_value = $(shell sed -n 's/^export $(2) = //p' $(1))
TILE_GRADE_NAMES := $(call grade_names,$(TILE_CONFIG))
$(foreach name,$(TILE_GRADE_NAMES),$(eval export $(name) := $(call grade_value,$(TILE_CONFIG),$(name))))
TILE_GRADE_SETTINGS := $(foreach name,$(TILE_GRADE_NAMES),$(name)=$(subst $(space),+,$($(name))))

# Grade-only layout steps: the spare clusters behind the clock tree, and the cell that drives
# the clock pin when the views measure the insertion
TILE_SPARE_SCRIPTS := $(if $(GRADE),flow/$(TILE_LEVEL)/cts_repair.tcl flow/common/spares.tcl flow/common/spare_sites.py)
TILE_CLOCK_DRIVER := $(call grade_value,$(TILE_CONFIG),TILE_CLOCK_DRIVER)

TILE_BUILD := $(BUILD)/$(TILE_LEVEL)
TILE_RTL := rtl/pqs_tile.sv rtl/pqs_intake.sv rtl/pqs_spill_unit.sv rtl/pqs_heap_bank.sv \
	rtl/pqs_clock_gate.sv rtl/pqs_sync.sv
TILE_SDC := constraints/pqs_tile.sdc
TILE_PARAMETERS ?=
TILE_CPUS ?= 7-14
TILE_KEYS := $(TILE_BUILD)/keys
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/pqs_tile.v
TILE_WORK := $(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_WORK)/results/asap7/pqs_tile/base
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_DEF := $(TILE_BUILD)/pqs_tile_placed.def
TILE_PICTURE := $(TILE_BUILD)/pqs_tile_placed.png
TILE_VIEWS := $(TILE_BUILD)/views
TILE_FINAL := $(TILE_BUILD)/final
TILE_ORFS_REPORTS := $(TILE_WORK)/reports/asap7/pqs_tile/base
TILE_ORFS_LOGS := $(TILE_WORK)/logs/asap7/pqs_tile/base
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_TOP_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/pqs_tile/config.mk)
PIN := taskset -c $(TILE_CPUS)

# Allow flops only as DFFHQN, whose scan twin is SDFH, and clock gates only from the RTL
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

TILE_ORFS = cd $(ROOT) && $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) \
	NUM_CORES=$(TOOL_THREADS) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(TILE_DONT_USE)'

# Stage keys
# A key holds the checksums of a stage's inputs, its settings and any variable given on make's
# command line. It is rewritten only when these change, so that a stage is redone for new
# content and never for a new date alone.
define stage_key
	@mkdir -p $(TILE_KEYS)
	@{ sha256sum $(1); echo '$(2) $(MAKEOVERRIDES)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

FORCE:

# Synthesis
$(TILE_KEYS)/synth: FORCE
	$(call stage_key,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(TILE_PARAMETERS) $(SYNTH_VERSION) $(TILE_GRADE_SETTINGS))

$(TILE_NETLIST): $(TILE_KEYS)/synth
	rm -rf $(TILE_SYNTH) && mkdir -p $(TILE_SYNTH)
	@echo "Synthesizing pqs_tile"
	$(PIN) $(call SYNTHESIZE,$(TILE_SYNTH),$(TILE_SDC),$(TILE_PARAMETERS) $(TILE_RTL))
	@grep -A4 -i "^cells" $(TILE_SYNTH)/results.txt || true

tile-synth: $(TILE_NETLIST)

# Floorplan, pins, scan flops and power grid
$(TILE_KEYS)/floorplan: $(TILE_NETLIST) FORCE
	$(call stage_key,$(TILE_NETLIST) $(TILE_SDC) $(sort flow/pqs_tile/config.mk $(TILE_CONFIG)) flow/pqs_tile/notch.tcl \
		flow/pqs_tile/die.tcl flow/pqs_tile/pins.tcl flow/pqs_tile/floorplan.tcl flow/pqs_tile/pdn.tcl \
		flow/pqs_tile/pdn_done.tcl flow/pqs_tile/wire_rc.tcl flow/common/scan_swap.tcl,$(TILE_DONT_USE) $(PNR_VERSION))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_KEYS)/floorplan
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth do-floorplan

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

# Global placement and scan stitch
$(TILE_KEYS)/global_place: $(TILE_RESULTS)/2_floorplan.odb FORCE
	$(call stage_key,$(TILE_KEYS)/floorplan flow/pqs_tile/place.mk flow/pqs_tile/notch.tcl \
		flow/pqs_tile/global_place.tcl flow/pqs_tile/detail_place.tcl flow/common/scan_stitch.tcl \
		flow/common/region_join.tcl,)

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_KEYS)/global_place
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

tile-global-place: $(TILE_RESULTS)/3_3_place_gp.odb

# Repair and detailed placement
$(TILE_KEYS)/place: $(TILE_RESULTS)/3_3_place_gp.odb FORCE
	$(call stage_key,$(TILE_KEYS)/global_place flow/pqs_tile/place.mk,)

$(TILE_RESULTS)/3_place.odb: $(TILE_KEYS)/place
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Placed timing, DEF and picture
$(TILE_KEYS)/placed_report: $(TILE_RESULTS)/3_place.odb FORCE
	$(call stage_key,$(TILE_KEYS)/place flow/pqs_tile/report_place.tcl flow/common/picture.tcl,)

$(TILE_DEF): $(TILE_KEYS)/placed_report
	mkdir -p $(TILE_REPORTS)
	rm -f $(TILE_DEF)
	cd $(ROOT) && TILE_RESULTS=$(TILE_RESULTS) TILE_REPORTS=$(TILE_REPORTS) TILE_DEF=$(TILE_DEF) \
		$(PIN) $(PNR) flow/pqs_tile/report_place.tcl > $(TILE_REPORTS)/place_report.log 2>&1 \
		|| { tail -n 20 $(TILE_REPORTS)/place_report.log; exit 1; }
	cd $(ROOT) && TILE_DEF=$(TILE_DEF) TILE_PICTURE=$(TILE_PICTURE) QT_QPA_PLATFORM=offscreen \
		$(PIN) openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TILE_REPORTS)/picture.log 2>&1
	cat $(TILE_REPORTS)/place_summary.txt

tile-place: $(TILE_DEF)

# Stage report on a saved database: $(call tile_report,stage,database[,parasitics])
define tile_report
	mkdir -p $(TILE_REPORTS)
	cd $(ROOT) && TILE_FLOW_DIR=$(ROOT)/flow/pqs_tile TILE_RESULTS=$(TILE_RESULTS) TILE_REPORTS=$(TILE_REPORTS) \
		TILE_STAGE=$(1) TILE_STAGE_DB=$(2) $(if $(3),TILE_SPEF=$(3)) TILE_SDC=$(TILE_SDC) PLATFORM_DIR=$(TILE_PLATFORM) \
		$(PIN) $(PNR) flow/pqs_tile/report_timing.tcl > $(TILE_REPORTS)/$(1)_report.log 2>&1 \
		|| { tail -n 20 $(TILE_REPORTS)/$(1)_report.log; exit 1; }
endef

# Clock tree, and repair behind it at both corners
$(TILE_KEYS)/cts: $(TILE_RESULTS)/3_place.odb FORCE
	$(call stage_key,$(TILE_KEYS)/place flow/pqs_tile/cts.mk flow/pqs_tile/cts_setup.tcl flow/pqs_tile/cts_repair.tcl \
		$(TILE_SPARE_SCRIPTS),)

$(TILE_RESULTS)/4_cts.odb: $(TILE_KEYS)/cts
	$(TILE_ORFS) do-cts

$(TILE_REPORTS)/cts_summary.txt: $(TILE_RESULTS)/4_cts.odb flow/pqs_tile/report_timing.tcl
	$(call tile_report,cts,4_cts.odb)
	cat $@

tile-cts: $(TILE_REPORTS)/cts_summary.txt

# Global route, and repair on its wires
# Global routing writes a congestion report only where it leaves overflow, so any such report
# stops the flow ahead of detailed routing.
$(TILE_KEYS)/groute: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call stage_key,$(TILE_KEYS)/cts,)

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_KEYS)/groute
	rm -f $(TILE_ORFS_REPORTS)/congestion*.rpt
	$(TILE_ORFS) do-5_1_grt

$(TILE_REPORTS)/groute_summary.txt: $(TILE_RESULTS)/5_1_grt.odb flow/pqs_tile/report_timing.tcl
	$(call tile_report,groute,5_1_grt.odb)
	awk '/Final congestion report/ {table = 1} table && /^Total/ {line = $$0; table = 0} \
		END {split(line, field); print "global route overflow, horizontal / vertical / total: " field[5] " / " field[7] " / " field[9]}' \
		$(TILE_ORFS_LOGS)/5_1_grt.log >> $@
	cat $@
	@if ls $(TILE_ORFS_REPORTS)/congestion*.rpt > /dev/null 2>&1; then \
		echo "Global routing left overflow:"; head -n 20 $(TILE_ORFS_REPORTS)/congestion*.rpt; rm -f $@; exit 1; fi

tile-groute: $(TILE_REPORTS)/groute_summary.txt

# Detailed route and fill
$(TILE_KEYS)/route: $(TILE_REPORTS)/groute_summary.txt FORCE
	$(call stage_key,$(TILE_KEYS)/groute,)

$(TILE_RESULTS)/5_route.odb: $(TILE_KEYS)/route
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_REPORTS)/route_summary.txt: $(TILE_RESULTS)/5_route.odb
	mkdir -p $(TILE_REPORTS)
	echo "router violations: $$(grep -c '^violation type' $(TILE_ORFS_REPORTS)/5_route_drc.rpt)" > $@
	cat $@

tile-route: $(TILE_REPORTS)/route_summary.txt

# Final database, DEF and netlist, with the flow's own extraction
$(TILE_KEYS)/final: $(TILE_RESULTS)/5_route.odb FORCE
	$(call stage_key,$(TILE_KEYS)/route,)

$(TILE_RESULTS)/6_final.odb: $(TILE_KEYS)/final
	$(TILE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TILE_FINAL)/pqs_tile.def: $(TILE_RESULTS)/6_final.odb $(TILE_REPORTS)/route_summary.txt flow/pqs_tile/report_timing.tcl
	$(call tile_report,final,6_final.odb,$(TILE_RESULTS)/6_final.spef)
	cat $(TILE_REPORTS)/route_summary.txt >> $(TILE_REPORTS)/final_summary.txt
	cat $(TILE_REPORTS)/final_summary.txt
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $@
	cd $(ROOT) && TILE_DEF=$@ TILE_PICTURE=$(TILE_BUILD)/pqs_tile_final.png QT_QPA_PLATFORM=offscreen \
		$(PIN) openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TILE_REPORTS)/final_picture.log 2>&1

# GDS, merged with the cells' layouts by KLayout
$(TILE_FINAL)/pqs_tile.gds: $(TILE_FINAL)/pqs_tile.def
	$(TILE_ORFS) do-gds
	cp $(TILE_RESULTS)/6_final.gds $@

tile-gds: $(TILE_FINAL)/pqs_tile.gds
# Final netlist, for the project's own netlist checks and simulations
$(TILE_FINAL)/pqs_tile.v: $(TILE_FINAL)/pqs_tile.def
	cp $(TILE_RESULTS)/6_final.v $@

tile-final: $(TILE_FINAL)/pqs_tile.def $(TILE_FINAL)/pqs_tile.gds $(TILE_FINAL)/pqs_tile.v

# Sign-off of the tile, one whole run at a time
tile-signoff: tile-final
	$(PIN) signoff run signoff/pqs_tile.toml -j $(TOOL_THREADS)

# CI: global placement, then the checks that stop a landing, in every mode
tile-ci-place: $(TILE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(TILE_BUILD)/ci
	for mode in flow func shift; do \
		cd $(ROOT) && TILE_RESULTS=$(TILE_RESULTS) TILE_CI=$(TILE_BUILD)/ci TILE_MODE=$$mode \
			TILE_SDC=$(TILE_SDC) $(PIN) $(PNR) flow/pqs_tile/ci_checks.tcl > $(TILE_BUILD)/ci/ci_$$mode.log 2>&1; \
		grep -E "^(FAIL|No |Checked|CI )" $(TILE_BUILD)/ci/ci_$$mode.log; \
		grep -q "^CI checks passed" $(TILE_BUILD)/ci/ci_$$mode.log || exit 1; \
	done
	python3 scripts/check_floorplan.py --def $(TILE_BUILD)/ci/pqs_tile_gp.def --config flow/pqs_tile/config.mk

# CI: the grade's tile behind the clock tree, where its spares join it, against the spare plan, and
# its placed layout against the floorplan plan
TILE_CTS_DEF := $(TILE_BUILD)/ci/pqs_tile_cts.def
tile-ci-spares: $(TILE_RESULTS)/4_cts.odb $(TILE_DEF)
	mkdir -p $(TILE_BUILD)/ci
	cd $(ROOT) && DEF_DB=$(TILE_RESULTS)/4_cts.odb DEF_OUT=$(TILE_CTS_DEF) $(PIN) $(PNR) flow/common/write_def.tcl \
		> $(TILE_BUILD)/ci/write_def.log 2>&1 || { tail -n 20 $(TILE_BUILD)/ci/write_def.log; exit 1; }
	$(MAKE) --no-print-directory check-spares-placed CHECK_SPARES_PLACED_DEF=$(TILE_CTS_DEF)
	python3 scripts/check_floorplan.py --def $(TILE_DEF) --config flow/pqs_tile/config.mk

# Equivalence of the global-placement netlist with the RTL
tile-equiv: tile-ci-place
	$(call EQUIVALENCE,$(TILE_BUILD)/equiv,pqs_tile,$(TILE_BUILD)/ci/pqs_tile_gp.v,$(TILE_SYNTH)/stages,$(TILE_RTL))

# Floorplan and scan targets on the placed DEF
tile-check-floorplan: $(TILE_DEF)
	python3 scripts/check_floorplan.py --def $(TILE_DEF) --config flow/pqs_tile/config.mk

# The same check on a bad floorplan, which it must refuse with the listed failures
tile-check-floorplan-case:
	mkdir -p $(TILE_BUILD)
	! python3 scripts/check_floorplan.py --def tests/cases/check_floorplan_bad.def \
		--config flow/pqs_tile/config.mk > $(TILE_BUILD)/check_floorplan_bad.log
	while IFS= read -r line; do \
		grep -qF "$$line" $(TILE_BUILD)/check_floorplan_bad.log || { echo "Not reported: $$line"; exit 1; }; \
	done < tests/cases/check_floorplan_bad.expect
	@echo "The floorplan check refused the bad floorplan as expected"

# Early sign-off on the placed DEF
tile-early: $(TILE_DEF)
	signoff run signoff/$(TILE_LEVEL).toml --out $(TILE_BUILD)/signoff_early --early $(TILE_DEF)

# Abstract views of the routed tile, one session a corner
# The views' SDC drops the driving cell, which the timing model would count into every arc, and
# leaves derates and uncertainty to the top.
$(TILE_KEYS)/views: $(TILE_RESULTS)/6_final.odb FORCE
	$(call stage_key,$(TILE_KEYS)/final $(TILE_SDC) flow/pqs_tile/notch.tcl flow/pqs_tile/views.tcl,$(TILE_CLOCK_DRIVER))

$(TILE_VIEWS)/pqs_tile.lef: $(TILE_KEYS)/views
	mkdir -p $(TILE_VIEWS)
	grep -Ev "^(set_driving_cell|set_timing_derate|set_clock_uncertainty)" $(TILE_SDC) > $(TILE_VIEWS)/pqs_tile_views.sdc
	for corner in SS TT FF; do \
		cd $(ROOT) && TILE_FLOW_DIR=$(ROOT)/flow/pqs_tile TILE_RESULTS=$(TILE_RESULTS) TILE_VIEWS=$(TILE_VIEWS) \
			TILE_TOP_LAYER=$(TILE_TOP_LAYER) PLATFORM_DIR=$(TILE_PLATFORM) VIEW_CORNER=$$corner \
			$(if $(TILE_CLOCK_DRIVER),TILE_CLOCK_DRIVER=$(TILE_CLOCK_DRIVER)) \
			$(PIN) $(PNR) flow/pqs_tile/views.tcl > $(TILE_VIEWS)/views_$$corner.log 2>&1 \
			|| { tail -n 20 $(TILE_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	{ echo "corner  mean ps  min ps  max ps  slew ps  registers"; cat $(addprefix $(TILE_VIEWS)/insertion_,SS.txt TT.txt FF.txt); } \
		> $(TILE_VIEWS)/pqs_tile_insertion.txt
	rm -f $(TILE_VIEWS)/insertion_*.txt
	@echo "Clock insertion delay from clk to the register clock pins, midway between early and late:"
	@cat $(TILE_VIEWS)/pqs_tile_insertion.txt
	ls -l $(TILE_VIEWS)

tile-views: $(TILE_VIEWS)/pqs_tile.lef
