SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
YOSYS     ?= yosys
PYTHON_EXE ?= python3
export NUM_CORES FLOW_HOME

RUN_STAGE := flow/scripts/run_stage.sh

.PHONY: all test
all: tile-place tile-check

# The project's test command, as CI runs it.
test:
	NUM_CORES=$(NUM_CORES) scripts/test.sh

# TILE
TILE       := build/gt_tile
TILE_FLOW  := flow/gt_tile
TILE_ORFS  := $(TILE)/orfs
TILE_SYNTH := $(TILE_ORFS)/results/asap7/gt_tile/base
TILE_RTL    = $(shell flow/scripts/rtl_files.sh rtl gt_tile)

# The platform sets its own list, so the tile's is given on the command line.
# DFFHQx4 has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TILE_ORFS_ARGS = -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(TILE_ORFS) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_OPENROAD = env TILE_BUILD=$(TILE) TILE_FLOW=$(TILE_FLOW) TILE_DONT_USE='$(TILE_DONT_USE)' \
  $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit
OPENROAD_VERSION = $(shell $(OPENROAD) -version 2>/dev/null | head -1)
STA_VERSION = $(shell sta -version 2>/dev/null | head -1)

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-early tile-check tile-check-fail tile-final-check

tile-synth:
	$(if $(TILE_RTL),,$(error no RTL found for gt_tile))
	$(RUN_STAGE) -n 1_synth -d $(TILE) -o $(TILE)/1_synth.v -o $(TILE)/platform.tcl \
	  $(addprefix -i ,$(TILE_RTL) $(TILE_FLOW)/config.mk $(TILE_FLOW)/func.sdc) \
	  -v 'DONT_USE_CELLS=$(TILE_DONT_USE)' -v 'FLOW_HOME=$(FLOW_HOME)' \
	  -v '$(shell $(YOSYS) -V)' -v '$(OPENROAD_VERSION)' \
	  -- $(MAKE) --no-print-directory do-tile-synth

.PHONY: do-tile-synth
do-tile-synth:
	rm -rf $(TILE_ORFS)
	$(MAKE) $(TILE_ORFS_ARGS) synth
	cp $(TILE_SYNTH)/1_2_yosys.v $(TILE)/1_synth.v
	cp $(TILE_ORFS)/reports/asap7/gt_tile/base/synth_stat.txt $(TILE)/1_synth_stat.txt
	$(MAKE) -s $(TILE_ORFS_ARGS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  print-LIB_FILES print-BC_NLDM_LIB_FILES print-PLATFORM_DIR print-TAP_CELL_NAME \
	  | sed -nE 's/^([A-Z_]+): *(.*)$$/set \1 {\2}/p' > $(TILE)/platform.tcl

tile-floorplan: tile-synth
	$(RUN_STAGE) -n 2_floorplan -d $(TILE) -o $(TILE)/2_floorplan.odb \
	  $(addprefix -i ,$(TILE)/1_synth.v $(TILE)/platform.tcl $(TILE_FLOW)/settings.tcl \
	    $(TILE_FLOW)/floorplan.tcl flow/scripts/scan_swap.tcl $(TILE_FLOW)/func.sdc) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TILE_OPENROAD) $(TILE_FLOW)/floorplan.tcl

tile-pdn: tile-floorplan
	$(RUN_STAGE) -n 3_pdn -d $(TILE) -o $(TILE)/3_pdn.odb \
	  $(addprefix -i ,$(TILE)/2_floorplan.odb $(TILE)/platform.tcl $(TILE_FLOW)/settings.tcl \
	    $(TILE_FLOW)/pdn.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TILE_OPENROAD) $(TILE_FLOW)/pdn.tcl

tile-place: tile-pdn
	$(RUN_STAGE) -n 4_place -d $(TILE) -o $(TILE)/4_place.odb -o $(TILE)/4_place.def -o $(TILE)/4_place.v \
	  $(addprefix -i ,$(TILE)/3_pdn.odb $(TILE)/platform.tcl $(TILE_FLOW)/settings.tcl \
	    $(TILE_FLOW)/place.tcl $(TILE_FLOW)/func.sdc flow/scripts/cell_mix.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_enable.tcl) \
	  -v 'DONT_USE_CELLS=$(TILE_DONT_USE)' \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TILE_OPENROAD) $(TILE_FLOW)/place.tcl

TILE_STAGE_INPUTS = $(TILE)/platform.tcl $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/func.sdc \
  flow/scripts/cell_mix.tcl flow/scripts/reports.tcl flow/scripts/scan_enable.tcl

