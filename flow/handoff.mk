# Hand-off views of both levels and both speed grades

.PHONY: handoff handoff-files handoff-files-850 handoff-files-1000

# Folder of each speed grade
# A make writes the views of the grade in GRADE: HANDOFF holds the 850 MHz part's, HANDOFF_1000 the
# 1 GHz grade's.
HANDOFF := $(BUILD)/handoff
HANDOFF_1000 := $(BUILD)/handoff_1000
HANDOFF_FOLDER := $(HANDOFF$(GRADE))
HANDOFF_KEYS := $(HANDOFF_FOLDER)/keys
HANDOFF_WORK := $(HANDOFF_FOLDER)/work
HANDOFF_TILE := $(HANDOFF_FOLDER)/pqs_tile
HANDOFF_TOP := $(HANDOFF_FOLDER)/pqs_top

# Cores and threads of the sessions
# Set these in the environment: on make's command line they would enter the tile flow's stage
# keys, and make handoff would then start the tile flow again.
HANDOFF_CPUS ?= $(TOP_CPUS)
HANDOFF_THREADS ?= $(TOP_THREADS)
HANDOFF_PIN := taskset -c $(HANDOFF_CPUS)
HANDOFF_SLOW_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*)
TOP_TOP_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/pqs_top/config.mk)

# Slow libraries of each level's thresholds
# The 1 GHz grade's top also places SLVT cells.
handoff_slow_libs = $(HANDOFF_SLOW_LIBS)$(if $(filter SLVT,$(1)), $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*))
HANDOFF_TILE_SLOW_LIBS := $(call handoff_slow_libs,$(PQS_TILE_VTS))
HANDOFF_TOP_SLOW_LIBS := $(call handoff_slow_libs,$(PQS_TOP_VTS))

# Constraint modes of each level
# The mode whose file names the rule comes last, so that a failed session leaves no target behind.
TILE_MODES := shift func
TOP_MODES := func_off shift func

# Sign-off runs, supply pins and results read from the checks beside sign-off
# The 850 MHz top is the ECO of release 1.2: its final layout, its own sign-off run and the checks
# of it. The 1 GHz grade's top is a layout of its own, and its checks are the ECO top's checks,
# which write to the grade's folders.
HANDOFF_TILE_RUN ?= $(BUILD)/signoff/$(TILE_LEVEL)
HANDOFF_TILE_RUN_NAME ?= $(TILE_LEVEL)
HANDOFF_TILE_LIMITS ?= signoff/$(TILE_LEVEL).limits.toml
HANDOFF_TOP_RESULTS ?= $(if $(GRADE),$(TOP_RESULTS),$(ECO_RESULTS))
HANDOFF_TOP_FINAL ?= $(if $(GRADE),$(TOP_FINAL),$(ECO_FINAL))
HANDOFF_TOP_RUN_NAME ?= $(if $(GRADE),$(TOP_LEVEL),pqs_top_eco)
HANDOFF_TOP_RUN ?= $(BUILD)/signoff/$(HANDOFF_TOP_RUN_NAME)
HANDOFF_TOP_LIMITS ?= signoff/$(TOP_LEVEL).limits.toml
HANDOFF_CORNERS := SS TT FF
TILE_RAILS := VDD VSS
TOP_RAILS := VDD VDD_PQ VSS
HANDOFF_UPF := upf/pqs_top.upf
HANDOFF_POWERDOWN ?= $(BUILD)/sim$(GRADE)/eco/powerdown/top
HANDOFF_POWERDOWN_VERDICT ?= $(BUILD)/sim$(GRADE)/eco/powerdown/verdict.log
HANDOFF_CLAMPS_LOG ?= $(BUILD)/checks$(GRADE)/eco/check-clamps.log

TILE_HANDOFF_FILES := pqs_tile.gds pqs_tile.lef pqs_tile_SS.lib pqs_tile_TT.lib pqs_tile_FF.lib \
	pqs_tile_insertion.txt pqs_tile.v pqs_tile.spef $(foreach corner,$(HANDOFF_CORNERS),pqs_tile_$(corner).spef) \
	$(addsuffix .sdc,$(addprefix pqs_tile_,$(TILE_MODES))) \
	pqs_tile_ir.csv pqs_tile_ir.txt $(foreach rail,$(TILE_RAILS),pqs_tile_ir_$(rail).svg)
