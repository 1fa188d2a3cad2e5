# dpe_top flow on ORFS: top-views, top-synth to top-final, top-timing, top-check, top-image

FLOW_HOME ?= /opt/orfs/flow
TOP_CORES ?= 4
TOP_WORK = $(CURDIR)/build/dpe_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/dpe_top/base
TOP_VIEWS = $(TOP_WORK)/views
# The partition's views: those of the routed partition (path-views), or,
# with TOP_PARTITION_DB naming a placed partition database, views written
# from it (the early check in continuous integration).
TOP_PARTITION_DB ?=
TOP_PARTITION_VIEWS = $(CURDIR)/build/dpe_path/views

# The platform sets DONT_USE_CELLS and MAKE_TRACKS itself, so only the command line overrides them.
# DFFHQx4 has no scan twin; the ICG cells stay usable because the RTL instantiates them.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dpe_top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  MAKE_TRACKS=$(CURDIR)/flow/common/make_tracks.tcl

.PHONY: top-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-timing top-clock-groups top-check top-image top-clean

# Partition views, one corner a session. The routed partition's libraries
# are copied, and its abstract gets the top's obstructions (M1 to M5 closed,
# M6 open on every third track); a placed database gets views of its own.
ifeq ($(TOP_PARTITION_DB),)
$(TOP_VIEWS)/dpe_path.lef: $(TOP_PARTITION_VIEWS)/dpe_path.lef flow/dpe_top/partition_abstract.py
	mkdir -p $(TOP_VIEWS)
	for corner in slow fast typical; do \
	  cp $(TOP_PARTITION_VIEWS)/dpe_path_$$corner.lib $(TOP_VIEWS)/dpe_path_$$corner.lib || exit 1; \
	done
	cp $(TOP_PARTITION_VIEWS)/dpe_path.lef $(TOP_VIEWS)/dpe_path_written.lef
	python3 flow/dpe_top/partition_abstract.py reserve \
	  --lef $(TOP_VIEWS)/dpe_path_written.lef --out $@
else
$(TOP_VIEWS)/dpe_path.lef: $(TOP_PARTITION_DB) flow/dpe_top/partition_views.tcl flow/dpe_top/partition_abstract.py
	mkdir -p $(TOP_VIEWS)
	for corner in slow fast typical; do \
	  PARTITION_DB=$(TOP_PARTITION_DB) VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit -threads $(TOP_CORES) flow/dpe_top/partition_views.tcl \
	    > $(TOP_VIEWS)/dpe_path_$$corner.log || exit 1; \
	done
	python3 flow/dpe_top/partition_abstract.py reserve \
	  --lef $(TOP_VIEWS)/dpe_path_written.lef --out $@
endif

# the routed partition and its views, when the top asks for them first
$(TOP_PARTITION_VIEWS)/dpe_path.lef:
	$(MAKE) --no-print-directory path-final path-views

top-views: $(TOP_VIEWS)/dpe_path.lef

top-synth: top-views
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

# Global route alone, to judge congestion and timing before detailed routing
top-grt: top-cts
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb

top-route: top-grt
	$(TOP_ORFS) route

# 6_final.odb, its extracted SPEF and netlist, and the GDS. The flow's own
# stream-out writes every shape of a partition's cells twice, so the GDS is
# streamed again from the final DEF, each cell's shapes once.
TOP_KIT = $(FLOW_HOME)/platforms/asap7
TOP_LOGS = $(TOP_WORK)/logs/asap7/dpe_top/base
TOP_PARTITION_GDS = $(CURDIR)/build/dpe_path/results/asap7/dpe_path/base/6_final.gds