.PHONY: tile-cts tile-groute tile-route tile-final tile-gds
tile-cts: tile-place
	$(RUN_STAGE) -n 5_cts -d $(TILE) -o $(TILE)/5_cts.odb \
	  $(addprefix -i ,$(TILE)/4_place.odb $(TILE_STAGE_INPUTS) $(TILE_FLOW)/cts.tcl) \
	  -v 'DONT_USE_CELLS=$(TILE_DONT_USE)' -v '$(OPENROAD_VERSION)' \
	  -- $(TILE_OPENROAD) $(TILE_FLOW)/cts.tcl

tile-groute: tile-cts
	$(RUN_STAGE) -n 6_groute -d $(TILE) -o $(TILE)/6_groute.odb \
	  $(addprefix -i ,$(TILE)/5_cts.odb $(TILE_STAGE_INPUTS) $(TILE_FLOW)/groute.tcl) \
	  -v 'DONT_USE_CELLS=$(TILE_DONT_USE)' -v '$(OPENROAD_VERSION)' \
	  -- $(TILE_OPENROAD) $(TILE_FLOW)/groute.tcl

tile-route: tile-groute
	$(RUN_STAGE) -n 6_route -d $(TILE) -o $(TILE)/6_route.odb \
	  $(addprefix -i ,$(TILE)/6_groute.odb $(TILE_STAGE_INPUTS) $(TILE_FLOW)/route.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TILE_OPENROAD) $(TILE_FLOW)/route.tcl

tile-final: tile-route
	$(RUN_STAGE) -n 6_final -d $(TILE) -o $(TILE)/6_final.odb -o $(TILE)/6_final.def -o $(TILE)/6_final.v \
	  -o $(TILE)/6_final.spef \
	  $(addprefix -i ,$(TILE)/6_route.odb $(TILE_STAGE_INPUTS) $(TILE_FLOW)/final.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TILE_OPENROAD) $(TILE_FLOW)/final.tcl

# ECO
# The last misses of the routed tile are mended on its database.
TILE_ECO_OPENROAD = env ECO_BUILD=$(TILE) ECO_PLATFORM=$(TILE)/platform.tcl ECO_SDC=$(TILE_FLOW)/func.sdc \
  ECO_SLOW_LIBS= ECO_FAST_LIBS= ECO_DONT_USE='$(TILE_DONT_USE)' ECO_LAYERS=M2-M6 \
  ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 \
  $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit

tile-eco: tile-final
	$(RUN_STAGE) -n 7_eco -d $(TILE) -o $(TILE)/7_eco.odb -o $(TILE)/7_eco.def -o $(TILE)/7_eco.v -o $(TILE)/7_eco.spef \
	  $(addprefix -i ,$(TILE)/6_final.odb $(TILE)/6_final.spef $(TILE_STAGE_INPUTS) flow/scripts/eco.tcl flow/scripts/port_buffers.tcl) \
	  -v 'DONT_USE_CELLS=$(TILE_DONT_USE)' -v '$(OPENROAD_VERSION)' \
	  -- $(TILE_ECO_OPENROAD) flow/scripts/eco.tcl

# The platform's own stream-out, run on the final DEF in the synthesis
# results folder, where the layer map and the LEF paths of its KLayout
# technology resolve.
tile-gds: tile-eco
	$(RUN_STAGE) -n 7_gds -d $(TILE) -o $(TILE)/7_eco.gds \
	  $(addprefix -i ,$(TILE)/7_eco.def) -v '$(shell klayout -v)' \
	  -- $(MAKE) --no-print-directory do-tile-gds

.PHONY: do-tile-gds tile-eco
do-tile-gds:
	cp $(TILE)/7_eco.def $(TILE_SYNTH)/6_final.def
	$(MAKE) $(TILE_ORFS_ARGS) do-gds
	cp $(TILE_SYNTH)/6_final.gds $(TILE)/7_eco.gds

tile-early: tile-place
	signoff run signoff/gt_tile.toml --early $(TILE)/4_place.odb --out $(TILE)/so_early

# The check reads the database that it is given, so the failing case below
# can hand it a copy with a pin moved to the wrong edge.
TILE_CHECK = env TILE_BUILD=$(TILE) TILE_FLOW=$(TILE_FLOW) \
  $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

tile-check: tile-place
	env CHECK_DB=$(TILE)/4_place.odb $(TILE_CHECK)

tile-final-check: tile-eco
	env CHECK_DB=$(TILE)/7_eco.odb $(TILE_CHECK)