TOP_HANDOFF_FILES := pqs_top.gds pqs_top.lef pqs_top_SS.lib pqs_top_TT.lib pqs_top_FF.lib \
	pqs_top.v pqs_top.spef $(foreach corner,$(HANDOFF_CORNERS),pqs_top_$(corner).spef) \
	$(addsuffix .sdc,$(addprefix pqs_top_,$(TOP_MODES))) pqs_top.upf \
	pqs_top_ir.csv pqs_top_ir.txt $(foreach rail,$(TOP_RAILS),pqs_top_ir_$(rail).svg) \
	pqs_top_clamps.log pqs_top_powerdown.log

# The 1 GHz grade's levels carry spare cells, listed from each final layout
TILE_HANDOFF_FILES += $(if $(GRADE),pqs_tile_spares.csv)
TOP_HANDOFF_FILES += $(if $(GRADE),pqs_top_spares.csv)
HANDOFF_SPARE_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Collect both levels of both grades once their flows are done
# The files are read as files, never as targets of the flows, so that handoff-files alone starts
# no layout step. The grade's layouts are brought up to date by makes given GRADE alone, as in the
# sign-off lane, because the tile's stage keys hold make's command line.
handoff: tile-final tile-views eco-final
	$(MAKE) --no-print-directory GRADE=_1000 tile-final tile-views
	$(MAKE) --no-print-directory GRADE=_1000 top-final
	$(MAKE) --no-print-directory handoff-files

handoff-files: handoff-files-850 handoff-files-1000

handoff-files-850: $(HANDOFF_TILE)/manifest.txt $(HANDOFF_TOP)/manifest.txt

# Collect the 1 GHz grade in a make of its own, which takes the grade's folders and settings
handoff-files-1000:
	$(MAKE) --no-print-directory GRADE=_1000 $(HANDOFF_1000)/pqs_tile/manifest.txt $(HANDOFF_1000)/pqs_top/manifest.txt

# Refuse the 850 MHz targets in a make given a grade
# Such a make reads the grade's layouts, so it would build the ECO top on the grade's tile.
ifneq ($(GRADE),)
ifneq ($(filter handoff handoff-files handoff-files-850,$(MAKECMDGOALS)),)
$(error Run make $(filter handoff handoff-files handoff-files-850,$(MAKECMDGOALS)) without GRADE, since it takes the 1 GHz grade's files itself)
endif
endif

# Stage keys, rewritten only when a stage's inputs or settings change
# A missing input stops the stage, since its checksum would otherwise drop out unseen. A changed
# input removes its level's manifest, so that a stage that then fails leaves no manifest of old files.
define handoff_key
	@mkdir -p $(HANDOFF_KEYS)
	@for input in $(1); do test -s $$input || { echo "Missing $$input"; exit 1; }; done
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; \
		rm -f $(if $(filter tile_%,$(@F)),$(HANDOFF_TILE),$(HANDOFF_TOP))/manifest.txt; echo "$(@F): inputs changed"; fi
endef

# Constraints of each mode, resolved on the routed database at the slow corner
# $(call mode_sdcs,design,database,parasitics,sdc,libraries,modes,folder)
define mode_sdcs
	mkdir -p $(7) $(HANDOFF_WORK)
	rm -f $@
	for mode in $(6); do \
		cd $(ROOT) && MODE_LIBS='$(5)' MODE_DB=$(2) MODE_SPEF=$(3) MODE_SDC=$(4) MODE_NAME=$$mode \
			MODE_OUT=$(7)/$(1)_$$mode.sdc PLATFORM_DIR=$(TILE_PLATFORM) \
			$(HANDOFF_PIN) $(PNR) flow/common/mode_sdc.tcl > $(HANDOFF_WORK)/$(1)_sdc_$$mode.log 2>&1 \
			|| { tail -n 20 $(HANDOFF_WORK)/$(1)_sdc_$$mode.log; exit 1; }; \
		echo "Wrote $(1)_$$mode.sdc"; \
	done
endef

# Grade line of a manifest, from the core period in ps: $(call grade_line,level)
grade_line = awk -v period=$(or $(PQS_CORE_PERIOD),$(error The grade sets no PQS_CORE_PERIOD)) -v level=$(1) \
	'BEGIN {printf "grade: %g GHz (core period %.3f ns), level %s\n", 1000 / period, period / 1000, level}'

# File list with sizes and checksums: $(call manifest,design,files)
# A grade's manifest starts with the grade, its core period and its level.
define manifest
	cd $(@D) && { \
		$(if $(GRADE),$(call grade_line,$(1)$(GRADE));) \
		echo "# $(1) hand-off, generated by make handoff (flow/handoff.mk)"; \
		echo "# $(1)_MODE.sdc holds the constraints of one mode, resolved on the routed database at SS"; \
		echo "# $(1)_CORNER.spef is sign-off's extraction for that corner, $(1).spef the layout flow's own"; \
		printf "%-26s %11s  %s\n" "# file" bytes sha256; \
		for file in $(2); do \
			test -s $$file || { echo "Missing $$file" >&2; exit 1; }; \
			printf "%-26s %11d  %s\n" $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
		done; } > $@.new
	mv -f $@.new $@
	cat $@
endef

# Tile layout, netlist, parasitics and views, as the tile flow wrote them
TILE_HANDOFF_VIEWS := $(TILE_VIEWS)/pqs_tile.lef $(addprefix $(TILE_VIEWS)/pqs_tile_,SS.lib TT.lib FF.lib insertion.txt)
$(HANDOFF_KEYS)/tile_files: FORCE
	$(call handoff_key,$(TILE_FINAL)/pqs_tile.gds $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef $(TILE_HANDOFF_VIEWS),)

$(HANDOFF_TILE)/pqs_tile.gds: $(HANDOFF_KEYS)/tile_files
	mkdir -p $(HANDOFF_TILE)
	rm -f $@
	cp $(TILE_HANDOFF_VIEWS) $(HANDOFF_TILE)/
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF_TILE)/pqs_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF_TILE)/pqs_tile.spef
	cp $(TILE_FINAL)/pqs_tile.gds $@

