# Flat timing across the tile edge

.PHONY: flat-timing flat-timing-scan-en flat-timing-case flat-timing-tile flat-timing-dev flat-timing-resets \
	flat-timing-resets-case eco-flat-timing

FLAT_BUILD ?= $(BUILD)/flat$(GRADE)
FLAT_BAD := $(FLAT_BUILD)/bad
FLAT_CPUS ?= 12-14
FLAT_JOBS ?= 3
FLAT_PIN := taskset -c $(FLAT_CPUS)

# Time with the layout tool
# Its timer clocks the registers behind clock gates whose test enable shift holds high, which sta
# leaves unclocked, and it reads the parasitics of the eight copies in seconds.
FLAT_TIMER ?= $(PNR_EXE) -no_init -no_splash -threads 1 -exit

# Each level's final netlist and parasitics as sign-off exported and extracted them
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/$(TOP_LEVEL)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(BUILD)/signoff/$(TOP_LEVEL)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(BUILD)/signoff/$(TOP_LEVEL)/parasitics/FF.spef
FLAT_TILE_NETLIST ?= $(BUILD)/signoff/$(TILE_LEVEL)/layout/final.v
FLAT_TILE_SPEF_SS ?= $(BUILD)/signoff/$(TILE_LEVEL)/parasitics/SS.spef
FLAT_TILE_SPEF_FF ?= $(BUILD)/signoff/$(TILE_LEVEL)/parasitics/FF.spef
FLAT_TILE_REPORT ?= $(BUILD)/signoff/$(TILE_LEVEL)/report.json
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

# Time the tile also with sign-off's timer
# OpenSTA passes no clock edge through a clock gate whose test enable is held high, so sign-off
# reads its own copies of the sequential Liberty, in which the clock gates' clock arcs carry no
# condition. The tile's reading against sign-off runs OpenSTA on those copies and on sign-off's
# other RVT and LVT files, and its port budget helper then picks sign-off's reference register.
# The layout tool picks another among the registers within a few femtoseconds of the mean. It
# also times an output delay against the other end of that register's clock arrival window, less
# reconvergence pessimism, where OpenSTA takes the same end as the data (late for setup, early for
# hold), so its paths to output ports read up to 29 ps worse.
FLAT_STA ?= sta -no_init -no_splash -threads 1 -exit
FLAT_SIGNOFF_LIB ?= $(BUILD)/signoff/$(TILE_LEVEL)/liberty$(abspath $(FLAT_KIT_LIB))
FLAT_STA_LIBS := $(foreach vt,RVT LVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,--lib-glob \
	'$(if $(filter SEQ,$(family)),$(FLAT_SIGNOFF_LIB),$(FLAT_KIT_LIB))/asap7sc7p5t_$(family)_$(vt)_{corner}_nldm_2*'))
FLAT_CHECK_STA = $(FLAT_PIN) python3 scripts/check_flat_timing.py $(FLAT_STA_LIBS) \
	--corners $(FLAT_CORNERS) --timer "$(FLAT_STA)" --jobs $(FLAT_JOBS)
FLAT_TILE = --design pqs_tile --netlist $(FLAT_TILE_NETLIST) \
	$(foreach corner,$(FLAT_CORNERS),--spef $(corner)=$(FLAT_TILE_SPEF_$(corner)))

# Time scan_en's own paths in the layout flow's reading
# The flow gives them five core periods, and a false path to the tile pins, which in the flat
# netlist are module pins that end no path. The paths into every tile's flops and clock gates are
# therefore timed against the same five periods, and the check fails where a tile has none.
FLAT_SCAN_EN = $(FLAT_CHECK) $(FLAT_TOP) $(FLAT_TILE_SPEFS) --modes flow --from-ports scan_en

# Time the top in every mode, each tile copy from the tile's own netlist and parasitics
flat-timing: flat-timing-scan-en
	mkdir -p $(FLAT_BUILD)
	set -o pipefail; $(FLAT_CHECK) $(FLAT_TOP) $(FLAT_TILE_SPEFS) --sdc $(FLAT_TOP_SDC) --modes func func_off shift \
		--out $(FLAT_BUILD)/top 2>&1 | tee $(FLAT_BUILD)/top.log

# Time scan_en's paths on the top's final layout
flat-timing-scan-en:
	mkdir -p $(FLAT_BUILD)
	set -o pipefail; $(FLAT_SCAN_EN) --sdc $(FLAT_TOP_SDC) --out $(FLAT_BUILD)/scan_en 2>&1 \
		| tee $(FLAT_BUILD)/scan_en.log

# Time the tile alone by its own constraints, beside sign-off's figures for it
# Sign-off's timer must agree within 1 ps, and the layout tool's within 1 ps between registers.
# The layout tool's reading is set beside sign-off's twice: with the gates' inputs on one net
# timed one by one from the tables, as sign-off's timer times them, within 1 ps; and in its own
# default, which times them as switching together, at most 1 ps better than sign-off's anywhere.
# The flat timing of the tops takes that default.
flat-timing-tile:
	mkdir -p $(FLAT_BUILD)
	set -o pipefail; $(FLAT_CHECK_STA) $(FLAT_TILE) --sdc $(FLAT_TILE_SDC) --modes func shift \
		--compare $(FLAT_TILE_REPORT) --tolerance 1 --out $(FLAT_BUILD)/tile_signoff_timer 2>&1 \
		| tee $(FLAT_BUILD)/tile_signoff_timer.log
	set -o pipefail; $(FLAT_CHECK) $(FLAT_TILE) --sdc $(FLAT_TILE_SDC) --modes func shift --timer-setup $(PNR_TABLES_SETUP) \
		--compare-run $(FLAT_BUILD)/tile_signoff_timer --tolerance 1 --out $(FLAT_BUILD)/tile 2>&1 \
		| tee $(FLAT_BUILD)/tile.log
	set -o pipefail; $(FLAT_CHECK) $(FLAT_TILE) --sdc $(FLAT_TILE_SDC) --modes func shift \
		--compare-run $(FLAT_BUILD)/tile_signoff_timer --tolerance 1 --no-better --out $(FLAT_BUILD)/tile_joint 2>&1 \
		| tee $(FLAT_BUILD)/tile_joint.log

