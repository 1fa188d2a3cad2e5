# Project checks on the final layouts beyond the sign-off command
#
# make check-NAME LEVEL=dpe_path or dpe_top

LEVEL ?= dpe_path
OWNCHECK_THREADS ?= 4
OWNCHECK_RESULTS = $(CURDIR)/build/$(LEVEL)/results/asap7/$(LEVEL)/base
ODB ?= $(OWNCHECK_RESULTS)/6_final.odb
NETLIST ?= $(OWNCHECK_RESULTS)/6_final.v
SPEF ?= $(OWNCHECK_RESULTS)/6_final.spef
CHAINS ?= $(OWNCHECK_RESULTS)/scan_chains.txt

# the partition, as the top and flat timing see it
PARTITION_RESULTS = $(CURDIR)/build/dpe_path/results/asap7/dpe_path/base
PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
PARTITION_SPEF ?= $(PARTITION_RESULTS)/6_final.spef
PARTITION_CHAINS ?= $(PARTITION_RESULTS)/scan_chains.txt
PARTITION_VIEWS ?= $(CURDIR)/build/dpe_top/views
IR_REPORTS ?= dpe_path=$(CURDIR)/build/signoff/dpe_path/report.json dpe_top=$(CURDIR)/build/signoff/dpe_top/report.json

ifeq ($(LEVEL),dpe_top)
OWNCHECK_PARTITION = --partition dpe_path
OWNCHECK_VIEWS = --block-lib SS=$(PARTITION_VIEWS)/dpe_path_slow.lib --block-lib FF=$(PARTITION_VIEWS)/dpe_path_fast.lib
OWNCHECK_SCAN_BLOCK = --block-netlist $(PARTITION_NETLIST) --block-chains $(PARTITION_CHAINS)
endif

OWNCHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OWNCHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(OWNCHECK_THREADS) -python
OWNCHECK_LEVEL_CHECKS = trunk_report clock_slew floorplan_figures scan_shift

.PHONY: check-own check-trunk_report check-clock_slew check-floorplan_figures check-scan_shift check-flat_timing

check-trunk_report:
	$(OWNCHECK_OPENROAD) scripts/checks/trunk_report.py --level $(LEVEL) --odb $(ODB) $(OWNCHECK_PARTITION)

# An empty SPEF= takes the parasitics from the database's own routing.
check-clock_slew:
	python3 scripts/checks/clock_slew.py --level $(LEVEL) --odb $(ODB) $(if $(SPEF),--spef $(SPEF)) \
	  $(OWNCHECK_VIEWS) --threads $(OWNCHECK_THREADS)

check-floorplan_figures:
	$(OWNCHECK_OPENROAD) scripts/checks/floorplan_figures.py --level $(LEVEL) --odb $(ODB) $(OWNCHECK_PARTITION) \
	  $(foreach report,$(IR_REPORTS),--ir-report $(report))

check-scan_shift:
	python3 scripts/checks/scan_shift.py --level $(LEVEL) --netlist $(NETLIST) --chains $(CHAINS) $(OWNCHECK_SCAN_BLOCK)

# The top with every partition copy flat, so LEVEL, NETLIST and SPEF name the top.
check-flat_timing:
	@test "$(LEVEL)" = dpe_top || { echo "FLAT_TIMING FAIL: it runs with LEVEL=dpe_top, not $(LEVEL)"; exit 1; }
	python3 scripts/checks/flat_timing.py --netlist $(NETLIST) --block-netlist $(PARTITION_NETLIST) \
	  --spef $(SPEF) --block-spef $(PARTITION_SPEF) --odb $(ODB) $(OWNCHECK_VIEWS) --threads $(OWNCHECK_THREADS)

# The four-state run of the RTL, every check at both levels, each run to its end, then one verdict.
check-own:
	@failed=""; \
	$(OWNCHECK_MAKE) xcheck || failed="$$failed xcheck"; \
	for level in dpe_path dpe_top; do \
	  for check in $(OWNCHECK_LEVEL_CHECKS); do \
	    $(OWNCHECK_MAKE) check-$$check LEVEL=$$level || failed="$$failed $$check/$$level"; \
	  done; \
	done; \
	$(OWNCHECK_MAKE) check-flat_timing LEVEL=dpe_top || failed="$$failed flat_timing"; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"