# Tile constraints
$(HANDOFF_KEYS)/tile_sdc: FORCE
	$(call handoff_key,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_SDC) flow/common/mode_sdc.tcl \
		$(HANDOFF_TILE_SLOW_LIBS),$(TILE_MODES) $(PNR_VERSION)$(if $(GRADE), $(TILE_GRADE_SETTINGS)))

$(HANDOFF_TILE)/pqs_tile_func.sdc: $(HANDOFF_KEYS)/tile_sdc
	$(call mode_sdcs,pqs_tile,$(TILE_RESULTS)/6_final.odb,$(TILE_RESULTS)/6_final.spef,$(ROOT)/$(TILE_SDC),$(HANDOFF_TILE_SLOW_LIBS),$(TILE_MODES),$(HANDOFF_TILE))
$(HANDOFF_TILE)/pqs_tile_func.sdc: TOOL_THREADS = $(HANDOFF_THREADS)

# Tile IR drop, read from the tile's sign-off run once it is matched to the hand-off GDS
$(HANDOFF_KEYS)/tile_signoff: FORCE
	$(call handoff_key,$(HANDOFF_TILE_RUN)/report.json $(foreach rail,$(TILE_RAILS),$(HANDOFF_TILE_RUN)/ir/$(rail).voltage.csv) \
		$(TILE_FINAL)/pqs_tile.def $(HANDOFF_TILE_LIMITS) $(HANDOFF_UPF) scripts/ir_results.py scripts/check_clamps.py,$(TILE_RAILS))

$(HANDOFF_TILE)/pqs_tile_ir.csv: $(HANDOFF_KEYS)/tile_signoff $(HANDOFF_TILE)/pqs_tile.gds
	rm -f $@
	$(HANDOFF_PIN) python3 scripts/ir_results.py --design pqs_tile --run $(HANDOFF_TILE_RUN) --run-name $(HANDOFF_TILE_RUN_NAME) \
		--gds $(HANDOFF_TILE)/pqs_tile.gds --def $(TILE_FINAL)/pqs_tile.def --limits $(HANDOFF_TILE_LIMITS) --upf $(HANDOFF_UPF) \
		--domain PD_TILE --rails $(TILE_RAILS) --out $(HANDOFF_TILE)

# Tile parasitics of each corner, from the same run
$(HANDOFF_KEYS)/tile_parasitics: FORCE
	$(call handoff_key,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_RUN)/parasitics/$(corner).spef),$(HANDOFF_CORNERS))

$(HANDOFF_TILE)/pqs_tile_SS.spef: $(HANDOFF_KEYS)/tile_parasitics $(HANDOFF_TILE)/pqs_tile_ir.csv
	rm -f $@
	for corner in $(filter-out SS,$(HANDOFF_CORNERS)) SS; do \
		cp $(HANDOFF_TILE_RUN)/parasitics/$$corner.spef $(HANDOFF_TILE)/pqs_tile_$$corner.spef; \
	done

