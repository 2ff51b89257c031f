# Hand-off views of the routed database
VIEWS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(VIEWS)/..)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
THREADS ?= 4

FLOW_BUILD ?= $(ROOT)/build/flow
VIEWS_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_GDS ?= $(FLOW_BUILD)/6_final.gds
VIEWS_OUT ?= $(ROOT)/build/views
# Names the run behind the database in the generated documents, e.g. "third pass, commit 4e37588"
VIEWS_RUN ?=
# ECO additions to the functional constraints, paths from the project root (e.g. eco/crossings.sdc)
FUNC_SDC_EXTRA ?=
LOGS = $(VIEWS_OUT)/logs
CORNERS = slow typ fast
MODES = func shift
export KIT ROOT VIEWS VIEWS_DB VIEWS_OUT VIEWS_RUN FUNC_SDC_EXTRA

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all docs

OPENROAD = cd $(ROOT) && openroad -no_init -threads $(THREADS) -exit
PYROAD = cd $(ROOT) && openroad -python -no_init -threads $(THREADS) -exit
# Each step logs under build/views/logs and fails the make, with the end of its log, if its tool fails.
run = mkdir -p $(LOGS) && { $(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; echo "views: $(2) failed"; exit 1; }; }

SDC = $(ROOT)/constraints/common.sdc $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc \
      $(addprefix $(ROOT)/,$(FUNC_SDC_EXTRA))
FILES = $(VIEWS_OUT)/dunstable.gds $(VIEWS_OUT)/dunstable.lef \
        $(foreach corner,$(CORNERS),$(VIEWS_OUT)/dunstable_$(corner).spef $(VIEWS_OUT)/dunstable_$(corner).lib) \
        $(VIEWS_OUT)/dunstable.v $(VIEWS_OUT)/dunstable_lvs.v \
        $(foreach mode,$(MODES),$(VIEWS_OUT)/dunstable_$(mode).sdc) \
        $(VIEWS_OUT)/scan_chains.csv $(VIEWS_OUT)/scan_chains.txt $(VIEWS_OUT)/pinout.csv

all: $(FILES)
	@for file in $^; do test -s $$file || { echo "views: $$file is empty"; exit 1; }; done
	@ls -l $^

# The flow's results are never rebuilt from here.
$(VIEWS_DB) $(VIEWS_GDS):
	@echo "views: $@ is missing; build the chip to GDS first (make flow-gds)" >&2; exit 1

# GDS with metal and front-end fill, as streamed by the flow
$(VIEWS_OUT)/dunstable.gds: $(VIEWS_GDS) $(VIEWS_DB)
	@test $(VIEWS_GDS) -nt $(VIEWS_DB) || { echo "views: $(VIEWS_GDS) is older than $(VIEWS_DB)" >&2; exit 1; }
	mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS_OUT)/dunstable.lef: $(VIEWS_DB) $(VIEWS)/lef.tcl
	$(call run,$(OPENROAD) $(VIEWS)/lef.tcl,lef)

# Parasitics and the timing model, each corner in a session of its own
$(VIEWS_OUT)/dunstable_%.spef: $(VIEWS_DB) $(VIEWS)/spef.tcl $(VIEWS)/kit.tcl $(ROOT)/flow/rc.tcl
	$(call run,export CORNER=$* && $(OPENROAD) $(VIEWS)/spef.tcl,spef_$*)

$(VIEWS_OUT)/dunstable_%.lib: $(VIEWS_OUT)/dunstable_%.spef $(VIEWS_DB) $(VIEWS)/liberty.tcl $(VIEWS)/kit.tcl $(SDC)
	$(call run,export CORNER=$* && $(OPENROAD) $(VIEWS)/liberty.tcl,liberty_$*)

$(VIEWS_OUT)/dunstable.v $(VIEWS_OUT)/dunstable_lvs.v &: $(VIEWS_DB) $(VIEWS)/netlist.tcl
	$(call run,$(OPENROAD) $(VIEWS)/netlist.tcl,netlist)

$(VIEWS_OUT)/dunstable_%.sdc: $(VIEWS_DB) $(VIEWS)/sdc.tcl $(VIEWS)/kit.tcl $(SDC)
	$(call run,export MODE=$* CORNER=slow && $(OPENROAD) $(VIEWS)/sdc.tcl,sdc_$*)

$(VIEWS_OUT)/scan_chains.csv $(VIEWS_OUT)/scan_chains.txt &: $(VIEWS_OUT)/dunstable.v $(VIEWS)/scan_chains.py $(ROOT)/checks/scan_chains.py
	$(call run,python3 $(VIEWS)/scan_chains.py $(VIEWS_OUT)/dunstable.v --csv $(VIEWS_OUT)/scan_chains.csv \
	    --summary $(VIEWS_OUT)/scan_chains.txt,scan_chains)

$(VIEWS_OUT)/pinout.csv: $(VIEWS_DB) $(VIEWS)/pinout.py
	$(call run,$(PYROAD) $(VIEWS)/pinout.py --csv $@,pinout)

# Generated documents: the pinout and the data sheet, written into doc/ from the same
# database. The data sheet is measured at the slow and the fast corner on the extracted
# wiring of the views, each corner and part in a session of its own.
FIGURES = $(VIEWS_OUT)/datasheet
docs: $(VIEWS_OUT)/dunstable_slow.spef $(VIEWS_OUT)/dunstable_fast.spef
	$(call run,$(PYROAD) $(VIEWS)/pinout.py --rst $(ROOT)/doc/pinout.rst,pinout_rst)
	rm -rf $(FIGURES) && mkdir -p $(FIGURES)
	for corner in slow fast; do \
	    for part in lanes func shift; do \
	        $(call run,export CORNER=$$corner PART=$$part FIGURES=$(FIGURES) SPEF=$(VIEWS_OUT)/dunstable_$$corner.spef && \
	            $(OPENROAD) $(VIEWS)/datasheet.tcl,datasheet_$${part}_$$corner) || exit 1; \
	    done; \
	done
	python3 $(VIEWS)/datasheet.py $(FIGURES) $(ROOT)/doc/datasheet.rst