tile-check-fail: tile-place
	env TILE_BUILD=$(TILE) $(OPENROAD) -no_init -no_splash -exit flow/scripts/spoil_tile.tcl
	if env CHECK_DB=$(TILE)/check_fail/4_place.odb $(TILE_CHECK) > $(TILE)/check_fail/check.log; then \
	  echo "check_floorplan passed a tile with a pin on the wrong edge" >&2; exit 1; \
	fi
	grep -F "FAIL  every pin on its planned side: bc_valid (east, planned west)" $(TILE)/check_fail/check.log
	grep -F "FAIL  every scan flop on a chain" $(TILE)/check_fail/check.log
	grep -E "FAIL  SLVT share" $(TILE)/check_fail/check.log
	grep -E "FAIL  placed utilization" $(TILE)/check_fail/check.log

-include flow/escallonia_gt/top.mk

# PROJECT CHECKS ON THE FINAL LEVELS
# Clock trees (insertion delay, spread, clock-pin slew at TT), flat timing
# across the hierarchy from both levels' sign-off outputs, and the workload on
# the final netlists. Each is shown failing on a bad input.
CLOCK_REPORT = $(OPENROAD) -no_init -no_splash -exit flow/scripts/clock_report.tcl
FLAT_JOBS ?= 2

.PHONY: tile-clock tile-clock-fail top-clock top-clock-fail flat-timing flat-timing-fail netlist-latency netlist-latency-fail
tile-clock:
	env CLOCK_DB=$(TILE)/7_eco.odb CLOCK_SPEF=$(TILE)/7_eco.spef $(CLOCK_REPORT)

# A placed tile has no clock tree, so the report must fail on it.
tile-clock-fail: tile-place
	if env CLOCK_DB=$(TILE)/4_place.odb $(CLOCK_REPORT) > $(TILE)/reports/clock_fail.txt 2>&1; then \
	  echo "clock_report passed a tile without a clock tree" >&2; exit 1; fi
	grep -F "FAIL  core_clk has a built tree" $(TILE)/reports/clock_fail.txt

# The plan's budgets for the top: 25 ps over the tile clock pins, 50 ps over
# the hub's registers, and the tiles' registers within 15 ps of the hub's on
# the mean, at SS and TT, with FF reported beside them. Every corner runs, and
# the target fails at the end if any of them failed.
top-clock:
	status=0; \
	for corner in SS TT FF; do \
	  offset=$$([ $$corner = FF ] || echo 15); \
	  env CLOCK_DB=$(TOP)/7_eco.odb CLOCK_SPEF=$(TOP)/7_eco.spef CLOCK_CORNER=$$corner CLOCK_MAX_MACRO_SPREAD=25 \
	    CLOCK_MAX_MACRO_OFFSET=$$offset $(CLOCK_REPORT) || status=1; \
	done; \
	exit $$status

# The tiles' own insertion stated 40 ps later than their view gives must
# fail the offset at SS.
top-clock-fail:
	rm -rf $(TOP)/clock_fail
	mkdir -p $(TOP)/clock_fail/views
	cp $(TILE)/views/gt_tile_ss.lib $(TOP)/clock_fail/views/
	awk '{ printf "%s %.2f\n", $$1, $$2 + 40 }' $(TILE)/views/gt_tile_ss_clock.txt > $(TOP)/clock_fail/views/gt_tile_ss_clock.txt
	sed 's#^set TILE_SLOW_LIB .*#set TILE_SLOW_LIB {$(CURDIR)/$(TOP)/clock_fail/views/gt_tile_ss.lib}#' $(TOP)/platform.tcl \
	  > $(TOP)/clock_fail/platform.tcl
	if env CLOCK_DB=$(TOP)/7_eco.odb CLOCK_SPEF=$(TOP)/7_eco.spef CLOCK_PLATFORM=$(TOP)/clock_fail/platform.tcl \
	    CLOCK_CORNER=SS CLOCK_MAX_MACRO_SPREAD=25 CLOCK_MAX_MACRO_OFFSET=15 $(CLOCK_REPORT) > $(TOP)/clock_fail/report.txt 2>&1; then \
	  echo "clock_report passed tiles 40 ps late" >&2; exit 1; \
	fi
	grep -E "^FAIL  core_clk macro registers \+[0-9.]+ ps from the registers' mean" $(TOP)/clock_fail/report.txt

flat-timing:
	scripts/flat_timing.sh -t build/signoff/escallonia_gt -b build/signoff/gt_tile -o build/flat_timing -j $(FLAT_JOBS)

# Without the top's parasitics the flat run must stop.
flat-timing-fail:
	if scripts/flat_timing.sh -t build/flat_timing/missing -b build/signoff/gt_tile \
	  -T build/signoff/escallonia_gt/layout/final.v -o build/flat_timing_fail -m func -c SS \
	  > build/flat_timing_fail.log 2>&1; then echo "flat_timing ran without parasitics" >&2; exit 1; fi
	grep -F "FAIL  top SPEF build/flat_timing/missing/parasitics/SS.spef is missing" build/flat_timing_fail.log

