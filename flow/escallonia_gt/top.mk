# TOP
TOP       := build/escallonia_gt
TOP_FLOW  := flow/escallonia_gt
TOP_ORFS  := $(TOP)/orfs
TOP_SYNTH := $(TOP_ORFS)/results/asap7/escallonia_gt/base
TOP_RTL    = $(shell flow/scripts/rtl_files.sh rtl escallonia_gt)

# The tile's views. TILE_VIEWS may point elsewhere on the command line while
# the tile is not placed yet; the views are then taken as they are.
TILE_VIEWS_BUILT := $(TILE)/views
TILE_VIEWS       ?= $(TILE_VIEWS_BUILT)
TILE_VIEW_FILES   = $(TILE_VIEWS)/gt_tile.lef $(TILE_VIEWS)/gt_tile_ss.lib $(TILE_VIEWS)/gt_tile_ff.lib
# The cell of the top's H-tree that drives each tile clock pin (cts.tcl).
TILE_CLOCK_LEAF  := BUFx12f_ASAP7_75t_L
TILE_VIEW_DB     ?= $(if $(wildcard $(TILE)/7_eco.odb),$(TILE)/7_eco.odb,$(TILE)/4_place.odb)
TILE_VIEW_SPEF    = $(TILE_VIEW_DB:.odb=.spef)
TOP_VIEWS_DEP     = $(if $(filter $(TILE_VIEWS_BUILT),$(TILE_VIEWS)),tile-views)

# The platform sets its own list, so the top's is given on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS_ARGS = -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_ORFS) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TILE_VIEWS=$(abspath $(TILE_VIEWS))

TOP_OPENROAD = env TOP_BUILD=$(TOP) TOP_FLOW=$(TOP_FLOW) TOP_PLATFORM=$(TOP)/platform.tcl \
  $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit

# The global route draws its congestion picture on an off-screen display.
TOP_OPENROAD_GUI = env TOP_BUILD=$(TOP) TOP_FLOW=$(TOP_FLOW) TOP_PLATFORM=$(TOP)/platform.tcl QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -gui -threads $(NUM_CORES) -no_init -no_splash

.PHONY: tile-views top-synth top-floorplan top-pdn top-place top-groute top-early

# TILE VIEWS
# Each view is written in its own session, so that the fast model does not
# take the slow corner's clock to output. The views are written from the
# tile's database as it stands: the tile's own stages are left to its flow.
tile-views:
	mkdir -p $(TILE)/views
	$(RUN_STAGE) -n views -d $(TILE)/views \
	  -o $(TILE)/views/gt_tile.lef -o $(TILE)/views/gt_tile_ss.lib -o $(TILE)/views/gt_tile_tt.lib \
	  -o $(TILE)/views/gt_tile_ff.lib -o $(TILE)/views/gt_tile_ss_clock.txt -o $(TILE)/views/gt_tile_tt_clock.txt \
	  -o $(TILE)/views/gt_tile_ff_clock.txt \
	  $(addprefix -i ,$(TILE_VIEW_DB) $(wildcard $(TILE_VIEW_SPEF)) $(TILE)/platform.tcl $(TILE_FLOW)/func.sdc flow/scripts/views.tcl) \
	  -v '$(OPENROAD_VERSION)' -v 'sta $(STA_VERSION)' -v 'clock driver $(TILE_CLOCK_LEAF)' \
	  -- $(MAKE) --no-print-directory do-tile-views

TILE_VIEW_OPENROAD = env VIEW_DB=$(TILE_VIEW_DB) VIEW_FOLDER=$(TILE)/views VIEW_PLATFORM=$(TILE)/platform.tcl \
  VIEW_NAME=gt_tile VIEW_SDC=$(TILE_FLOW)/func.sdc VIEW_SPEF=$(TILE_VIEW_SPEF) VIEW_CLOCK_DRIVER=$(TILE_CLOCK_LEAF) \
  $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit

.PHONY: do-tile-views
do-tile-views:
	VIEW=lef $(TILE_VIEW_OPENROAD) flow/scripts/views.tcl
	VIEW=ss $(TILE_VIEW_OPENROAD) flow/scripts/views.tcl
	VIEW=tt $(TILE_VIEW_OPENROAD) flow/scripts/views.tcl
	VIEW=ff $(TILE_VIEW_OPENROAD) flow/scripts/views.tcl

# SYNTHESIS
top-synth: $(TOP_VIEWS_DEP)
	$(if $(TOP_RTL),,$(error no RTL found for escallonia_gt))
	$(RUN_STAGE) -n 1_synth -d $(TOP) -o $(TOP)/1_synth.v -o $(TOP)/platform.tcl \
	  $(addprefix -i ,$(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc $(TILE_VIEW_FILES)) \
	  -v 'DONT_USE_CELLS=$(TOP_DONT_USE)' -v 'FLOW_HOME=$(FLOW_HOME)' \
	  -v '$(shell $(YOSYS) -V)' -v '$(OPENROAD_VERSION)' \
	  -- $(MAKE) --no-print-directory do-top-synth

# The front end leaves the tile's parameters on the black-box instances, which
# no netlist reader downstream accepts. They are dropped: the tile is
# hardened with its defaults and is never given other values.
.PHONY: do-top-synth
do-top-synth:
	rm -rf $(TOP_ORFS)
	$(MAKE) $(TOP_ORFS_ARGS) $(CURDIR)/$(TOP_SYNTH)/1_2_yosys.v
	perl -0pe 's/\bgt_tile\s+#\((?:[^()]|\([^()]*\))*\)\s*/gt_tile /g' $(TOP_SYNTH)/1_2_yosys.v > $(TOP)/1_synth.v
	if grep -q 'gt_tile #' $(TOP)/1_synth.v; then echo "tile parameters left in the netlist" >&2; exit 1; fi
	cp $(TOP_ORFS)/reports/asap7/escallonia_gt/base/synth_stat.txt $(TOP)/1_synth_stat.txt
	$(MAKE) -s $(TOP_ORFS_ARGS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  print-LIB_FILES print-BC_NLDM_LIB_FILES print-PLATFORM_DIR print-TAP_CELL_NAME \
	  | sed -nE 's/^([A-Z_]+): *(.*)$$/set \1 {\2}/p' > $(TOP)/platform.tcl
	echo "set TILE_SLOW_LIB {$(abspath $(TILE_VIEWS))/gt_tile_ss.lib}" >> $(TOP)/platform.tcl
	echo "set TILE_FAST_LIB {$(abspath $(TILE_VIEWS))/gt_tile_ff.lib}" >> $(TOP)/platform.tcl

# FLOORPLAN, GRID, PLACEMENT, GLOBAL ROUTE
top-floorplan: top-synth
	$(RUN_STAGE) -n 2_floorplan -d $(TOP) -o $(TOP)/2_floorplan.odb \
	  $(addprefix -i ,$(TOP)/1_synth.v $(TOP)/platform.tcl $(TOP_FLOW)/floorplan.tcl flow/scripts/scan_swap.tcl $(TILE_VIEW_FILES)) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl

top-pdn: top-floorplan
	$(RUN_STAGE) -n 3_pdn -d $(TOP) -o $(TOP)/3_pdn.odb \
	  $(addprefix -i ,$(TOP)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl

top-place: top-pdn
	$(RUN_STAGE) -n 4_place -d $(TOP) -o $(TOP)/4_place.odb -o $(TOP)/4_place.v \
	  $(addprefix -i ,$(TOP)/3_pdn.odb $(TOP)/platform.tcl $(TOP_FLOW)/place.tcl $(TOP_FLOW)/func.sdc $(TILE_VIEW_FILES) \
	    flow/scripts/scan_stitch.tcl flow/scripts/scan_enable.tcl flow/scripts/port_buffers.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl

TOP_STAGE_INPUTS = $(TOP)/platform.tcl $(TOP_FLOW)/func.sdc $(TOP_FLOW)/repair.sdc $(TOP_FLOW)/hub.tcl \
  $(TOP_FLOW)/clock_balance.tcl $(TILE_VIEW_FILES) \
  flow/scripts/reports.tcl flow/scripts/scan_enable.tcl flow/scripts/cell_mix.tcl

.PHONY: top-cts top-route top-clock-balance top-final top-gds
top-cts: top-place
	$(RUN_STAGE) -n 5_cts -d $(TOP) -o $(TOP)/5_cts.odb \
	  $(addprefix -i ,$(TOP)/4_place.odb $(TOP_STAGE_INPUTS) $(TOP_FLOW)/cts.tcl $(TILE_VIEWS)/gt_tile_ss_clock.txt) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl

top-groute: top-cts
	$(RUN_STAGE) -n 6_groute -d $(TOP) -o $(TOP)/6_groute.odb -o $(TOP)/reports/channels.txt -o $(TOP)/reports/congestion.png \
	  $(addprefix -i ,$(TOP)/5_cts.odb $(TOP_STAGE_INPUTS) $(TOP_FLOW)/groute.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TOP_OPENROAD_GUI) $(TOP_FLOW)/groute.tcl

top-route: top-groute
	$(RUN_STAGE) -n 6_route -d $(TOP) -o $(TOP)/6_route.odb \
	  $(addprefix -i ,$(TOP)/6_groute.odb $(TOP_STAGE_INPUTS) $(TOP_FLOW)/route.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TOP_OPENROAD) $(TOP_FLOW)/route.tcl

# The clock trees are balanced once more on the routed top's extracted
# parasitics, and the nets that this touches are routed again.
top-clock-balance: top-route
	$(RUN_STAGE) -n 6_clock -d $(TOP) -o $(TOP)/6_clock.odb \
	  $(addprefix -i ,$(TOP)/6_route.odb $(TOP_STAGE_INPUTS) $(TOP_FLOW)/clock_eco.tcl $(TOP_FLOW)/reroute.tcl $(TOP_FLOW)/reroute_round.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TOP_OPENROAD) $(TOP_FLOW)/clock_eco.tcl

top-final: top-clock-balance
	$(RUN_STAGE) -n 6_final -d $(TOP) -o $(TOP)/6_final.odb -o $(TOP)/6_final.def -o $(TOP)/6_final.v \
	  -o $(TOP)/6_final.spef \
	  $(addprefix -i ,$(TOP)/6_clock.odb $(TOP_STAGE_INPUTS) $(TOP_FLOW)/final.tcl flow/scripts/unique_names.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TOP_OPENROAD) $(TOP_FLOW)/final.tcl

# ECO
# The last misses of the routed top are mended on its database in two
# rounds. New cells are timed on wire-load estimates until they are routed,
# and a hold repair to 10 ps came out at -3.0 ps once routed, so the first
# round works to 15 ps. The second round starts from the first one's
# extraction and runs only where a hold or slew miss is left; it also splits
# the wires that sizing left over the slew margin (eco_last.tcl). The scan inputs
# into the nearest tiles need up to about 60 ps of delay each, and a repair to
# 20 ps stopped at 2,391 buffers (5% of the cells, RSZ-0060) with -9.9 ps
# left, so the rounds may add 10%.
TOP_ECO_ENV = env ECO_BUILD=$(TOP) TOP_FLOW=$(TOP_FLOW) ECO_PLATFORM=$(TOP)/platform.tcl ECO_SDC=$(TOP_FLOW)/repair.sdc \
  ECO_SLOW_LIBS=$(abspath $(TILE_VIEWS))/gt_tile_ss.lib ECO_FAST_LIBS=$(abspath $(TILE_VIEWS))/gt_tile_ff.lib \
  ECO_DONT_USE='$(TOP_DONT_USE)' ECO_LAYERS=M2-M7 ECO_SETUP_MARGIN=10 ECO_SLEW_MARGIN=10 ECO_MAX_BUFFER_PERCENT=10
TOP_ECO_RUN = $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit

.PHONY: top-eco top-eco-first
top-eco-first: top-final
	$(RUN_STAGE) -n 7_eco_1 -d $(TOP) -o $(TOP)/7_eco_1.odb -o $(TOP)/7_eco_1.def -o $(TOP)/7_eco_1.v -o $(TOP)/7_eco_1.spef \
	  $(addprefix -i ,$(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_STAGE_INPUTS) $(TOP_FLOW)/eco.tcl flow/scripts/eco.tcl \
	    flow/scripts/port_buffers.tcl $(TOP_FLOW)/reroute.tcl $(TOP_FLOW)/reroute_round.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TOP_ECO_ENV) ECO_FROM=6_final ECO_TO=7_eco_1 ECO_HOLD_MARGIN=15 $(TOP_ECO_RUN) $(TOP_FLOW)/eco.tcl

top-eco: top-eco-first
	$(RUN_STAGE) -n 7_eco -d $(TOP) -o $(TOP)/7_eco.odb -o $(TOP)/7_eco.def -o $(TOP)/7_eco.v -o $(TOP)/7_eco.spef \
	  $(addprefix -i ,$(TOP)/7_eco_1.odb $(TOP)/7_eco_1.spef $(TOP)/7_eco_1.v $(TOP_STAGE_INPUTS) $(TOP_FLOW)/eco.tcl flow/scripts/eco.tcl \
	    flow/scripts/port_buffers.tcl $(TOP_FLOW)/eco_last.tcl flow/scripts/slew_split.tcl $(TOP_FLOW)/reroute.tcl \
	    $(TOP_FLOW)/reroute_round.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(TOP_ECO_ENV) ECO_FROM=7_eco_1 ECO_TO=7_eco ECO_HOLD_MARGIN=10 ECO_WHEN_FAILING=1 $(TOP_ECO_RUN) $(TOP_FLOW)/eco_last.tcl

# The ECO rounds' detailed route (reroute.tcl) against a router that plays
# given outcomes: retries, marker rounds, and the cases that must stop it.
.PHONY: reroute-test
reroute-test:
	env TOP_FLOW=$(TOP_FLOW) $(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW)/reroute_test.tcl

# The platform's stream-out with the tile's GDS merged in.
top-gds: top-eco tile-gds
	$(RUN_STAGE) -n 7_gds -d $(TOP) -o $(TOP)/7_eco.gds \
	  $(addprefix -i ,$(TOP)/7_eco.def $(TILE)/7_eco.gds) -v '$(shell klayout -v)' \
	  -- $(MAKE) --no-print-directory do-top-gds

.PHONY: do-top-gds
do-top-gds:
	cp $(TOP)/7_eco.def $(TOP_SYNTH)/6_final.def
	$(MAKE) $(TOP_ORFS_ARGS) ADDITIONAL_GDS=$(abspath $(TILE))/7_eco.gds do-gds
	cp $(TOP_SYNTH)/6_final.gds $(TOP)/7_eco.gds

top-early: top-place
	signoff run signoff/escallonia_gt.toml --early $(TOP)/4_place.odb --out $(TOP)/so_early

# Floorplan targets of the top (keep-out, mirrored columns, port edges, layers, SLVT share).
.PHONY: top-check top-final-check
top-check: top-place
	env CHECK_DB=$(TOP)/4_place.odb TILE_BUILD=$(TILE) TILE_FLOW=$(TILE_FLOW) \
	  $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

top-final-check: top-eco
	env CHECK_DB=$(TOP)/7_eco.odb TILE_BUILD=$(TILE) TILE_FLOW=$(TILE_FLOW) \
	  $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

# HAND-OFF
# The top's abstract and timing models, each corner in a session of its own,
# and the files that chip integration takes.
TOP_VIEW_OPENROAD = env VIEW_DB=$(TOP)/7_eco.odb VIEW_FOLDER=$(TOP)/views VIEW_PLATFORM=$(TOP)/platform.tcl \
  VIEW_NAME=escallonia_gt VIEW_SDC=$(TOP_FLOW)/func.sdc VIEW_SPEF=$(TOP)/7_eco.spef \
  VIEW_MACRO_LIBS=$(abspath $(TILE))/views/gt_tile_@CORNER@.lib \
  $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit

.PHONY: top-views do-top-views handoff
top-views: top-eco
	mkdir -p $(TOP)/views
	$(RUN_STAGE) -n views -d $(TOP)/views \
	  -o $(TOP)/views/escallonia_gt.lef -o $(TOP)/views/escallonia_gt_ss.lib -o $(TOP)/views/escallonia_gt_ff.lib \
	  $(addprefix -i ,$(TOP)/7_eco.odb $(TOP)/7_eco.spef $(TOP)/platform.tcl $(TOP_FLOW)/func.sdc \
	    flow/scripts/views.tcl $(TILE_VIEW_FILES)) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(MAKE) --no-print-directory do-top-views

do-top-views:
	VIEW=lef $(TOP_VIEW_OPENROAD) flow/scripts/views.tcl
	VIEW=ss $(TOP_VIEW_OPENROAD) flow/scripts/views.tcl
	VIEW=ff $(TOP_VIEW_OPENROAD) flow/scripts/views.tcl

# HAND-OFF CONSTRAINTS
# The flow's SDCs take their port budgets from the sign-off command's own
# script, which the chip team does not have. Each mode's SDC is therefore
# read on the level's final database with its parasitics at SS and written
# back as plain SDC, its delays counting from the register that
# at_mean_arrival chose there.
HANDOFF_SDC = $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl

.PHONY: tile-handoff-sdc do-tile-handoff-sdc top-handoff-sdc do-top-handoff-sdc
tile-handoff-sdc: tile-eco
	mkdir -p $(TILE)/views
	$(RUN_STAGE) -n constraints -d $(TILE)/views -o $(TILE)/views/gt_tile_func.sdc -o $(TILE)/views/gt_tile_shift.sdc \
	  $(addprefix -i ,$(TILE)/7_eco.odb $(TILE)/7_eco.spef $(TILE)/platform.tcl $(TILE_FLOW)/func.sdc $(TILE_FLOW)/shift.sdc \
	    flow/scripts/handoff_sdc.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(MAKE) --no-print-directory do-tile-handoff-sdc

do-tile-handoff-sdc:
	for mode in func shift; do \
	  env SDC_DB=$(TILE)/7_eco.odb SDC_SPEF=$(TILE)/7_eco.spef SDC_PLATFORM=$(TILE)/platform.tcl \
	    SDC_IN=$(TILE_FLOW)/$$mode.sdc SDC_OUT=$(TILE)/views/gt_tile_$$mode.sdc $(HANDOFF_SDC) || exit 1; \
	done

# The tile's slow view comes from the top's platform settings.
top-handoff-sdc: top-eco
	mkdir -p $(TOP)/views
	$(RUN_STAGE) -n constraints -d $(TOP)/views -o $(TOP)/views/escallonia_gt_func.sdc -o $(TOP)/views/escallonia_gt_shift.sdc \
	  $(addprefix -i ,$(TOP)/7_eco.odb $(TOP)/7_eco.spef $(TOP)/platform.tcl $(TOP_FLOW)/func.sdc $(TOP_FLOW)/shift.sdc \
	    $(TILE_VIEWS)/gt_tile_ss.lib flow/scripts/handoff_sdc.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(MAKE) --no-print-directory do-top-handoff-sdc

do-top-handoff-sdc:
	for mode in func shift; do \
	  env SDC_DB=$(TOP)/7_eco.odb SDC_SPEF=$(TOP)/7_eco.spef SDC_PLATFORM=$(TOP)/platform.tcl \
	    SDC_IN=$(TOP_FLOW)/$$mode.sdc SDC_OUT=$(TOP)/views/escallonia_gt_$$mode.sdc $(HANDOFF_SDC) || exit 1; \
	done

HANDOFF := build/handoff
ABSTRACT_CHECK    = $(OPENROAD) -no_init -no_splash -exit flow/scripts/abstract_check.tcl
HANDOFF_SDC_CHECK = $(PYTHON_EXE) flow/scripts/handoff_sdc_check.py
# The hand-off folder of a release, checked once it is written:
# $(call handoff_files,FOLDER,TOP STEM,TOP VIEWS,TILE STEM,TILE VIEWS),
# where a stem is a final database's path without its extension.
define handoff_files
rm -rf $(1)
	mkdir -p $(1)/escallonia_gt $(1)/gt_tile
	cp $(2).gds $(1)/escallonia_gt/escallonia_gt.gds
	cp $(2).v $(1)/escallonia_gt/escallonia_gt.v
	cp $(2).spef $(1)/escallonia_gt/escallonia_gt.spef
	cp $(3)/escallonia_gt.lef $(3)/escallonia_gt_ss.lib $(3)/escallonia_gt_ff.lib $(1)/escallonia_gt/
	cp $(3)/escallonia_gt_func.sdc $(3)/escallonia_gt_shift.sdc $(1)/escallonia_gt/
	cp $(4).gds $(1)/gt_tile/gt_tile.gds
	cp $(4).v $(1)/gt_tile/gt_tile.v
	cp $(4).spef $(1)/gt_tile/gt_tile.spef
	cp $(5)/gt_tile.lef $(5)/gt_tile_ss.lib $(5)/gt_tile_ff.lib $(1)/gt_tile/
	cp $(5)/gt_tile_func.sdc $(5)/gt_tile_shift.sdc $(1)/gt_tile/
	ls -l $(1)/*
	$(HANDOFF_SDC_CHECK) $(1)
	env CHECK_LEF=$(1)/escallonia_gt/escallonia_gt.lef CHECK_DB=$(2).odb $(ABSTRACT_CHECK)
endef

handoff: top-gds top-views tile-views top-handoff-sdc tile-handoff-sdc
	$(call handoff_files,$(HANDOFF),$(TOP)/7_eco,$(TOP)/views,$(TILE)/7_eco,$(TILE)/views)

# HAND-OFF CHECKS
# The top's abstract must leave the PLL hole free on M1 to M7, held to the
# keep-out of the final database. The hand-off's SDCs must be plain SDC with
# both modes of each level. Each check is shown failing on a spoiled copy.
TOP_ABSTRACT_LEF   ?= $(TOP)/views/escallonia_gt.lef
TOP_ABSTRACT_DB    ?= $(TOP)/7_eco.odb
TOP_ABSTRACT_FAIL  ?= $(TOP)/abstract_fail
HANDOFF_CHECK      ?= $(HANDOFF)
HANDOFF_CHECK_FAIL ?= build/handoff_sdc_fail

.PHONY: top-abstract-check top-abstract-check-fail handoff-sdc-check handoff-sdc-check-fail
top-abstract-check:
	env CHECK_LEF=$(TOP_ABSTRACT_LEF) CHECK_DB=$(TOP_ABSTRACT_DB) $(ABSTRACT_CHECK)

# A copy with an M4 obstruction over the whole block must fail.
top-abstract-check-fail:
	rm -rf $(TOP_ABSTRACT_FAIL)
	mkdir -p $(TOP_ABSTRACT_FAIL)
	perl -pe 'if (/^\s*SIZE (\S+) BY (\S+) ;/) { ($$width, $$height) = ($$1, $$2) } s/^(\s*)OBS\s*$$/$$1OBS\n$$1  LAYER M4 ;\n$$1    RECT  0 0 $$width $$height ;\n/' \
	  $(TOP_ABSTRACT_LEF) > $(TOP_ABSTRACT_FAIL)/escallonia_gt.lef
	if env CHECK_LEF=$(TOP_ABSTRACT_FAIL)/escallonia_gt.lef CHECK_DB=$(TOP_ABSTRACT_DB) $(ABSTRACT_CHECK) \
	    > $(TOP_ABSTRACT_FAIL)/check.log 2>&1; then \
	  echo "abstract_check passed an abstract with M4 over the PLL hole" >&2; exit 1; \
	fi
	grep -E '^FAIL  no obstruction on M1\.\.M7 over the PLL hole .*: M4 \(0\.000, 0\.000\) to ' $(TOP_ABSTRACT_FAIL)/check.log

handoff-sdc-check:
	$(HANDOFF_SDC_CHECK) $(HANDOFF_CHECK)

# A copy of the hand-off's SDCs in which the tile's shift mode sources the
# sign-off command's script must fail.
handoff-sdc-check-fail:
	rm -rf $(HANDOFF_CHECK_FAIL)
	mkdir -p $(HANDOFF_CHECK_FAIL)
	cd $(HANDOFF_CHECK) && find . -name '*.sdc' -exec cp --parents {} $(abspath $(HANDOFF_CHECK_FAIL)) \;
	sed -i '1i source /opt/signoff/sdc.tcl' $(HANDOFF_CHECK_FAIL)/gt_tile/gt_tile_shift.sdc
	if $(HANDOFF_SDC_CHECK) $(HANDOFF_CHECK_FAIL) > $(HANDOFF_CHECK_FAIL)/check.log 2>&1; then \
	  echo "handoff_sdc_check passed an SDC that sources a file" >&2; exit 1; \
	fi
	grep -F "FAIL  gt_tile/gt_tile_shift.sdc line 1: sources a file (source /opt/signoff/sdc.tcl)" $(HANDOFF_CHECK_FAIL)/check.log

# MODEL CHECK
# The tile's Liberty views against flat timing of the top with every tile's
# netlist and parasitics, worst paths into and out of the tiles, and the
# top's views against the routed top at its ports. The flat path lists are
# kept between runs while the sign-off layouts stay as they are.
MODEL_CHECK       := build/model_check
MODEL_CHECK_TOP   ?= build/signoff/escallonia_gt
MODEL_CHECK_TILE  ?= build/signoff/gt_tile
MODEL_CHECK_VIEWS ?= $(TILE)/views

.PHONY: model-check model-check-fail
# Every check runs, and the target fails at the end if any of them failed.
model-check:
	status=0; \
	scripts/model_check.sh -k -t $(MODEL_CHECK_TOP) -b $(MODEL_CHECK_TILE) -c SS \
	  -l $(MODEL_CHECK_VIEWS)/gt_tile_ss.lib -o $(MODEL_CHECK) || status=1; \
	scripts/model_check.sh -k -t $(MODEL_CHECK_TOP) -b $(MODEL_CHECK_TILE) -c FF \
	  -l $(MODEL_CHECK_VIEWS)/gt_tile_ff.lib -o $(MODEL_CHECK) || status=1; \
	scripts/model_check.sh -B $(TOP)/7_eco.odb -x $(MODEL_CHECK_VIEWS)/gt_tile_ss.lib -c SS \
	  -l $(TOP)/views/escallonia_gt_ss.lib -o $(MODEL_CHECK)/top || status=1; \
	scripts/model_check.sh -B $(TOP)/7_eco.odb -x $(MODEL_CHECK_VIEWS)/gt_tile_ff.lib -c FF \
	  -l $(TOP)/views/escallonia_gt_ff.lib -o $(MODEL_CHECK)/top || status=1; \
	exit $$status

# The fast view with its early output arcs taken out, which times hold on
# the tile outputs from the latest path, must fail.
model-check-fail:
	mkdir -p $(MODEL_CHECK)/fail
	perl -0pe 's/^( *)timing\(\) \{\n\1  related_pin : "[^"]+";\n\1  timing_type : rising_edge;\n\1  when : "![^"]+";\n.*?^\1\}\n//gms' \
	  $(MODEL_CHECK_VIEWS)/gt_tile_ff.lib > $(MODEL_CHECK)/fail/gt_tile_ff_late.lib
	if grep -q 'when : "!' $(MODEL_CHECK)/fail/gt_tile_ff_late.lib; then echo "early arcs left in the bad view" >&2; exit 1; fi
	cp -p $(MODEL_CHECK)/paths_FF.tsv $(MODEL_CHECK)/fail/ 2>/dev/null || true
	if scripts/model_check.sh -k -t $(MODEL_CHECK_TOP) -b $(MODEL_CHECK_TILE) -c FF \
	    -l $(MODEL_CHECK)/fail/gt_tile_ff_late.lib -o $(MODEL_CHECK)/fail; then \
	  echo "model_check passed a view without early arcs" >&2; exit 1; \
	fi
	grep -q "paths out of bounds" $(MODEL_CHECK)/fail/table_FF.txt
	echo "model-check-fail: the view without early arcs fails as it must"