# Tile spare list, from the final DEF
$(HANDOFF_KEYS)/tile_spares: FORCE
	$(call handoff_key,$(TILE_FINAL)/pqs_tile.def $(TILE_CONFIG) scripts/spare_list.py scripts/check_spares.py,)

$(HANDOFF_TILE)/pqs_tile_spares.csv: $(HANDOFF_KEYS)/tile_spares
	mkdir -p $(@D)
	$(HANDOFF_PIN) python3 scripts/spare_list.py --def $(TILE_FINAL)/pqs_tile.def --config $(TILE_CONFIG) \
		--lib-dir $(HANDOFF_SPARE_LIBS) --note "The tile's VDD is joined to VDD_PQ, the tiles' switched supply, at the top." \
		--out $@

$(HANDOFF_TILE)/manifest.txt: $(HANDOFF_TILE)/pqs_tile.gds $(HANDOFF_TILE)/pqs_tile_func.sdc $(HANDOFF_TILE)/pqs_tile_ir.csv \
		$(HANDOFF_TILE)/pqs_tile_SS.spef $(if $(GRADE),$(HANDOFF_TILE)/pqs_tile_spares.csv)
	$(call manifest,pqs_tile,$(TILE_HANDOFF_FILES))

# Top layout, netlist and parasitics
$(HANDOFF_KEYS)/top_files: FORCE
	$(call handoff_key,$(HANDOFF_TOP_FINAL)/pqs_top.gds $(HANDOFF_TOP_FINAL)/pqs_top.v $(HANDOFF_TOP_RESULTS)/6_final.spef,)

$(HANDOFF_TOP)/pqs_top.gds: $(HANDOFF_KEYS)/top_files
	mkdir -p $(HANDOFF_TOP)
	rm -f $@
	cp $(HANDOFF_TOP_FINAL)/pqs_top.v $(HANDOFF_TOP)/pqs_top.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_TOP)/pqs_top.spef
	cp $(HANDOFF_TOP_FINAL)/pqs_top.gds $@

# Top views, one session a corner, the abstract last with the slow corner
# The views' SDC is the functional mode without the driving cell, which the timing model would
# count into every arc, and leaves derates and uncertainty to the chip, as the tile's does.
$(HANDOFF_KEYS)/top_views: FORCE
	$(call handoff_key,$(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef $(TOP_SDC) $(TOP_TILE_SLOW_LIB) \
		$(TOP_TILE_TYPICAL_LIB) $(TOP_TILE_FAST_LIB) flow/pqs_top/views.tcl flow/pqs_top/outline.tcl \
		flow/pqs_top/libraries.tcl,$(TOP_TOP_LAYER) $(PNR_VERSION)$(if $(GRADE), $(TOP_GRADE_SETTINGS)))

$(HANDOFF_TOP)/pqs_top.lef: $(HANDOFF_KEYS)/top_views
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	rm -f $@
	grep -Ev "^[[:space:]]*(set_driving_cell|set_timing_derate|set_clock_uncertainty)" $(TOP_SDC) > $(HANDOFF_WORK)/pqs_top_views.sdc
	for corner in TT FF SS; do \
		start=$$(date +%s); \
		cd $(ROOT) && TOP_FLOW_DIR=$(ROOT)/flow/pqs_top TOP_RESULTS=$(HANDOFF_TOP_RESULTS) TOP_VIEWS=$(HANDOFF_TOP) \
			TOP_VIEWS_SDC=$(HANDOFF_WORK)/pqs_top_views.sdc TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) \
			TOP_TOP_LAYER=$(TOP_TOP_LAYER) VIEW_CORNER=$$corner \
			$(HANDOFF_PIN) $(PNR) flow/pqs_top/views.tcl > $(HANDOFF_WORK)/pqs_top_views_$$corner.log 2>&1 \
			|| { tail -n 20 $(HANDOFF_WORK)/pqs_top_views_$$corner.log; exit 1; }; \
		echo "pqs_top views at $$corner: $$(( $$(date +%s) - start )) s"; \
	done
	grep "pin band" $(HANDOFF_WORK)/pqs_top_views_SS.log
	test -s $@
$(HANDOFF_TOP)/pqs_top.lef: TOOL_THREADS = $(HANDOFF_THREADS)