# Run the check on its bad inputs, which it must refuse with the listed failures
flat-timing-case:
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	! $(FLAT_CHECK) $(FLAT_TOP) $(FLAT_TILE_SPEFS) --sdc tests/cases/flat_timing_bad.sdc --modes func \
		--out $(FLAT_BAD)/sdc > $(FLAT_BAD)/flat_timing_bad.log 2>&1
	! $(FLAT_CHECK) $(FLAT_TOP) --block-spef SS=tests/cases/flat_timing_bad_absent.spef \
		--block-spef FF=tests/cases/flat_timing_bad_absent.spef --sdc $(FLAT_TOP_SDC) --modes func \
		--out $(FLAT_BAD)/absent >> $(FLAT_BAD)/flat_timing_bad.log 2>&1
	! $(FLAT_SCAN_EN) --sdc tests/cases/flat_timing_scan_en_bad.sdc --out $(FLAT_BAD)/scan_en \
		> $(FLAT_BAD)/flat_timing_scan_en_bad.log 2>&1
	! $(FLAT_CHECK_STA) $(FLAT_TILE) --sdc tests/cases/flat_timing_tile_bad.sdc --modes shift \
		--compare $(FLAT_TILE_REPORT) --tolerance 1 --out $(FLAT_BAD)/tile > $(FLAT_BAD)/flat_timing_tile_bad.log 2>&1
	! $(FLAT_CHECK) $(FLAT_TILE) --sdc $(FLAT_TILE_SDC) --modes shift --timer-setup $(PNR_TABLES_SETUP) \
		--compare-run $(FLAT_BAD)/tile --tolerance 1 --out $(FLAT_BAD)/tile_layout >> $(FLAT_BAD)/flat_timing_tile_bad.log 2>&1
	! $(FLAT_CHECK) $(FLAT_TILE) --sdc $(FLAT_TILE_SDC) --modes shift --compare-run $(FLAT_BAD)/tile --tolerance 1 \
		--no-better --out $(FLAT_BAD)/tile_joint >> $(FLAT_BAD)/flat_timing_tile_bad.log 2>&1
	@for case in flat_timing_bad flat_timing_scan_en_bad flat_timing_tile_bad; do \
		while IFS= read -r line; do \
			grep -qF -- "$$line" $(FLAT_BAD)/$$case.log || { echo "$$case: not reported: $$line"; exit 1; }; \
		done < tests/cases/$$case.expect; \
		echo "$$case: refused as expected"; \
	done

# Time the tile resets in shift from the core reset synchronizer
# Each tile's rst_n must be reached from the synchronizer's registers and meet setup and hold
# at every corner. The release 1.1 top holds the pins high in shift, so it fails this check.
FLAT_RESETS = $(FLAT_PIN) python3 scripts/check_tile_resets.py $(FLAT_LIBS) --corners $(FLAT_CORNERS) \
	--timer "$(FLAT_TIMER)" --jobs $(FLAT_JOBS) $(FLAT_TOP) $(FLAT_TILE_SPEFS) --sdc $(FLAT_TOP_SDC) --mode shift

flat-timing-resets:
	mkdir -p $(FLAT_BUILD)
	set -o pipefail; $(FLAT_RESETS) --out $(FLAT_BUILD)/resets 2>&1 | tee $(FLAT_BUILD)/resets.log

# Run the reset check on the release 1.1 top, which it must refuse with the listed failures
FLAT_RESETS_BAD := $(FLAT_BUILD)/resets_bad
flat-timing-resets-case:
	rm -rf $(FLAT_RESETS_BAD) && mkdir -p $(FLAT_RESETS_BAD)
	! $(FLAT_RESETS) --out $(FLAT_RESETS_BAD) > $(FLAT_RESETS_BAD)/flat_timing_resets_bad.log 2>&1
	@while IFS= read -r line; do \
		grep -qF -- "$$line" $(FLAT_RESETS_BAD)/flat_timing_resets_bad.log \
			|| { echo "flat_timing_resets_bad: not reported: $$line"; exit 1; }; \
	done < tests/cases/flat_timing_resets_bad.expect
	@echo "flat_timing_resets_bad: refused as expected"

# Time the ECO top in every mode from its own sign-off files, the tiles as before
FLAT_ECO_RUN ?= $(BUILD)/signoff/pqs_top_eco
FLAT_ECO_FILES = FLAT_BUILD=$(FLAT_BUILD)/eco FLAT_TOP_NETLIST=$(FLAT_ECO_RUN)/layout/final.v \
	FLAT_TOP_SPEF_SS=$(FLAT_ECO_RUN)/parasitics/SS.spef FLAT_TOP_SPEF_FF=$(FLAT_ECO_RUN)/parasitics/FF.spef

eco-flat-timing:
	status=0; \
	$(MAKE) --no-print-directory flat-timing $(FLAT_ECO_FILES) || status=1; \
	$(MAKE) --no-print-directory flat-timing-resets $(FLAT_ECO_FILES) || status=1; \
	exit $$status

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
