# FUNCTIONAL ECO ON RELEASE 1.1: LEG QUALITY CUT (RELEASE 1.2)
# Release 1.1's RTL, bench, flow scripts and make signoff stay as they are.
# The change to the RTL and the benches is a set of patches in eco/, applied
# in name order to a copy of rtl/ and tb/ under build/eco/src.
ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src
eco-src:
	$(if $(ECO_PATCHES),,$(error no patch in eco/))
	rm -rf $(ECO_SRC).tmp
	mkdir -p $(ECO_SRC).tmp
	cp -r rtl tb $(ECO_SRC).tmp/
	for p in $(ECO_PATCHES); do \
	  echo "applying $$p"; \
	  patch -d $(ECO_SRC).tmp -p1 --fuzz=0 --no-backup-if-mismatch -s < $$p || exit 1; \
	done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).tmp $(ECO_SRC)

# TILE
# The patched RTL is synthesised as release 1.1's tile is, for the proof of
# the splice (files.synth of the ECO's sign-off). Only the new logic goes
# into the routed tile.
ECO_TILE      := $(ECO)/gt_tile
ECO_TILE_ORFS := $(ECO_TILE)/orfs
ECO_TILE_RTL   = $(shell flow/scripts/rtl_files.sh $(ECO_SRC)/rtl gt_tile)
ECO_TILE_LAYERS := M2-M6
# The tile's layout stages run at a pinned thread count, so that a run
# repeats exactly; it is part of each stage's settings.
ECO_THREADS ?= 12

ECO_TILE_ORFS_ARGS = -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_TILE_ORFS) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)' \
  VERILOG_FILES='$(abspath $(ECO_TILE_RTL))'

.PHONY: eco-tile-synth do-eco-tile-synth
eco-tile-synth: eco-src
	$(RUN_STAGE) -n 1_synth -d $(ECO_TILE) -o $(ECO_TILE)/1_synth.v \
	  $(addprefix -i ,$(ECO_TILE_RTL) $(TILE_FLOW)/config.mk $(TILE_FLOW)/func.sdc) \
	  -v 'DONT_USE_CELLS=$(TILE_DONT_USE)' -v 'FLOW_HOME=$(FLOW_HOME)' \
	  -v '$(shell $(YOSYS) -V)' \
	  -- $(MAKE) --no-print-directory do-eco-tile-synth

do-eco-tile-synth:
	rm -rf $(ECO_TILE_ORFS)
	$(MAKE) $(ECO_TILE_ORFS_ARGS) synth
	cp $(ECO_TILE_ORFS)/results/asap7/gt_tile/base/1_2_yosys.v $(ECO_TILE)/1_synth.v
	cp $(ECO_TILE_ORFS)/reports/asap7/gt_tile/base/synth_stat.txt $(ECO_TILE)/1_synth_stat.txt

# The added logic, mapped onto the kit's LVT cells (without the bars of the
# tile's DONT_USE_CELLS) from uncompressed copies of the slow Liberty files.
.PHONY: eco-tile-glue do-eco-tile-glue
eco-tile-glue: tile-synth
	$(RUN_STAGE) -n glue -d $(ECO_TILE) -o $(ECO_TILE)/glue.json \
	  $(addprefix -i ,eco/tile/gt_tile_qual_glue.sv eco/tile/glue_synth.tcl $(TILE)/platform.tcl) \
	  -v 'DONT_USE_CELLS=$(TILE_DONT_USE)' -v '$(shell $(YOSYS) -V)' \
	  -- $(MAKE) --no-print-directory do-eco-tile-glue

do-eco-tile-glue:
	rm -rf $(ECO_TILE)/glue_libs
	mkdir -p $(ECO_TILE)/glue_libs
	for lib in $$(sed -n 's/^set LIB_FILES {\(.*\)}/\1/p' $(TILE)/platform.tcl); do \
	  case $$lib in *_LVT_*) ;; *) continue ;; esac; \
	  case $$lib in *_SEQ_*) continue ;; esac; \
	  zcat -f $$lib > $(ECO_TILE)/glue_libs/$$(basename $$lib .gz); \
	done
	env TMPDIR=/tmp GLUE_LIBS="$$(ls $(CURDIR)/$(ECO_TILE)/glue_libs/*.lib | tr '\n' ' ')" \
	  GLUE_DONT_USE='$(TILE_DONT_USE)' GLUE_OUT=$(ECO_TILE)/glue.json \
	  $(YOSYS) -c eco/tile/glue_synth.tcl > $(ECO_TILE)/logs/glue.log