top-final: top-route
	$(TOP_ORFS) finish
	python3 flow/dpe_top/stream_out.py --def $(TOP_RESULTS)/6_final.def --out $(TOP_RESULTS)/6_final.gds --top dpe_top \
	  --tech $(TOP_KIT)/KLayout/asap7.lyt --lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,--lef $(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --lef $(TOP_KIT)/lef/fakeram_256x64.lef \
	  --lef $(TOP_VIEWS)/dpe_path.lef $(foreach vt,L R SL,--library-gds $(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --partition-gds $(TOP_PARTITION_GDS) --allow-empty 'fakeram.*' > $(TOP_LOGS)/6_stream_out.log 2>&1 \
	  || { tail -5 $(TOP_LOGS)/6_stream_out.log; exit 1; }
	@grep "^STREAM_OUT" $(TOP_LOGS)/6_stream_out.log

# Layout picture of the final top
top-image:
	klayout -zz -rd gds=$(TOP_RESULTS)/6_final.gds -rd png=$(TOP_WORK)/dpe_top.png \
	  -r flow/dpe_path/layout_image.py

# Setup of a stage's database under the functional constraints: make top-timing TOP_STAGE=4_cts
TOP_STAGE ?= 3_place
top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dpe_top/timing_report.tcl RUN_LOG_NAME_STEM=$(TOP_STAGE)_timing \
	  TIMING_STAGE=$(TOP_STAGE)

# Clock arrival by hub branch against the partitions' own trees: make top-clock-groups TOP_STAGE=4_cts
top-clock-groups:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dpe_top/clock_groups.tcl RUN_LOG_NAME_STEM=$(TOP_STAGE)_clock_groups \
	  TIMING_STAGE=$(TOP_STAGE)

top-check: top-place
	openroad -no_init -exit -python scripts/check_floorplan.py \
	  --level dpe_top --odb $(TOP_RESULTS)/3_place.odb --config flow/dpe_top/config.mk

# The top's own views from its final database, one session each: the
# abstract, with the supply pins on the M9 straps, and at each corner a
# Liberty view and its early companion for hold. Every input is a variable,
# e.g. TOP_FINAL_DIR=DIR TOP_OWN_VIEWS=DIR.
TOP_FINAL_DIR ?= $(TOP_RESULTS)
TOP_OWN_VIEWS ?= $(TOP_WORK)/own_views
TOP_VIEW_PARTITION ?= $(TOP_VIEWS)
TOP_VIEW_SDC ?= constraints/dpe_top_func.sdc
TOP_VIEW_EXCEPTIONS ?= constraints/dpe_top_views.sdc
TOP_VIEW_SESSION = TOP_VIEW_DIR=$(TOP_OWN_VIEWS) TOP_VIEW_ODB=$(TOP_FINAL_DIR)/6_final.odb \
  TOP_VIEW_SPEF=$(TOP_FINAL_DIR)/6_final.spef TOP_VIEW_SDC=$(TOP_VIEW_SDC) \
  TOP_VIEW_EXCEPTIONS=$(TOP_VIEW_EXCEPTIONS) TOP_VIEW_PARTITION=$(TOP_VIEW_PARTITION) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -no_splash -exit -threads $(TOP_CORES) flow/dpe_top/top_views.tcl

.PHONY: top-own-views
top-own-views:
	@for input in $(TOP_FINAL_DIR)/6_final.odb $(TOP_FINAL_DIR)/6_final.spef \
	    $(foreach view,slow fast typical,$(TOP_VIEW_PARTITION)/dpe_path_$(view).lib); do \
	  test -s $$input || { echo "top-own-views: no $$input"; exit 1; }; \
	done
	mkdir -p $(TOP_OWN_VIEWS)
	for view in abstract slow fast typical; do \
	  TOP_VIEW=$$view $(TOP_VIEW_SESSION) > $(TOP_OWN_VIEWS)/$$view.log 2>&1 \
	    || { tail -5 $(TOP_OWN_VIEWS)/$$view.log; exit 1; }; \
	  grep "FLW-08" $(TOP_OWN_VIEWS)/$$view.log; \
	done
	sha256sum $(TOP_FINAL_DIR)/6_final.odb $(TOP_FINAL_DIR)/6_final.spef \
	  $(foreach view,slow fast typical,$(TOP_VIEW_PARTITION)/dpe_path_$(view).lib) > $(TOP_OWN_VIEWS)/inputs.sha256

top-clean:
	rm -rf $(TOP_WORK)
