# Flat timing across the tile edge

.PHONY: flat-timing flat-timing-case flat-timing-tile flat-timing-dev

FLAT_BUILD ?= $(BUILD)/flat
FLAT_BAD := $(FLAT_BUILD)/bad
FLAT_CPUS ?= 12-14
FLAT_JOBS ?= 3
FLAT_PIN := taskset -c $(FLAT_CPUS)

# Time with the layout tool
# Its timer clocks the registers behind clock gates whose test enable shift holds high, which sta
# leaves unclocked, and it reads the parasitics of the eight copies in seconds.
FLAT_TIMER ?= $(PNR_EXE) -no_init -no_splash -threads 1 -exit

# Each level's final netlist and parasitics as sign-off exported and extracted them
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/pqs_top/layout/final.v
FLAT_TOP_SPEF_SS ?= $(BUILD)/signoff/pqs_top/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(BUILD)/signoff/pqs_top/parasitics/FF.spef
FLAT_TILE_NETLIST ?= $(BUILD)/signoff/pqs_tile/layout/final.v
FLAT_TILE_SPEF_SS ?= $(BUILD)/signoff/pqs_tile/parasitics/SS.spef
FLAT_TILE_SPEF_FF ?= $(BUILD)/signoff/pqs_tile/parasitics/FF.spef
FLAT_TILE_REPORT ?= $(BUILD)/signoff/pqs_tile/report.json
FLAT_TOP_SDC ?= constraints/pqs_top.sdc
FLAT_TILE_SDC ?= constraints/pqs_tile.sdc

FLAT_CORNERS ?= SS FF
FLAT_INSTANCES ?= $(foreach copy,0 1 2 3 4 5 6 7,u_tile_$(copy))
FLAT_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_LIBS := $(foreach vt,RVT LVT SLVT,--lib-glob '$(FLAT_KIT_LIB)/asap7sc7p5t_*_$(vt)_{corner}_nldm_2*')

FLAT_CHECK = $(FLAT_PIN) python3 scripts/check_flat_timing.py $(FLAT_LIBS) \
	--corners $(FLAT_CORNERS) --timer "$(FLAT_TIMER)" --jobs $(FLAT_JOBS)
FLAT_TOP = --design pqs_top --netlist $(FLAT_TOP_NETLIST) \
	$(foreach corner,$(FLAT_CORNERS),--spef $(corner)=$(FLAT_TOP_SPEF_$(corner))) \
	--block pqs_tile --block-netlist $(FLAT_TILE_NETLIST) --instances $(FLAT_INSTANCES)
FLAT_TILE_SPEFS = $(foreach corner,$(FLAT_CORNERS),--block-spef $(corner)=$(FLAT_TILE_SPEF_$(corner)))

# Time the top in every mode, each tile copy from the tile's own netlist and parasitics
flat-timing:
	mkdir -p $(FLAT_BUILD)
	set -o pipefail; $(FLAT_CHECK) $(FLAT_TOP) $(FLAT_TILE_SPEFS) --sdc $(FLAT_TOP_SDC) --modes func func_off shift \
		--out $(FLAT_BUILD)/top 2>&1 | tee $(FLAT_BUILD)/top.log

# Time the tile alone by its own constraints, beside sign-off's figures for it
flat-timing-tile:
	mkdir -p $(FLAT_BUILD)
	set -o pipefail; $(FLAT_CHECK) --design pqs_tile --netlist $(FLAT_TILE_NETLIST) \
		$(foreach corner,$(FLAT_CORNERS),--spef $(corner)=$(FLAT_TILE_SPEF_$(corner))) \
		--sdc $(FLAT_TILE_SDC) --modes func shift --compare $(FLAT_TILE_REPORT) \
		--out $(FLAT_BUILD)/tile 2>&1 | tee $(FLAT_BUILD)/tile.log

# Run the check on its bad inputs, which it must refuse with the listed failures
flat-timing-case:
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	! $(FLAT_CHECK) $(FLAT_TOP) $(FLAT_TILE_SPEFS) --sdc tests/cases/flat_timing_bad.sdc --modes func \
		--out $(FLAT_BAD)/sdc > $(FLAT_BAD)/flat_timing_bad.log 2>&1
	! $(FLAT_CHECK) $(FLAT_TOP) --block-spef SS=tests/cases/flat_timing_bad_absent.spef \
		--block-spef FF=tests/cases/flat_timing_bad_absent.spef --sdc $(FLAT_TOP_SDC) --modes func \
		--out $(FLAT_BAD)/absent >> $(FLAT_BAD)/flat_timing_bad.log 2>&1
	@while IFS= read -r line; do \
		grep -qF -- "$$line" $(FLAT_BAD)/flat_timing_bad.log || { echo "Not reported: $$line"; exit 1; }; \
	done < tests/cases/flat_timing_bad.expect
	@echo "flat_timing_bad: refused as expected"

# Time a development stand-in for the top's sign-off files
# This extracts a copy of the top's final DEF with the kit's rules, for use before sign-off has
# exported the top. The targets above never read these files.
FLAT_DEV := $(FLAT_BUILD)/dev
FLAT_DEV_FILES = FLAT_BUILD=$(FLAT_DEV) FLAT_TOP_NETLIST=$(FLAT_DEV)/pqs_top.v \
	FLAT_TOP_SPEF_SS=$(FLAT_DEV)/pqs_top.spef FLAT_TOP_SPEF_FF=$(FLAT_DEV)/pqs_top.spef

flat-timing-dev:
	mkdir -p $(FLAT_DEV)
	cp $(BUILD)/pqs_top/final/pqs_top.def $(BUILD)/pqs_tile/views/pqs_tile.lef $(FLAT_DEV)/
	FLAT_DEV_DEF=$(FLAT_DEV)/pqs_top.def FLAT_DEV_TILE_LEF=$(FLAT_DEV)/pqs_tile.lef \
	FLAT_DEV_SPEF=$(FLAT_DEV)/pqs_top.spef FLAT_DEV_NETLIST=$(FLAT_DEV)/pqs_top.v \
		$(FLAT_PIN) $(PNR_EXE) -no_init -no_splash -threads 3 -exit scripts/flat_extract.tcl \
		> $(FLAT_DEV)/extract.log 2>&1 || { tail -n 20 $(FLAT_DEV)/extract.log; exit 1; }
	status=0; \
	$(MAKE) --no-print-directory flat-timing $(FLAT_DEV_FILES) || status=1; \
	$(MAKE) --no-print-directory flat-timing-case $(FLAT_DEV_FILES) || status=1; \
	exit $$status