# The splice on release 1.1's routed tile (tile-gds's database). Its routing
# sessions, and the timing rounds', keep the new wires inside release 1.1's
# tile abstract (eco/tile/bands.tcl), whose LEF is release 1.1's view.
ECO_BANDS_LEF := $(TILE)/views/gt_tile.lef

.PHONY: eco-tile-splice
eco-tile-splice: eco-tile-glue tile-eco tile-views
	$(RUN_STAGE) -n 8_splice -d $(ECO_TILE) \
	  -o $(ECO_TILE)/8_splice.odb -o $(ECO_TILE)/8_splice.def -o $(ECO_TILE)/8_splice.v -o $(ECO_TILE)/8_splice.spef \
	  $(addprefix -i ,$(TILE)/7_eco.odb $(ECO_TILE)/glue.json $(TILE)/platform.tcl eco/tile/splice.tcl \
	    eco/tile/reroute_round.tcl eco/tile/router_log.tcl eco/tile/scan_ends.tcl eco/tile/results.tcl \
	    eco/tile/bands.tcl $(ECO_BANDS_LEF) $(TOP_FLOW)/reroute.tcl) \
	  -v '$(OPENROAD_VERSION)' -v 'layers $(ECO_TILE_LAYERS)' -v 'threads $(ECO_THREADS)' \
	  -- env SPLICE_FROM=$(TILE)/7_eco.odb SPLICE_GLUE=$(ECO_TILE)/glue.json SPLICE_OUT=$(ECO_TILE) \
	    SPLICE_TO=8_splice SPLICE_PLATFORM=$(TILE)/platform.tcl SPLICE_LAYERS=$(ECO_TILE_LAYERS) \
	    ROUTER_LOG=$(ECO_TILE)/logs/8_splice_route.log BANDS_LEF=$(ECO_BANDS_LEF) \
	    $(OPENROAD) -threads $(ECO_THREADS) -no_init -no_splash -exit eco/tile/splice.tcl

# Timing repairs on the spliced tile (eco/tile/eco.tcl), under release 1.2's
# tile constraints: release 1.1's with the ports' minimum delays from release
# 1.1's flat timing (eco/tile/func.sdc, written by make eco-tile-sdc).
ECO_TILE_SDC ?= eco/tile/func.sdc

# Two rounds, as the top's ECO has (7_eco_1, 7_eco), each with 3 ps of hold
# margin. The first repairs the spliced tile; its new nets are timed by
# wire-load models until they are routed. In the first complete build it
# repaired to no margin, and once routed its nets lost up to 1.7 ps of hold
# (+0.2 ps repaired, -1.5 ps after the route: the new flop access_data[28]
# into the scan input of u_math.pt_carry[17]) and left 9 pins up to 2.3 ps
# over the slew limit. The second runs on the first's extracted parasitics.
# Both keep release 1.1's cells as release 1.1 has them
# (eco/tile/keep_places.tcl): in the second complete build the first
# round's sizing for slew moved two of them, which frozen placement
# refused.
ECO_TILE_ECO = env ECO_BUILD=$(ECO_TILE) ECO_PLATFORM=$(TILE)/platform.tcl \
  ECO_SDC=$(ECO_TILE_SDC) ECO_SLOW_LIBS= ECO_FAST_LIBS= ECO_DONT_USE='$(TILE_DONT_USE)' \
  ECO_LAYERS=$(ECO_TILE_LAYERS) ECO_SETUP_MARGIN=0 BANDS_LEF=$(ECO_BANDS_LEF) \
  $(OPENROAD) -threads $(ECO_THREADS) -no_init -no_splash -exit
ECO_TILE_ECO_INPUTS = $(TILE_STAGE_INPUTS) $(ECO_TILE_SDC) flow/scripts/eco.tcl flow/scripts/port_buffers.tcl \
  eco/tile/eco.tcl eco/tile/reroute_round.tcl eco/tile/router_log.tcl eco/tile/results.tcl $(TOP_FLOW)/reroute.tcl \
  eco/tile/bands.tcl $(ECO_BANDS_LEF) eco/tile/keep_places.tcl $(TILE)/7_eco.def
ECO_TILE_ECO_SETTINGS = -v 'DONT_USE_CELLS=$(TILE_DONT_USE)' -v '$(OPENROAD_VERSION)' -v 'layers $(ECO_TILE_LAYERS)' \
  -v 'threads $(ECO_THREADS)'

