# Hand-off views of both levels from the routed databases and sign-off's report: make handoff
# Every input can point elsewhere, e.g. HANDOFF_PATH_WORK=DIR HANDOFF_TOP_WORK=DIR HANDOFF_OUT=DIR.

HANDOFF_PATH_WORK ?= $(CURDIR)/build/dpe_path
HANDOFF_TOP_WORK ?= $(CURDIR)/build/dpe_top
HANDOFF_PATH_SIGNOFF ?= $(CURDIR)/build/signoff/dpe_path
HANDOFF_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/dpe_top
HANDOFF_TOP_VIEWS ?= $(CURDIR)/build/dpe_top/own_views
HANDOFF_OUT ?= $(CURDIR)/build/handoff
HANDOFF_RUN ?=
HANDOFF_JOBS ?= 4

HANDOFF = python3 flow/handoff/handoff.py --path-work $(HANDOFF_PATH_WORK) --top-work $(HANDOFF_TOP_WORK) \
  --path-signoff $(HANDOFF_PATH_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) --top-views $(HANDOFF_TOP_VIEWS) \
  --out $(HANDOFF_OUT) --run '$(HANDOFF_RUN)' --jobs $(HANDOFF_JOBS)
HANDOFF_PYTHON = openroad -no_init -no_splash -exit -threads 1 -python
HANDOFF_LOGS = $(HANDOFF_OUT)/work
HANDOFF_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
handoff_trunk = $(HANDOFF_PYTHON) scripts/checks/trunk_report.py --level $(1) \
  --odb $(2)/results/asap7/$(1)/base/6_final.odb $(3) > $(HANDOFF_OUT)/$(1)/$(1)_trunk.rpt 2>&1; \
  grep -q "^layer  *trunk um" $(HANDOFF_OUT)/$(1)/$(1)_trunk.rpt && \
  grep -E "^TRUNK (PASS|FAIL) $(1):" $(HANDOFF_OUT)/$(1)/$(1)_trunk.rpt || { tail -5 $(HANDOFF_OUT)/$(1)/$(1)_trunk.rpt; exit 1; }

# The folder is emptied first, and only when an earlier hand-off marked it.
handoff: top-own-views
	@test ! -e $(HANDOFF_OUT) -o -e $(HANDOFF_OUT)/.handoff || \
	  { echo "HANDOFF FAIL: $(HANDOFF_OUT) exists and is no hand-off folder"; exit 1; }
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT) && touch $(HANDOFF_OUT)/.handoff

# copies: abstracts, Liberty views, GDS, parasitics, source constraints
	$(HANDOFF) stage

# netlists and each mode's constraints at each corner, from the final databases
	$(HANDOFF) write

# netlists, parasitics and constraints read back in sta against sign-off's worst slacks
	$(HANDOFF) check

# the top's own timing views against its netlist and parasitics, port by port at each corner
	$(HANDOFF) views > $(HANDOFF_LOGS)/views.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/views.log; exit $$status

# abstracts against their GDS, and the partitions inside the top's GDS
	$(HANDOFF_PYTHON) flow/handoff/check_layout.py abstract --tech-lef $(HANDOFF_KIT_LEF)/asap7_tech_1x_201209.lef \
	  --lef $(HANDOFF_OUT)/dpe_path/dpe_path.lef --gds $(HANDOFF_OUT)/dpe_path/dpe_path.gds --cell dpe_path \
	  $(foreach view,slow fast typical,--lib $(HANDOFF_OUT)/dpe_path/dpe_path_$(view).lib) \
	  > $(HANDOFF_LOGS)/abstract.log 2>&1 || { tail -8 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	@grep -E "^HANDOFF_ABSTRACT" $(HANDOFF_LOGS)/abstract.log
	$(HANDOFF_PYTHON) flow/handoff/check_layout.py abstract --tech-lef $(HANDOFF_KIT_LEF)/asap7_tech_1x_201209.lef \
	  --lef $(HANDOFF_OUT)/dpe_top/dpe_top.lef --gds $(HANDOFF_OUT)/dpe_top/dpe_top.gds --cell dpe_top \
	  $(foreach view,slow fast typical,--lib $(HANDOFF_OUT)/dpe_top/dpe_top_$(view).lib \
	    --lib $(HANDOFF_OUT)/dpe_top/dpe_top_$(view)_early.lib) \
	  --supply-layer M9 $(foreach layer,1 2 3 4 5 6 7 8 9,--obstructed M$(layer)) \
	  > $(HANDOFF_LOGS)/top_abstract.log 2>&1 || { tail -8 $(HANDOFF_LOGS)/top_abstract.log; exit 1; }
	@grep -E "^HANDOFF_ABSTRACT" $(HANDOFF_LOGS)/top_abstract.log
	$(HANDOFF_PYTHON) flow/handoff/check_layout.py merged --top dpe_top --top-gds $(HANDOFF_OUT)/dpe_top/dpe_top.gds \
	  --cell dpe_path --partition-gds $(HANDOFF_OUT)/dpe_path/dpe_path.gds --empty fakeram_256x64 \
	  $(foreach vt,L R SL,--library-gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --copies $$(grep -c "^ *dpe_path " $(HANDOFF_OUT)/dpe_top/dpe_top.v) \
	  > $(HANDOFF_LOGS)/merged.log 2>&1 || { tail -8 $(HANDOFF_LOGS)/merged.log; exit 1; }
	@grep -E "^(note|HANDOFF_MERGED)" $(HANDOFF_LOGS)/merged.log

# Clock-trunk reports. Each is handed off with its verdict, and only one
# that stops before its table and verdict stops the hand-off.
	$(call handoff_trunk,dpe_path,$(HANDOFF_PATH_WORK))
	$(call handoff_trunk,dpe_top,$(HANDOFF_TOP_WORK),--partition dpe_path)

	$(HANDOFF) manifest
