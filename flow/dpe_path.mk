# dpe_path partition flow on ORFS
#
# path-synth to path-final, path-views, path-gpl-check, path-timing,
# path-vt, path-image.

FLOW_HOME ?= /opt/orfs/flow
PATH_CORES ?= 8
PATH_WORK = $(CURDIR)/build/dpe_path
PATH_RESULTS = $(PATH_WORK)/results/asap7/dpe_path/base
PATH_LOGS = $(PATH_WORK)/logs/asap7/dpe_path/base

# The platform sets DONT_USE_CELLS and MAKE_TRACKS itself, so only the command line overrides them.
# DFFHQx4 has no scan twin; the ICG cells stay usable because the RTL instantiates them.
PATH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
PATH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dpe_path/config.mk \
  WORK_HOME=$(PATH_WORK) \
  NUM_CORES=$(PATH_CORES) \
  DONT_USE_CELLS='$(PATH_DONT_USE)' \
  MAKE_TRACKS=$(CURDIR)/flow/common/make_tracks.tcl

PATH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PATH_SLOW_LIBS = $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(PATH_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*))) \
  $(PATH_LIB_DIR)/fakeram_256x64.lib
PATH_CHECK = CHECK_ODB=$(PATH_RESULTS)/3_3_place_gp.odb CHECK_LIBS='$(PATH_SLOW_LIBS)' \
  openroad -no_init -no_splash -threads $(PATH_CORES) -exit flow/common/gpl_check.tcl

.PHONY: path-synth path-floorplan path-gpl path-place path-cts path-grt path-route path-route-check path-final \
  path-filled-check path-views path-image path-gpl-check path-timing path-vt path-clean

path-synth:
	$(PATH_ORFS) synth

path-floorplan:
	$(PATH_ORFS) floorplan

path-gpl:
	$(PATH_ORFS) $(PATH_RESULTS)/3_3_place_gp.odb

path-place:
	$(PATH_ORFS) place

path-cts:
	$(PATH_ORFS) cts

# Global route alone, to judge congestion and timing before detailed routing
path-grt:
	$(PATH_ORFS) $(PATH_RESULTS)/5_1_grt.odb

path-route:
	$(PATH_ORFS) route

# Routed database: free M6 tracks, antennas, router markers, wire length by layer
PATH_ROUTED ?= 6_final
path-route-check:
	CHECK_ODB=$(PATH_RESULTS)/$(PATH_ROUTED).odb CHECK_DRC_REPORT=$(PATH_WORK)/reports/asap7/dpe_path/base/5_route_drc.rpt \
	  openroad -no_init -no_splash -threads $(PATH_CORES) -exit flow/dpe_path/route_check.tcl

# Setup and slew at the slow corner with the open M6 tracks filled and M7 above
path-filled-check: $(PATH_RESULTS)/6_final.odb
	$(PATH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dpe_path/filled_tracks.tcl RUN_LOG_NAME_STEM=6_final_filled

# 6_final.odb, its extracted SPEF and netlist, and the GDS
path-final:
	$(PATH_ORFS) finish

# Abstract and one Liberty view a corner, each corner in a session of its own
PATH_VIEWS = $(PATH_WORK)/views
path-views: $(PATH_RESULTS)/6_final.odb
	@mkdir -p $(PATH_VIEWS)
	for corner in slow fast typical; do \
	  $(PATH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dpe_path/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(PATH_VIEWS) || exit 1; \
	done

# Layout picture of the final partition
path-image: $(PATH_RESULTS)/6_final.gds
	klayout -zz -rd gds=$(PATH_RESULTS)/6_final.gds -rd png=$(PATH_WORK)/dpe_path.png \
	  -r flow/dpe_path/layout_image.py

# Each mode's constraints against the globally placed database, the layout with the first.
# Shift holds the clock gates open by case analysis, through which OpenSTA passes no rising edge,
# so its unconstrained endpoints are left to signoff's early run.
path-gpl-check: path-gpl
	@mkdir -p $(PATH_WORK)/check
	@CHECK_SDC=constraints/dpe_path_func.sdc CHECK_LAYOUT=1 CHECK_ENDPOINTS=1 $(PATH_CHECK) > $(PATH_WORK)/check/gpl_func.log 2>&1; \
	  status=$$?; grep -E "^CHECK" $(PATH_WORK)/check/gpl_func.log; exit $$status
	@CHECK_SDC=constraints/dpe_path_shift.sdc CHECK_LAYOUT=0 CHECK_ENDPOINTS=0 $(PATH_CHECK) > $(PATH_WORK)/check/gpl_shift.log 2>&1; \
	  status=$$?; grep -E "^CHECK" $(PATH_WORK)/check/gpl_shift.log; exit $$status

# Setup and hold of a stage's database under the committed constraints: make path-timing PATH_STAGE=4_cts
PATH_STAGE ?= 3_place
path-timing:
	$(PATH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dpe_path/timing_report.tcl RUN_LOG_NAME_STEM=$(PATH_STAGE)_timing \
	  TIMING_STAGE=$(PATH_STAGE)

# Vt shares of the synthesized netlist and the placed database
path-vt:
	tclsh flow/common/vt_share.tcl $(PATH_RESULTS)/1_2_yosys.v
	VT_DESIGN=$(PATH_RESULTS)/3_place.odb openroad -no_init -no_splash -exit flow/common/vt_share.tcl

path-clean:
	rm -rf $(PATH_WORK)