.PHONY: eco-tile-eco-1 eco-tile-eco
eco-tile-eco-1: eco-tile-splice
	$(RUN_STAGE) -n 9_eco_1 -d $(ECO_TILE) \
	  -o $(ECO_TILE)/9_eco_1.odb -o $(ECO_TILE)/9_eco_1.def -o $(ECO_TILE)/9_eco_1.v -o $(ECO_TILE)/9_eco_1.spef \
	  $(addprefix -i ,$(ECO_TILE)/8_splice.odb $(ECO_TILE)/8_splice.spef $(ECO_TILE)/8_splice.v $(ECO_TILE_ECO_INPUTS)) \
	  $(ECO_TILE_ECO_SETTINGS) -v 'hold margin 3' \
	  -- env ECO_FROM=8_splice ECO_TO=9_eco_1 ECO_HOLD_MARGIN=3 ECO_KEEP_DEF=$(TILE)/7_eco.def \
	    ROUTER_LOG=$(ECO_TILE)/logs/9_eco_1_route.log $(ECO_TILE_ECO) eco/tile/eco.tcl

eco-tile-eco: eco-tile-eco-1
	$(RUN_STAGE) -n 9_eco -d $(ECO_TILE) \
	  -o $(ECO_TILE)/9_eco.odb -o $(ECO_TILE)/9_eco.def -o $(ECO_TILE)/9_eco.v -o $(ECO_TILE)/9_eco.spef \
	  $(addprefix -i ,$(ECO_TILE)/9_eco_1.odb $(ECO_TILE)/9_eco_1.spef $(ECO_TILE)/9_eco_1.v $(ECO_TILE_ECO_INPUTS)) \
	  $(ECO_TILE_ECO_SETTINGS) -v 'hold margin 3' -v 'release 1.1 places kept' \
	  -- env ECO_FROM=9_eco_1 ECO_TO=9_eco ECO_HOLD_MARGIN=3 ECO_KEEP_DEF=$(TILE)/7_eco.def \
	    ROUTER_LOG=$(ECO_TILE)/logs/9_eco_route.log $(ECO_TILE_ECO) eco/tile/eco.tcl

# The platform's stream-out, in the ECO synthesis's results folder.
.PHONY: eco-tile-gds do-eco-tile-gds
eco-tile-gds: eco-tile-eco eco-tile-synth
	$(RUN_STAGE) -n 9_gds -d $(ECO_TILE) -o $(ECO_TILE)/9_eco.gds \
	  $(addprefix -i ,$(ECO_TILE)/9_eco.def) -v '$(shell klayout -v)' \
	  -- $(MAKE) --no-print-directory do-eco-tile-gds

do-eco-tile-gds:
	cp $(ECO_TILE)/9_eco.def $(ECO_TILE_ORFS)/results/asap7/gt_tile/base/6_final.def
	$(MAKE) $(ECO_TILE_ORFS_ARGS) do-gds
	cp $(ECO_TILE_ORFS)/results/asap7/gt_tile/base/6_final.gds $(ECO_TILE)/9_eco.gds

# The tile's views for the top, each in a session of its own.
ECO_TILE_VIEW_OPENROAD = env VIEW_DB=$(ECO_TILE)/9_eco.odb VIEW_FOLDER=$(ECO_TILE)/views VIEW_PLATFORM=$(TILE)/platform.tcl \
  VIEW_NAME=gt_tile VIEW_SDC=$(ECO_TILE_SDC) VIEW_SPEF=$(ECO_TILE)/9_eco.spef VIEW_CLOCK_DRIVER=$(TILE_CLOCK_LEAF) \
  $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit

.PHONY: eco-tile-views do-eco-tile-views
eco-tile-views: eco-tile-eco
	mkdir -p $(ECO_TILE)/views
	$(RUN_STAGE) -n views -d $(ECO_TILE)/views \
	  -o $(ECO_TILE)/views/gt_tile.lef -o $(ECO_TILE)/views/gt_tile_ss.lib -o $(ECO_TILE)/views/gt_tile_tt.lib \
	  -o $(ECO_TILE)/views/gt_tile_ff.lib \
	  $(addprefix -i ,$(ECO_TILE)/9_eco.odb $(ECO_TILE)/9_eco.spef $(TILE)/platform.tcl $(ECO_TILE_SDC) flow/scripts/views.tcl) \
	  -v '$(OPENROAD_VERSION)' -v 'sta $(STA_VERSION)' -v 'clock driver $(TILE_CLOCK_LEAF)' \
	  -- $(MAKE) --no-print-directory do-eco-tile-views

do-eco-tile-views:
	for view in lef ss tt ff; do VIEW=$$view $(ECO_TILE_VIEW_OPENROAD) flow/scripts/views.tcl || exit 1; done