# Top constraints, the tiles standing as their slow views
$(HANDOFF_KEYS)/top_sdc: FORCE
	$(call handoff_key,$(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef $(TOP_SDC) $(TOP_TILE_SLOW_LIB) \
		flow/common/mode_sdc.tcl $(HANDOFF_TOP_SLOW_LIBS),$(TOP_MODES) $(PNR_VERSION)$(if $(GRADE), $(TOP_GRADE_SETTINGS)))

$(HANDOFF_TOP)/pqs_top_func.sdc: $(HANDOFF_KEYS)/top_sdc
	$(call mode_sdcs,pqs_top,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP_RESULTS)/6_final.spef,$(ROOT)/$(TOP_SDC),$(HANDOFF_TOP_SLOW_LIBS) $(abspath $(TOP_TILE_SLOW_LIB)),$(TOP_MODES),$(HANDOFF_TOP))
$(HANDOFF_TOP)/pqs_top_func.sdc: TOOL_THREADS = $(HANDOFF_THREADS)

# Power intent
$(HANDOFF_TOP)/pqs_top.upf: $(HANDOFF_UPF)
	mkdir -p $(@D)
	cp $< $@

# Top IR drop, read from the top's sign-off run once it is matched to the hand-off GDS
# The tiles are drawn with the L outline that the top was placed with.
$(HANDOFF_KEYS)/top_signoff: FORCE
	$(call handoff_key,$(HANDOFF_TOP_RUN)/report.json $(foreach rail,$(TOP_RAILS),$(HANDOFF_TOP_RUN)/ir/$(rail).voltage.csv) \
		$(HANDOFF_TOP_FINAL)/pqs_top.def $(TOP_LEF) $(HANDOFF_TOP_LIMITS) $(HANDOFF_UPF) scripts/ir_results.py \
		scripts/check_clamps.py,$(TOP_RAILS) $(HANDOFF_TOP_RUN_NAME))

$(HANDOFF_TOP)/pqs_top_ir.csv: $(HANDOFF_KEYS)/top_signoff $(HANDOFF_TOP)/pqs_top.gds
	rm -f $@
	$(HANDOFF_PIN) python3 scripts/ir_results.py --design pqs_top --run $(HANDOFF_TOP_RUN) --run-name $(HANDOFF_TOP_RUN_NAME) \
		--gds $(HANDOFF_TOP)/pqs_top.gds --def $(HANDOFF_TOP_FINAL)/pqs_top.def --macro-lef $(TOP_LEF) \
		--limits $(HANDOFF_TOP_LIMITS) --upf $(HANDOFF_UPF) --rails $(TOP_RAILS) --out $(HANDOFF_TOP)

# Top parasitics of each corner, from the same run
$(HANDOFF_KEYS)/top_parasitics: FORCE
	$(call handoff_key,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_RUN)/parasitics/$(corner).spef),$(HANDOFF_CORNERS))

$(HANDOFF_TOP)/pqs_top_SS.spef: $(HANDOFF_KEYS)/top_parasitics $(HANDOFF_TOP)/pqs_top_ir.csv
	rm -f $@
	for corner in $(filter-out SS,$(HANDOFF_CORNERS)) SS; do \
		cp $(HANDOFF_TOP_RUN)/parasitics/$$corner.spef $(HANDOFF_TOP)/pqs_top_$$corner.spef; \
	done

# Clamp check, read from its log on the hand-off netlists
# make check-clamps writes no log of its own, so the log is the one its output was saved to. It must
# name netlist and abstract files that are byte for byte the hand-off's, and be newer than both.
$(HANDOFF_KEYS)/top_clamps: FORCE
	$(call handoff_key,$(HANDOFF_CLAMPS_LOG),)

