# ============================================================================
# Makefile
# Synthesis, floorplan, grid and placement of IMARX
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:

THREADS        ?= 8
OPENROAD       := openroad -exit -no_init -no_splash
YOSYS          := yosys
export THREADS
export QT_QPA_PLATFORM := offscreen

# A tool's output is the stage log, since OpenROAD prints a script's Tcl
# error there alone, and the log's end is shown when the stage fails
logged         = > $(1) 2>&1 || { tail -n 20 $(1); false; }

rtl_of         = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
synth_config   = $(shell python3 -c 'import json; c = json.load(open("designs/$(1).json")); print("SYNTH=" + ",".join([c["top"]] + c["files"] + c["macros"]))')
PART_RTL       := $(call rtl_of,imarx_partition)
TOP_RTL        := $(call rtl_of,imarx)
SYNTH_SCRIPT   := flow/synth/synth.tcl
SYNTH_TOP      ?= $(SYNTH_SCRIPT)
FLOW_LIB       := $(sort $(wildcard flow/lib/*.tcl flow/scan/*.tcl))

PART           := build/imarx_partition
TOP            := build/imarx
SDC_PARTITION  ?= constraints/imarx_partition_func.sdc
SDC_TOP        ?= constraints/imarx_func.sdc

PART_SETUP     := flow/imarx_partition/setup.tcl $(FLOW_LIB)
TOP_SETUP      := flow/imarx/setup.tcl $(FLOW_LIB)
CORNERS        := slow typ fast
ABSTRACT       := $(PART)/imarx_partition.lef $(foreach c,$(CORNERS),$(PART)/imarx_partition_$(c).lib)

# ============================================================================
# Content stamps
# ============================================================================
# Each stage is rebuilt when the content of its inputs changes, never on a
# file date alone, because a checkout or a cache of build/ brings new dates.
# A stamp holds the digest of the stage's input files, its settings and the
# stamp of the stage before, and is rewritten only when that digest changes.
# Its prerequisites are the files it hashes.  The stamp is refreshed while
# make expands the recipe, and the '+' makes make read its date again under
# 'make -n' too, so that a dry run lists exactly the stages to be redone.  A
# missing input leaves the recipe 'false', which stops the build.
KIT            := PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)
YOSYS_VERSION  := YOSYS=$(shell $(YOSYS) -V | tr -c 'A-Za-z0-9.+\n' _)
ROAD_VERSION   := OPENROAD=$(shell openroad -version | tr -c 'A-Za-z0-9.+\n' _)

stamp          = +$(shell scripts/content_stamp.sh $@ $(1) $(filter-out FORCE,$^) $(2) || echo false)
built          = @scripts/content_stamp.sh --built $<

.PHONY: all ci synth-partition synth-top floorplan-partition pdn-partition place-partition \
        route-trial-partition abstract-partition floorplan-top pdn-top place-top route-trial-top \
        check-floorplan check-chains-top ci-flow model bench clean-partition clean-top FORCE

all: place-partition place-top

FORCE:

# ============================================================================
# Synthesis
# ============================================================================
synth-partition: $(PART)/synth.v
synth-top: $(TOP)/synth.v

$(PART)/stamps/synth: $(PART_RTL) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(PART)/synth.v,$(call synth_config,imarx_partition) $(YOSYS_VERSION) $(KIT))

$(PART)/synth.v: $(PART)/stamps/synth
	@mkdir -p $(PART)/logs
	DESIGN=imarx_partition OUT=$(PART) $(YOSYS) -c $(SYNTH_SCRIPT) $(call logged,$(PART)/logs/0_synth.log)
	$(built)

$(TOP)/stamps/synth: $(TOP_RTL) $(SYNTH_TOP) FORCE
	$(call stamp,$(TOP)/synth.v,$(call synth_config,imarx) $(YOSYS_VERSION) $(KIT))

$(TOP)/synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs
	DESIGN=imarx OUT=$(TOP) $(YOSYS) -c $(SYNTH_TOP) $(call logged,$(TOP)/logs/0_synth.log)
	$(built)

# ============================================================================
# Partition
# ============================================================================
floorplan-partition: $(PART)/1_floorplan.odb
pdn-partition: $(PART)/2_pdn.odb
place-partition: $(PART)/3_dplace.odb
route-trial-partition: $(PART)/route_trial_congestion.rpt
abstract-partition: $(ABSTRACT)

# Floorplan, scan swap, grid, global placement and scan stitching, then
# repair and legalisation
$(PART)/stamps/floorplan: $(PART)/stamps/synth $(SDC_PARTITION) $(PART_SETUP) flow/imarx_partition/floorplan.tcl FORCE
	$(call stamp,$(PART)/1_floorplan.odb,$(ROAD_VERSION) $(KIT))

$(PART)/1_floorplan.odb: $(PART)/stamps/floorplan | $(PART)/synth.v
	@mkdir -p $(PART)/logs
	SDC=$(SDC_PARTITION) $(OPENROAD) flow/imarx_partition/floorplan.tcl $(call logged,$(PART)/logs/1_floorplan.log)
	$(built)

$(PART)/stamps/pdn: $(PART)/stamps/floorplan $(PART_SETUP) flow/imarx_partition/pdn.tcl FORCE
	$(call stamp,$(PART)/2_pdn.odb)

$(PART)/2_pdn.odb: $(PART)/stamps/pdn | $(PART)/1_floorplan.odb
	SDC=$(SDC_PARTITION) $(OPENROAD) flow/imarx_partition/pdn.tcl $(call logged,$(PART)/logs/2_pdn.log)
	$(built)

$(PART)/stamps/gplace: $(PART)/stamps/pdn $(SDC_PARTITION) $(PART_SETUP) flow/imarx_partition/place.tcl FORCE
	$(call stamp,$(PART)/3_gplace.odb,PLACE_STEP=global)

$(PART)/3_gplace.odb: $(PART)/stamps/gplace | $(PART)/2_pdn.odb
	SDC=$(SDC_PARTITION) PLACE_STEP=global $(OPENROAD) flow/imarx_partition/place.tcl $(call logged,$(PART)/logs/3_gplace.log)
	$(built)

$(PART)/stamps/dplace: $(PART)/stamps/gplace $(SDC_PARTITION) $(PART_SETUP) flow/imarx_partition/place.tcl FORCE
	$(call stamp,$(PART)/3_dplace.odb,PLACE_STEP=detailed)

$(PART)/3_dplace.odb: $(PART)/stamps/dplace | $(PART)/3_gplace.odb
	SDC=$(SDC_PARTITION) PLACE_STEP=detailed $(OPENROAD) flow/imarx_partition/place.tcl $(call logged,$(PART)/logs/3_dplace.log)
	$(built)

# The global router writes its congestion report only when a net
# overflows, so a clean trial route leaves a report that says so.
$(PART)/stamps/route_trial: $(PART)/stamps/dplace $(PART_SETUP) flow/imarx_partition/place.tcl FORCE
	$(call stamp,$(PART)/route_trial_congestion.rpt,PLACE_STEP=route)

$(PART)/route_trial_congestion.rpt: $(PART)/stamps/route_trial | $(PART)/3_dplace.odb
	rm -f $@
	SDC=$(SDC_PARTITION) PLACE_STEP=route $(OPENROAD) flow/imarx_partition/place.tcl $(call logged,$(PART)/logs/route_trial.log)
	test -f $@ || echo "no congestion" > $@
	$(built)

# Abstract for the top: the LEF, and a timing view for each corner, one
# corner a session.  The views come from the placed partition with its clock
# ideal and no clock tree path, to match the top's ideal clocks at placement;
# a view with the partition's insertion delay needs its built tree.
$(PART)/stamps/abstract_%: $(PART)/stamps/dplace $(SDC_PARTITION) $(PART_SETUP) flow/imarx_partition/abstract.tcl FORCE
	$(call stamp,$(PART)/$(if $(filter lef,$*),imarx_partition.lef,imarx_partition_$*.lib),ABSTRACT_VIEW=$*)

$(PART)/imarx_partition.lef: $(PART)/stamps/abstract_lef | $(PART)/3_dplace.odb
	ABSTRACT_VIEW=lef $(OPENROAD) flow/imarx_partition/abstract.tcl $(call logged,$(PART)/logs/abstract_lef.log)
	$(built)

$(PART)/imarx_partition_%.lib: $(PART)/stamps/abstract_% | $(PART)/3_dplace.odb
	SDC=$(SDC_PARTITION) ABSTRACT_VIEW=$* $(OPENROAD) flow/imarx_partition/abstract.tcl $(call logged,$(PART)/logs/abstract_$*.log)
	$(built)

check-floorplan: $(PART)/3_dplace.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(PART)/logs/check_floorplan.log

# CI: the partition from synthesis through scan swap, grid, placement and
# scan stitching, then the floorplan and scan rules.  The stage scripts stop
# on a constraint that matches nothing, an unconstrained endpoint, an illegal
# placement or an unconnected supply pin.
ci-flow: check-floorplan

# ============================================================================
# Top
# ============================================================================
floorplan-top: $(TOP)/1_floorplan.odb
pdn-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_dplace.odb
route-trial-top: $(TOP)/route_trial_congestion.rpt

ABSTRACT_STAMPS := $(PART)/stamps/abstract_lef $(foreach c,$(CORNERS),$(PART)/stamps/abstract_$(c))

$(TOP)/stamps/floorplan: $(TOP)/stamps/synth $(ABSTRACT_STAMPS) $(SDC_TOP) $(TOP_SETUP) flow/imarx/floorplan.tcl FORCE
	$(call stamp,$(TOP)/1_floorplan.odb,$(ROAD_VERSION) $(KIT))

$(TOP)/1_floorplan.odb: $(TOP)/stamps/floorplan | $(TOP)/synth.v $(ABSTRACT)
	@mkdir -p $(TOP)/logs
	SDC=$(SDC_TOP) $(OPENROAD) flow/imarx/floorplan.tcl $(call logged,$(TOP)/logs/1_floorplan.log)
	$(built)

$(TOP)/stamps/pdn: $(TOP)/stamps/floorplan $(TOP_SETUP) flow/imarx/pdn.tcl FORCE
	$(call stamp,$(TOP)/2_pdn.odb)

$(TOP)/2_pdn.odb: $(TOP)/stamps/pdn | $(TOP)/1_floorplan.odb
	SDC=$(SDC_TOP) $(OPENROAD) flow/imarx/pdn.tcl $(call logged,$(TOP)/logs/2_pdn.log)
	$(built)

$(TOP)/stamps/gplace: $(TOP)/stamps/pdn $(SDC_TOP) $(TOP_SETUP) flow/imarx/place.tcl FORCE
	$(call stamp,$(TOP)/3_gplace.odb,PLACE_STEP=global)

$(TOP)/3_gplace.odb: $(TOP)/stamps/gplace | $(TOP)/2_pdn.odb
	SDC=$(SDC_TOP) PLACE_STEP=global $(OPENROAD) flow/imarx/place.tcl $(call logged,$(TOP)/logs/3_gplace.log)
	$(built)

$(TOP)/stamps/dplace: $(TOP)/stamps/gplace $(SDC_TOP) $(TOP_SETUP) flow/imarx/place.tcl FORCE
	$(call stamp,$(TOP)/3_dplace.odb,PLACE_STEP=detailed)

$(TOP)/3_dplace.odb: $(TOP)/stamps/dplace | $(TOP)/3_gplace.odb
	SDC=$(SDC_TOP) PLACE_STEP=detailed $(OPENROAD) flow/imarx/place.tcl $(call logged,$(TOP)/logs/3_dplace.log)
	$(built)

$(TOP)/stamps/route_trial: $(TOP)/stamps/dplace $(TOP_SETUP) flow/imarx/place.tcl FORCE
	$(call stamp,$(TOP)/route_trial_congestion.rpt,PLACE_STEP=route)

$(TOP)/route_trial_congestion.rpt: $(TOP)/stamps/route_trial | $(TOP)/3_dplace.odb
	rm -f $@
	SDC=$(SDC_TOP) PLACE_STEP=route $(OPENROAD) flow/imarx/place.tcl $(call logged,$(TOP)/logs/route_trial.log)
	test -f $@ || echo "no congestion" > $@
	$(built)

# The top's chains, by the partition's chain check.  Not part of ci-flow,
# because the top's placement takes about six minutes more.
check-chains-top: $(TOP)/3_dplace.odb
	DESIGN=imarx $(OPENROAD) scripts/check_chains.tcl 2>&1 | tee $(TOP)/logs/check_chains.log

# ============================================================================
# Models and bench
# ============================================================================
model:
	model/murphi/run.sh

bench:
	signoff run signoff/imarx.toml --only design,bench

# The checks of every landing (the README's test command)
ci:
	scripts/ci.sh

# ============================================================================
# Cleaning
# ============================================================================
clean-partition:
	rm -rf $(PART)/*.odb $(PART)/*.png $(PART)/*.lef $(PART)/*.lib $(PART)/*.rpt $(PART)/scan_chains.txt $(PART)/stamps

clean-top:
	rm -rf $(TOP)/*.odb $(TOP)/*.png $(TOP)/*.rpt $(TOP)/scan_chains.txt $(TOP)/stamps