# TILE PORT CONSTRAINTS FROM RELEASE 1.1'S FLAT TIMING
# Release 1.1's sign-off parasitics of both levels, flat timing at FF in both
# modes with the worst slack beyond every tile pin, and from them the tile's
# constraints for release 1.2 (eco/tile/port_delays.tcl). eco/tile/func.sdc
# is committed; make eco-tile-sdc writes it again, and the ECO's stages read
# the committed file.
ECO_R11          := $(ECO)/release_1_1
ECO_PORT_TARGET    := 5
ECO_PORT_ALLOWANCE := 5

.PHONY: eco-r11-flat eco-tile-sdc
eco-r11-flat:
	signoff run signoff/gt_tile.toml --only parasitics --out $(ECO_R11)/gt_tile
	signoff run signoff/escallonia_gt.toml --only parasitics --out $(ECO_R11)/escallonia_gt
	env FLAT_PORT_SLACKS=1 scripts/flat_timing.sh -t $(ECO_R11)/escallonia_gt -b $(ECO_R11)/gt_tile \
	  -o $(ECO_R11)/flat -m "func shift" -c FF -j 2

eco-tile-sdc: eco-r11-flat
	env PORT_TILE_NETLIST=$(ECO_R11)/gt_tile/layout/final.v PORT_TILE_SPEF=$(ECO_R11)/gt_tile/parasitics/FF.spef \
	  PORT_PLATFORM=$(TILE)/platform.tcl PORT_SDC=$(TILE_FLOW)/func.sdc \
	  PORT_FLAT_SLACKS="$(ECO_R11)/flat/port_slacks_func_FF.txt $(ECO_R11)/flat/port_slacks_shift_FF.txt" \
	  PORT_TARGET=$(ECO_PORT_TARGET) PORT_ALLOWANCE=$(ECO_PORT_ALLOWANCE) \
  PORT_REQUIRED='cfg_wdata[28] cfg_wdata[29] cfg_wdata[30] cfg_wdata[31]' \
	  PORT_OUT=eco/tile/func.sdc PORT_TABLE=eco/tile/port_delays.txt \
	  sta -no_init -no_splash -exit eco/tile/port_delays.tcl

# FLAT HOLD BEFORE THE VIEWS GO TO THE TOP
# The ECO's tile in release 1.1's top, flat at FF in both modes, held to the
# boundary target (5 ps of hold slack on every path across a tile boundary):
# what the tile's own repairs give before the top takes its views.
ECO_TILE_FLAT := $(ECO)/tile_flat
.PHONY: eco-tile-flat
eco-tile-flat:
	test -f $(ECO_R11)/escallonia_gt/parasitics/FF.spef || \
	  signoff run signoff/escallonia_gt.toml --only parasitics --out $(ECO_R11)/escallonia_gt
	signoff run signoff/gt_tile_eco.toml --only parasitics --out $(ECO_TILE_FLAT)/gt_tile
	env FLAT_BOUNDARY_HOLD_TARGET=$(ECO_HOLD_TARGET) scripts/flat_timing.sh -t $(ECO_R11)/escallonia_gt \
	  -b $(ECO_TILE_FLAT)/gt_tile -o $(ECO_TILE_FLAT)/flat -m "func shift" -c FF -j 2

# TOP
# Release 1.1's routed top takes the new tiles: their views and GDS. The
# top's RTL is unchanged but for the tile's sources, which its synthesis
# reads as a black box; the patched RTL is synthesised for the proof all the
# same (files.synth).
ECO_TOP        := $(ECO)/escallonia_gt
ECO_TOP_ORFS   := $(ECO_TOP)/orfs
ECO_TOP_SYNTH  := $(ECO_TOP_ORFS)/results/asap7/escallonia_gt/base
ECO_TOP_RTL     = $(shell flow/scripts/rtl_files.sh $(ECO_SRC)/rtl escallonia_gt)
ECO_TILE_VIEWS := $(ECO_TILE)/views
ECO_TILE_VIEW_FILES = $(ECO_TILE_VIEWS)/gt_tile.lef $(ECO_TILE_VIEWS)/gt_tile_ss.lib $(ECO_TILE_VIEWS)/gt_tile_ff.lib

ECO_TOP_ORFS_ARGS = -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_TOP_ORFS) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TILE_VIEWS=$(abspath $(ECO_TILE_VIEWS)) VERILOG_FILES='$(abspath $(ECO_TOP_RTL))'

