# Functional ECO of release 1.1 on run r17-clean's top: top-eco-synth, top-eco-patch, top-eco, top-eco-final
#
# Since release 1.2 the top is laid out from rtl/ again, and this stage is part of neither
# the Makefile nor continuous integration. It runs at commit d64dfaf (release 1.1), where
# the Makefile includes it and flow/dpe_top/config.mk builds the base layout (variant base)
# from the RTL of release 1.0, with each file in flow/dpe_top/base standing in for its
# namesake in rtl/. The eco variant synthesises rtl/ as it is, and the ECO stage takes the
# base's routed database to that netlist without placing or routing anything else again.

ECO_RESULTS = $(TOP_WORK)/results/asap7/dpe_top/eco
ECO_REPORTS = $(TOP_WORK)/reports/asap7/dpe_top/eco
ECO_LOGS = $(TOP_WORK)/logs/asap7/dpe_top/eco
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco
PARTITION_GDS = $(CURDIR)/build/dpe_path/results/asap7/dpe_path/base/6_final.gds
ECO_KIT = $(FLOW_HOME)/platforms/asap7

.PHONY: top-eco-synth top-eco-patch top-eco top-eco-final

top-eco-synth: top-views
	$(TOP_ECO_ORFS) synth

# the changed registers' fan-in cones, as odb edits on the base
$(ECO_RESULTS)/eco_edits.tcl: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
    flow/dpe_top/eco_patch.py
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	openroad -no_init -no_splash -exit -python flow/dpe_top/eco_patch.py --odb $(TOP_RESULTS)/6_final.odb \
	  --base-netlist $(TOP_RESULTS)/1_2_yosys.v --netlist $(ECO_RESULTS)/1_2_yosys.v \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --tcl $@ --report $(ECO_REPORTS)/eco_patch.json \
	  > $(ECO_LOGS)/eco_patch.log 2>&1 || { tail -5 $(ECO_LOGS)/eco_patch.log; exit 1; }
	@grep "^eco: [0-9]* cells" $(ECO_LOGS)/eco_patch.log

$(ECO_RESULTS)/1_2_yosys.v:
	$(MAKE) --no-print-directory top-eco-synth

# the base layout, when the ECO asks for it first
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/1_2_yosys.v:
	$(MAKE) --no-print-directory top-final

top-eco-patch: $(ECO_RESULTS)/eco_edits.tcl

# One routing pass: the nets of FLAGS routed from a DEF with every other net held, then spliced
eco_route_pass = openroad -no_init -no_splash -exit -python flow/dpe_top/eco_route.py hold --odb $(2) $(3) \
	  --out $(ECO_RESULTS)/5_eco_held_$(1).def > $(ECO_LOGS)/5_eco_hold_$(1).log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/5_eco_hold_$(1).log; exit 1; }; \
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dpe_top/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route_$(1) \
	  ECO_HELD_DEF=$(ECO_RESULTS)/5_eco_held_$(1).def ECO_SCRATCH=$(ECO_RESULTS)/5_eco_scratch_$(1).odb \
	  ECO_ROUTE_DRC=$(ECO_REPORTS)/5_eco_route_$(1)_drc.rpt || exit 1; \
	openroad -no_init -no_splash -exit -python flow/dpe_top/eco_route.py splice --odb $(2) \
	  --scratch $(ECO_RESULTS)/5_eco_scratch_$(1).odb --drc-report $(ECO_REPORTS)/5_eco_route_$(1)_drc.rpt \
	  --out $(ECO_RESULTS)/5_eco_route_$(1).odb > $(ECO_LOGS)/5_eco_splice_$(1).log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/5_eco_splice_$(1).log; exit 1; }; \
	grep "^ECO_ROUTE" $(ECO_LOGS)/5_eco_splice_$(1).log

# placement of the new cells, routing of the touched nets, supply pins
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_edits.tcl flow/dpe_top/eco.tcl flow/dpe_top/supply_pins.tcl \
    flow/dpe_top/eco_route.py flow/dpe_top/eco_route.tcl flow/dpe_top/eco_fill.tcl \
    flow/dpe_top/eco_free_nets.txt flow/dpe_top/eco_fix_nets.txt
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dpe_top/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_EDITS=$(ECO_RESULTS)/eco_edits.tcl
	$(call eco_route_pass,1,$(ECO_RESULTS)/5_eco_place.odb,--patch $(ECO_REPORTS)/eco_patch.json \
	  --free flow/dpe_top/eco_free_nets.txt)
	$(call eco_route_pass,2,$(ECO_RESULTS)/5_eco_route_1.odb,--patch $(ECO_REPORTS)/eco_patch.json \
	  --listed-only --free flow/dpe_top/eco_fix_nets.txt)
	cp $(ECO_RESULTS)/5_eco_route_2.odb $(ECO_RESULTS)/5_eco_route.odb
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dpe_top/eco_fill.tcl RUN_LOG_NAME_STEM=5_eco_fill

top-eco: $(ECO_RESULTS)/6_1_fill.odb

# final report (database, netlist, parasitics) and the GDS, each cell's shapes once
top-eco-final: top-eco
	$(TOP_ECO_ORFS) do-6_report
	python3 flow/dpe_top/stream_out.py --def $(ECO_RESULTS)/6_final.def --out $(ECO_RESULTS)/6_final.gds --top dpe_top \
	  --tech $(ECO_KIT)/KLayout/asap7.lyt --lef $(ECO_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,--lef $(ECO_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --lef $(ECO_KIT)/lef/fakeram_256x64.lef \
	  --lef $(TOP_VIEWS)/dpe_path.lef $(foreach vt,L R SL,--library-gds $(ECO_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --partition-gds $(PARTITION_GDS) --allow-empty 'fakeram.*' > $(ECO_LOGS)/6_stream_out.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/6_stream_out.log; exit 1; }
	@grep "^STREAM_OUT" $(ECO_LOGS)/6_stream_out.log