netlist-latency:
	scripts/netlist_latency.sh --top $(TOP)/7_eco.v --tile $(TILE)/7_eco.v

# A tile copy with one inverted algorithm bit must fail the check.
netlist-latency-fail:
	mkdir -p build/latency_work
	if scripts/netlist_latency.sh --broken-tile --top $(TOP)/7_eco.v --tile $(TILE)/7_eco.v > build/latency_work/broken_tile.log; then \
	  echo "netlist_latency.sh passed a broken tile" >&2; exit 1; \
	fi
	grep -F "words differ from the model" build/latency_work/broken_tile.log

# SCAN SHIFT
# The final netlists' chains are shifted through in simulation. The failing
# case bypasses one flop of a chain in a copy of the netlist.
.PHONY: tile-scan tile-scan-fail top-scan top-scan-fail
tile-scan:
	scripts/scan_flush.sh tile --netlist $(TILE)/7_eco.v --threads $(NUM_CORES) --out $(TILE)/scan_flush

tile-scan-fail:
	if scripts/scan_flush.sh tile --netlist $(TILE)/7_eco.v --threads $(NUM_CORES) --break 2 --out $(TILE)/scan_flush_fail \
	    > $(TILE)/scan_flush_fail.log 2>&1; then \
	  echo "scan_flush passed a tile with a flop bypassed in chain 2" >&2; exit 1; \
	fi
	grep -E '^chain 2  .*  FAIL \(length differs\)$$' $(TILE)/scan_flush_fail.log

top-scan:
	scripts/scan_flush.sh top --netlist $(TOP)/7_eco.v --tile-netlist $(TILE)/7_eco.v \
	  --threads $(NUM_CORES) --out $(TOP)/scan_flush

top-scan-fail:
	if scripts/scan_flush.sh top --netlist $(TOP)/7_eco.v --tile-netlist $(TILE)/7_eco.v \
	    --threads $(NUM_CORES) --break 5 --out $(TOP)/scan_flush_fail > $(TOP)/scan_flush_fail.log 2>&1; then \
	  echo "scan_flush passed a top with a flop bypassed in chain 5" >&2; exit 1; \
	fi
	grep -E '^chain 5  .*  FAIL \(length differs\)$$' $(TOP)/scan_flush_fail.log

# FOUR-STATE RUN
# Icarus with both resets at their minimum length: no control output may be
# unknown afterwards. Releasing the core reset early must fail.
.PHONY: four-state four-state-fail
four-state:
	scripts/four_state.sh

four-state-fail:
	if scripts/four_state.sh --early-release core > build/four_state_fail.log 2>&1; then \
	  echo "four_state.sh passed an early core reset release" >&2; exit 1; \
	fi
	grep -F "alg_valid unknown" build/four_state_fail.log

# PICTURES
# The final databases drawn small for the run records and the README: the
# tiles with their own cells, the hub's cells and the PLL keep-out each in
# their own colours.
PICTURE_TILE_DB ?= $(TILE)/7_eco.odb
PICTURE_TOP_DB  ?= $(TOP)/7_eco.odb
PICTURE_NAME    ?= final
# A file of the tile's instance names to draw in their own colour (an ECO's
# added cells), or nothing.
PICTURE_TILE_MARK ?=

.PHONY: pictures
pictures:
	mkdir -p runs/pictures build/pictures
	env LAYOUT_DB=$(PICTURE_TILE_DB) LAYOUT_DUMP=build/pictures/gt_tile-$(PICTURE_NAME).txt LAYOUT_MARK=$(PICTURE_TILE_MARK) \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/layout_dump.tcl
	env LAYOUT_DB=$(PICTURE_TOP_DB) LAYOUT_DUMP=build/pictures/escallonia_gt-$(PICTURE_NAME).txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/layout_dump.tcl
	$(PYTHON_EXE) flow/scripts/layout_picture.py runs/pictures/escallonia_gt-$(PICTURE_NAME).png 800 \
	  build/pictures/escallonia_gt-$(PICTURE_NAME).txt build/pictures/gt_tile-$(PICTURE_NAME).txt
	$(PYTHON_EXE) flow/scripts/layout_picture.py runs/pictures/gt_tile-$(PICTURE_NAME).png 320 \
	  build/pictures/gt_tile-$(PICTURE_NAME).txt

# SIGN-OFF
# Both levels to GDS, signoff run at both levels, hand-off views and every
# project check on the final results. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	NUM_CORES=$(NUM_CORES) scripts/signoff.sh