.PHONY: eco-top-synth do-eco-top-synth
eco-top-synth: eco-src eco-tile-views
	$(RUN_STAGE) -n 1_synth -d $(ECO_TOP) -o $(ECO_TOP)/1_synth.v \
	  $(addprefix -i ,$(ECO_TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc $(ECO_TILE_VIEW_FILES)) \
	  -v 'DONT_USE_CELLS=$(TOP_DONT_USE)' -v 'FLOW_HOME=$(FLOW_HOME)' -v '$(shell $(YOSYS) -V)' \
	  -- $(MAKE) --no-print-directory do-eco-top-synth

do-eco-top-synth:
	rm -rf $(ECO_TOP_ORFS)
	$(MAKE) $(ECO_TOP_ORFS_ARGS) $(CURDIR)/$(ECO_TOP_SYNTH)/1_2_yosys.v
	perl -0pe 's/\bgt_tile\s+#\((?:[^()]|\([^()]*\))*\)\s*/gt_tile /g' $(ECO_TOP_SYNTH)/1_2_yosys.v > $(ECO_TOP)/1_synth.v
	if grep -q 'gt_tile #' $(ECO_TOP)/1_synth.v; then echo "tile parameters left in the netlist" >&2; exit 1; fi

# Release 1.1's routed top (top-eco's results) is the start of the round,
# read from its DEF with the ECO's tile abstract (eco/top/start.tcl); its
# netlist and parasitics are release 1.1's, since the top's own cells and
# wires are the same.
.PHONY: eco-top-start
eco-top-start: top-eco eco-tile-views eco-tile-abstract
	$(RUN_STAGE) -n 8_start -d $(ECO_TOP) \
	  -o $(ECO_TOP)/8_start.odb -o $(ECO_TOP)/8_start.v -o $(ECO_TOP)/8_start.spef \
	  $(addprefix -i ,$(TOP)/7_eco.def $(TOP)/7_eco.v $(TOP)/7_eco.spef $(TOP)/platform.tcl \
	    $(ECO_TILE_VIEWS)/gt_tile.lef eco/top/start.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- bash -c 'set -e; cp $(TOP)/platform.tcl $(ECO_TOP)/; for f in v spef; do cp $(TOP)/7_eco.$$f $(ECO_TOP)/8_start.$$f; done; \
	    env START_PLATFORM=$(TOP)/platform.tcl START_TILE_LEF=$(ECO_TILE_VIEWS)/gt_tile.lef START_DEF=$(TOP)/7_eco.def \
	    START_DB=$(ECO_TOP)/8_start.odb $(OPENROAD) -no_init -no_splash -exit eco/top/start.tcl'

# A timing round of the top with the new tile views, only where a hold or
# slew miss is left (flow/escallonia_gt/eco.tcl with ECO_WHEN_FAILING): it
# may add and size buffers; no cell of release 1.1 moves or is removed.
ECO_TOP_ENV = env ECO_BUILD=$(ECO_TOP) TOP_FLOW=$(TOP_FLOW) ECO_PLATFORM=$(TOP)/platform.tcl ECO_SDC=$(TOP_FLOW)/repair.sdc \
  ECO_SLOW_LIBS=$(abspath $(ECO_TILE_VIEWS))/gt_tile_ss.lib ECO_FAST_LIBS=$(abspath $(ECO_TILE_VIEWS))/gt_tile_ff.lib \
  ECO_DONT_USE='$(TOP_DONT_USE)' ECO_LAYERS=M2-M7 ECO_SETUP_MARGIN=10 ECO_SLEW_MARGIN=10 ECO_MAX_BUFFER_PERCENT=10

.PHONY: eco-top-eco
eco-top-eco: eco-top-start eco-tile-views
	$(RUN_STAGE) -n 9_eco -d $(ECO_TOP) -o $(ECO_TOP)/9_eco.odb -o $(ECO_TOP)/9_eco.def -o $(ECO_TOP)/9_eco.v -o $(ECO_TOP)/9_eco.spef \
	  $(addprefix -i ,$(ECO_TOP)/8_start.odb $(ECO_TOP)/8_start.spef $(ECO_TOP)/8_start.v $(TOP_STAGE_INPUTS) $(ECO_TILE_VIEW_FILES) \
	    $(TOP_FLOW)/eco.tcl flow/scripts/eco.tcl flow/scripts/port_buffers.tcl $(TOP_FLOW)/reroute.tcl $(TOP_FLOW)/reroute_round.tcl) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(ECO_TOP_ENV) ECO_FROM=8_start ECO_TO=9_eco ECO_HOLD_MARGIN=10 ECO_WHEN_FAILING=1 \
	    $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit $(TOP_FLOW)/eco.tcl

# The platform's stream-out with the new tile's GDS merged in.
.PHONY: eco-top-gds do-eco-top-gds
eco-top-gds: eco-top-eco eco-top-synth eco-tile-gds
	$(RUN_STAGE) -n 9_gds -d $(ECO_TOP) -o $(ECO_TOP)/9_eco.gds \
	  $(addprefix -i ,$(ECO_TOP)/9_eco.def $(ECO_TILE)/9_eco.gds) -v '$(shell klayout -v)' \
	  -- $(MAKE) --no-print-directory do-eco-top-gds

do-eco-top-gds:
	cp $(ECO_TOP)/9_eco.def $(ECO_TOP_SYNTH)/6_final.def
	$(MAKE) $(ECO_TOP_ORFS_ARGS) ADDITIONAL_GDS=$(abspath $(ECO_TILE))/9_eco.gds do-gds
	cp $(ECO_TOP_SYNTH)/6_final.gds $(ECO_TOP)/9_eco.gds

# The top's abstract and timing models, each corner in a session of its own.
ECO_TOP_VIEW_OPENROAD = env VIEW_DB=$(ECO_TOP)/9_eco.odb VIEW_FOLDER=$(ECO_TOP)/views VIEW_PLATFORM=$(TOP)/platform.tcl \
  VIEW_NAME=escallonia_gt VIEW_SDC=$(TOP_FLOW)/func.sdc VIEW_SPEF=$(ECO_TOP)/9_eco.spef \
  VIEW_MACRO_LIBS=$(abspath $(ECO_TILE_VIEWS))/gt_tile_@CORNER@.lib \
  $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit

.PHONY: eco-top-views do-eco-top-views
eco-top-views: eco-top-eco
	mkdir -p $(ECO_TOP)/views
	$(RUN_STAGE) -n views -d $(ECO_TOP)/views \
	  -o $(ECO_TOP)/views/escallonia_gt.lef -o $(ECO_TOP)/views/escallonia_gt_ss.lib -o $(ECO_TOP)/views/escallonia_gt_ff.lib \
	  $(addprefix -i ,$(ECO_TOP)/9_eco.odb $(ECO_TOP)/9_eco.spef $(TOP)/platform.tcl $(TOP_FLOW)/func.sdc \
	    flow/scripts/views.tcl $(ECO_TILE_VIEW_FILES)) \
	  -v '$(OPENROAD_VERSION)' \
	  -- $(MAKE) --no-print-directory do-eco-top-views

do-eco-top-views:
	for view in lef ss ff; do VIEW=$$view $(ECO_TOP_VIEW_OPENROAD) flow/scripts/views.tcl || exit 1; done

# HAND-OFF OF RELEASE 1.2
ECO_HANDOFF := $(ECO)/handoff
.PHONY: eco-handoff
eco-handoff: eco-top-gds eco-top-views eco-tile-views eco-tile-gds
	$(call handoff_files,$(ECO_HANDOFF),$(ECO_TOP)/9_eco,$(ECO_TOP)/views,$(ECO_TILE)/9_eco,$(ECO_TILE_VIEWS),$(ECO_TILE_SDC))

# THE WHOLE CHANGE
# From a clean checkout: the patch, the tile's ECO on release 1.1's tile,
# its GDS and views, the top's ECO on release 1.1's top with the new views,
# its GDS and the hand-off views. Release 1.1's tile is made in a make run
# of its own first, because the top's view step names the tile's database
# when make starts (top.mk). Then release 1.1's top and the tile's ECO run
# side by side (two jobs: the top's stages one after another, the tile's
# ECO stages beside them), and the top's ECO follows.
.PHONY: eco-quality-cut eco-tile-all
eco-tile-all: eco-tile-views eco-tile-gds eco-tile-chains

eco-quality-cut:
	$(MAKE) --no-print-directory tile-gds
	$(MAKE) --no-print-directory -j2 top-eco eco-tile-all
	$(MAKE) --no-print-directory eco-handoff

# PROJECT CHECKS ON RELEASE 1.2
# The checks of the final levels (Makefile) on the ECO's databases and
# sign-off outputs, each shown failing on a bad input as release 1.1's are.
# Flat timing also asks for 5 ps of hold slack at FF on every path across a
# tile boundary, and the netlist latency runs release 1.2's workload, whose
# conditions carry quality cuts.
ECO_SIGNOFF_TOP  := build/signoff/escallonia_gt_eco
ECO_SIGNOFF_TILE := build/signoff/gt_tile_eco
ECO_HOLD_TARGET  := 5

.PHONY: eco-flat-timing eco-netlist-latency eco-netlist-latency-fail eco-tile-scan eco-tile-scan-fail \
  eco-top-scan eco-top-scan-fail eco-four-state eco-four-state-fail eco-tile-clock eco-top-clock \
  eco-model-check eco-final-check
eco-flat-timing:
	env FLAT_BOUNDARY_HOLD_TARGET=$(ECO_HOLD_TARGET) scripts/flat_timing.sh -t $(ECO_SIGNOFF_TOP) -b $(ECO_SIGNOFF_TILE) \
	  -o $(ECO)/flat_timing -j $(FLAT_JOBS)

eco-netlist-latency:
	scripts/netlist_latency.sh --top $(ECO_TOP)/9_eco.v --tile $(ECO_TILE)/9_eco.v --bench $(ECO_SRC)/tb \
	  --case eco/cases/workload --out $(ECO)/latency_work/netlist

eco-netlist-latency-fail:
	mkdir -p $(ECO)/latency_work
	if scripts/netlist_latency.sh --broken-tile --top $(ECO_TOP)/9_eco.v --tile $(ECO_TILE)/9_eco.v --bench $(ECO_SRC)/tb \
	    --case eco/cases/workload --out $(ECO)/latency_work/broken_tile > $(ECO)/latency_work/broken_tile.log; then \
	  echo "netlist_latency.sh passed a broken tile" >&2; exit 1; \
	fi
	grep -F "words differ from the model" $(ECO)/latency_work/broken_tile.log

eco-tile-scan:
	scripts/scan_flush.sh tile --netlist $(ECO_TILE)/9_eco.v --chains $(ECO_TILE)/reports/scan_chains.txt \
	  --threads $(NUM_CORES) --out $(ECO_TILE)/scan_flush

eco-tile-scan-fail:
	if scripts/scan_flush.sh tile --netlist $(ECO_TILE)/9_eco.v --chains $(ECO_TILE)/reports/scan_chains.txt \
	    --threads $(NUM_CORES) --break 2 --out $(ECO_TILE)/scan_flush_fail > $(ECO_TILE)/scan_flush_fail.log 2>&1; then \
	  echo "scan_flush passed a tile with a flop bypassed in chain 2" >&2; exit 1; \
	fi
	grep -E '^chain 2  .*  FAIL \(length differs\)$$' $(ECO_TILE)/scan_flush_fail.log

eco-top-scan:
	scripts/scan_flush.sh top --netlist $(ECO_TOP)/9_eco.v --chains $(TOP)/reports/scan_chains.txt \
	  --tile-netlist $(ECO_TILE)/9_eco.v --tile-chains $(ECO_TILE)/reports/scan_chains.txt \
	  --threads $(NUM_CORES) --out $(ECO_TOP)/scan_flush

eco-top-scan-fail:
	if scripts/scan_flush.sh top --netlist $(ECO_TOP)/9_eco.v --chains $(TOP)/reports/scan_chains.txt \
	    --tile-netlist $(ECO_TILE)/9_eco.v --tile-chains $(ECO_TILE)/reports/scan_chains.txt \
	    --threads $(NUM_CORES) --break 5 --out $(ECO_TOP)/scan_flush_fail > $(ECO_TOP)/scan_flush_fail.log 2>&1; then \
	  echo "scan_flush passed a top with a flop bypassed in chain 5" >&2; exit 1; \
	fi
	grep -E '^chain 5  .*  FAIL \(length differs\)$$' $(ECO_TOP)/scan_flush_fail.log

eco-four-state: eco-src
	scripts/four_state.sh --design designs/escallonia_gt_eco.json --bench $(ECO_SRC)/tb --out $(ECO)/four_state

eco-four-state-fail: eco-src
	if scripts/four_state.sh --design designs/escallonia_gt_eco.json --bench $(ECO_SRC)/tb --out $(ECO)/four_state_fail \
	    --early-release core > $(ECO)/four_state_fail.log 2>&1; then \
	  echo "four_state.sh passed an early core reset release" >&2; exit 1; \
	fi
	grep -F "alg_valid unknown" $(ECO)/four_state_fail.log

# The ECO's tile abstract offers the top no less room than release 1.1's
# (eco/tile/abstract_within.py): the top's ECO starts only on one that does.
# The bad input is the new abstract with every obstruction grown by 0.18 um
# at its lower edge, as the first complete build's grew.
.PHONY: eco-tile-abstract eco-tile-abstract-fail
eco-tile-abstract: eco-tile-views
	eco/tile/abstract_within.py $(ECO_TILE_VIEWS)/gt_tile.lef $(ECO_BANDS_LEF)

eco-tile-abstract-fail:
	mkdir -p $(ECO)/abstract_fail
	eco/tile/abstract_within.py --grow 0.18 $(ECO_TILE_VIEWS)/gt_tile.lef $(ECO)/abstract_fail/gt_tile.lef
	if eco/tile/abstract_within.py $(ECO)/abstract_fail/gt_tile.lef $(ECO_BANDS_LEF); then \
	  echo "abstract_within.py passed an abstract that grew" >&2; exit 1; \
	fi

eco-tile-clock:
	env CLOCK_DB=$(ECO_TILE)/9_eco.odb CLOCK_SPEF=$(ECO_TILE)/9_eco.spef CLOCK_PLATFORM=$(TILE)/platform.tcl $(CLOCK_REPORT)

eco-top-clock:
	status=0; \
	for corner in SS TT FF; do \
	  env CLOCK_DB=$(ECO_TOP)/9_eco.odb CLOCK_SPEF=$(ECO_TOP)/9_eco.spef CLOCK_PLATFORM=$(TOP)/platform.tcl \
	    CLOCK_CORNER=$$corner CLOCK_MAX_MACRO_SPREAD=25 $(CLOCK_REPORT) || status=1; \
	done; \
	exit $$status

eco-model-check:
	status=0; \
	scripts/model_check.sh -t $(ECO_SIGNOFF_TOP) -b $(ECO_SIGNOFF_TILE) -c SS \
	  -l $(ECO_TILE_VIEWS)/gt_tile_ss.lib -o $(ECO)/model_check || status=1; \
	scripts/model_check.sh -t $(ECO_SIGNOFF_TOP) -b $(ECO_SIGNOFF_TILE) -c FF \
	  -l $(ECO_TILE_VIEWS)/gt_tile_ff.lib -o $(ECO)/model_check || status=1; \
	scripts/model_check.sh -B $(ECO_TOP)/9_eco.odb -x $(ECO_TILE_VIEWS)/gt_tile_ss.lib -c SS \
	  -l $(ECO_TOP)/views/escallonia_gt_ss.lib -o $(ECO)/model_check/top || status=1; \
	scripts/model_check.sh -B $(ECO_TOP)/9_eco.odb -x $(ECO_TILE_VIEWS)/gt_tile_ff.lib -c FF \
	  -l $(ECO_TOP)/views/escallonia_gt_ff.lib -o $(ECO)/model_check/top || status=1; \
	exit $$status

eco-final-check:
	env CHECK_DB=$(ECO_TILE)/9_eco.odb $(TILE_CHECK)
	env CHECK_DB=$(ECO_TOP)/9_eco.odb TILE_BUILD=$(ECO_TILE) TILE_FLOW=$(TILE_FLOW) \
	  $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

# The spliced tile's chains as the layout holds them, for the scan shift
# check (eco/tile/chains.tcl).
.PHONY: eco-tile-chains
eco-tile-chains: eco-tile-eco
	$(RUN_STAGE) -n chains -d $(ECO_TILE) -o $(ECO_TILE)/reports/scan_chains.txt \
	  $(addprefix -i ,$(ECO_TILE)/9_eco.odb eco/tile/chains.tcl eco/tile/scan_ends.tcl) -v '$(OPENROAD_VERSION)' \
	  -- env CHAINS_DB=$(ECO_TILE)/9_eco.odb CHAINS_REPORT=$(ECO_TILE)/reports/scan_chains.txt \
	    $(OPENROAD) -no_init -no_splash -exit eco/tile/chains.tcl

# SIGN-OFF OF RELEASE 1.2
# Both levels' ECOs, signoff run at both levels and every project check on
# the results (scripts/signoff_eco.sh). It takes hours and runs outside CI.
.PHONY: signoff-eco
signoff-eco:
	NUM_CORES=$(NUM_CORES) scripts/signoff_eco.sh

# PICTURES
# Release 1.2's pictures from the ECO's databases (make pictures).
# The cells that the ECO added to the tile (instances of the ECO's tile that
# release 1.1's tile lacks, fill left out) are drawn in their own colour.
ECO_NAMES = env NAMES_DB=$(1) NAMES_OUT=$(2) $(OPENROAD) -no_init -no_splash -exit eco/tile/instance_names.tcl
.PHONY: eco-pictures
eco-pictures:
	mkdir -p build/pictures
	$(call ECO_NAMES,$(TILE)/7_eco.odb,build/pictures/gt_tile-1.1-names.txt)
	$(call ECO_NAMES,$(ECO_TILE)/9_eco.odb,build/pictures/gt_tile-1.2-names.txt)
	LC_ALL=C comm -13 build/pictures/gt_tile-1.1-names.txt build/pictures/gt_tile-1.2-names.txt > build/pictures/gt_tile-1.2-added.txt
	test -s build/pictures/gt_tile-1.2-added.txt
	$(MAKE) --no-print-directory pictures PICTURE_TILE_DB=$(ECO_TILE)/9_eco.odb PICTURE_TOP_DB=$(ECO_TOP)/9_eco.odb \
	  PICTURE_NAME=1.2 PICTURE_TILE_MARK=build/pictures/gt_tile-1.2-added.txt