$(HANDOFF_TOP)/pqs_top_clamps.log: $(HANDOFF_KEYS)/top_clamps $(HANDOFF_TOP)/pqs_top.gds $(HANDOFF_TILE)/pqs_tile.gds
	rm -f $@
	@echo "Reading $(HANDOFF_CLAMPS_LOG)"
	@for pair in v:$(HANDOFF_TOP)/pqs_top.v lef:$(HANDOFF_TILE)/pqs_tile.lef; do \
		read=$$(sed -n "s/^Reading \(.*\.$${pair%%:*}\)$$/\1/p" $(HANDOFF_CLAMPS_LOG) | sort -u); \
		test -n "$$read" -a "$$(echo "$$read" | wc -l)" -eq 1 \
			|| { echo "The clamp log reads no single .$${pair%%:*} file"; exit 1; }; \
		cmp -s "$$read" $${pair#*:} || { echo "The clamp check read $$read, not the hand-off's $${pair#*:}"; exit 1; }; \
		test $(HANDOFF_CLAMPS_LOG) -nt "$$read" || { echo "$$read is newer than the clamp log"; exit 1; }; \
		echo "  read $$read, the same as $${pair#*:}"; \
	done
	@test "$$(tail -n 1 $(HANDOFF_CLAMPS_LOG))" = "Clamp check passed" \
		|| { echo "The clamp log does not end with 'Clamp check passed'"; tail -n 5 $(HANDOFF_CLAMPS_LOG); exit 1; }
	cp $(HANDOFF_CLAMPS_LOG) $@
	grep -E "^(PASS|FAIL) .*(cells have a supply|outputs, [0-9]+ faults)" $@ | awk '!seen[$$0]++'

# Power-down and restart simulation, read from its log once its netlist copies match the hand-off's
$(HANDOFF_KEYS)/top_powerdown: FORCE
	$(call handoff_key,$(HANDOFF_POWERDOWN)/powerdown_tb.log $(HANDOFF_POWERDOWN)/in/pqs_top.v $(HANDOFF_POWERDOWN)/in/pqs_tile.v \
		$(HANDOFF_POWERDOWN_VERDICT),)

$(HANDOFF_TOP)/pqs_top_powerdown.log: $(HANDOFF_KEYS)/top_powerdown $(HANDOFF_TOP)/pqs_top.gds $(HANDOFF_TILE)/pqs_tile.gds
	rm -f $@
	@echo "Reading $(HANDOFF_POWERDOWN)/powerdown_tb.log"
	@cmp -s $(HANDOFF_POWERDOWN)/in/pqs_top.v $(HANDOFF_TOP)/pqs_top.v \
		|| { echo "The power-down simulation ran on another top netlist than $(HANDOFF_TOP)/pqs_top.v"; exit 1; }
	@cmp -s $(HANDOFF_POWERDOWN)/in/pqs_tile.v $(HANDOFF_TILE)/pqs_tile.v \
		|| { echo "The power-down simulation ran on another tile netlist than $(HANDOFF_TILE)/pqs_tile.v"; exit 1; }
	@test "$$(grep -v '^[[:space:]]*$$' $(HANDOFF_POWERDOWN)/powerdown_tb.log | tail -n 1)" = "POWERDOWN PASS" \
		|| { echo "The power-down log does not end with POWERDOWN PASS"; exit 1; }
	@! grep -E '^[[:space:]]*(ERROR|FATAL|%Error|Error)' $(HANDOFF_POWERDOWN)/powerdown_tb.log \
		|| { echo "Errors in the power-down log"; exit 1; }
	@grep -q "^=== PASS powerdown top" $(HANDOFF_POWERDOWN_VERDICT) \
		|| { echo "The power-down check's verdict in $(HANDOFF_POWERDOWN_VERDICT) is not a pass"; exit 1; }
	{ cat $(HANDOFF_POWERDOWN)/powerdown_tb.log; echo; echo "Verdict of the power-down check:"; \
		tail -n 3 $(HANDOFF_POWERDOWN_VERDICT); } > $@
	tail -n 3 $@

# Top spare list, from the final DEF
$(HANDOFF_KEYS)/top_spares: FORCE
	$(call handoff_key,$(HANDOFF_TOP_FINAL)/pqs_top.def $(TOP_CONFIG) scripts/spare_list.py scripts/check_spares.py,)

$(HANDOFF_TOP)/pqs_top_spares.csv: $(HANDOFF_KEYS)/top_spares
	mkdir -p $(@D)
	$(HANDOFF_PIN) python3 scripts/spare_list.py --def $(HANDOFF_TOP_FINAL)/pqs_top.def --config $(TOP_CONFIG) \
		--lib-dir $(HANDOFF_SPARE_LIBS) --note "The top's spares are on VDD, the always-on supply, in the notches too." \
		--out $@

$(HANDOFF_TOP)/manifest.txt: $(HANDOFF_TOP)/pqs_top.gds $(HANDOFF_TOP)/pqs_top.lef $(HANDOFF_TOP)/pqs_top_func.sdc \
		$(HANDOFF_TOP)/pqs_top.upf $(HANDOFF_TOP)/pqs_top_ir.csv $(HANDOFF_TOP)/pqs_top_SS.spef \
		$(HANDOFF_TOP)/pqs_top_clamps.log $(HANDOFF_TOP)/pqs_top_powerdown.log $(if $(GRADE),$(HANDOFF_TOP)/pqs_top_spares.csv)
	$(call manifest,pqs_top,$(TOP_HANDOFF_FILES))
