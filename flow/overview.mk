# Overview pictures of the routed levels: partitions, macros and placed-cell density, no routing.
# The inputs and outputs can be set on the command line, for example
# make top-overview TOP_OVERVIEW_ODB=old/6_final.odb TOP_OVERVIEW_PNG=/tmp/top.png

TOP_OVERVIEW_ODB ?= $(CURDIR)/build/dpe_top/results/asap7/dpe_top/base/6_final.odb
TOP_OVERVIEW_PNG ?= $(CURDIR)/build/dpe_top/dpe_top_overview.png
PATH_OVERVIEW_ODB ?= $(CURDIR)/build/dpe_path/results/asap7/dpe_path/base/6_final.odb
PATH_OVERVIEW_PNG ?= $(CURDIR)/build/dpe_path/dpe_path_overview.png
OVERVIEW_IMAGE = openroad -no_init -no_splash -exit -threads 1 -python $(CURDIR)/flow/overview_image.py

.PHONY: top-overview path-overview

top-overview:
	$(OVERVIEW_IMAGE) --odb $(TOP_OVERVIEW_ODB) --png $(TOP_OVERVIEW_PNG)

path-overview:
	$(OVERVIEW_IMAGE) --odb $(PATH_OVERVIEW_ODB) --png $(PATH_OVERVIEW_PNG)
