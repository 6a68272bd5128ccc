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

rtl_of         = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
PART_RTL       := $(call rtl_of,imarx_partition)
TOP_RTL        := $(call rtl_of,imarx)
SYNTH_SCRIPT   := flow/synth/synth.tcl
SYNTH_TOP      ?= $(SYNTH_SCRIPT)
FLOW_LIB       := $(wildcard flow/lib/*.tcl)

PART           := build/imarx_partition
TOP            := build/imarx
SDC_PARTITION  ?= constraints/imarx_partition_func.sdc
SDC_TOP        ?= constraints/imarx_func.sdc

PART_SETUP     := flow/imarx_partition/setup.tcl $(FLOW_LIB)
TOP_SETUP      := flow/imarx/setup.tcl $(FLOW_LIB)
CORNERS        := slow typ fast
ABSTRACT       := $(PART)/imarx_partition.lef $(foreach c,$(CORNERS),$(PART)/imarx_partition_$(c).lib)

.PHONY: all synth-partition synth-top floorplan-partition pdn-partition place-partition \
        route-trial-partition abstract-partition floorplan-top pdn-top place-top route-trial-top \
        check-floorplan ci-flow model bench clean-partition clean-top

all: place-partition place-top

# ============================================================================
# Synthesis
# ============================================================================
synth-partition: $(PART)/synth.v
synth-top: $(TOP)/synth.v

$(PART)/synth.v: $(PART_RTL) $(SYNTH_SCRIPT)
	@mkdir -p $(PART)/logs
	DESIGN=imarx_partition OUT=$(PART) $(YOSYS) -c $(SYNTH_SCRIPT) | tee $(PART)/logs/0_synth.log > /dev/null

$(TOP)/synth.v: $(wildcard $(TOP_RTL)) $(SYNTH_TOP)
	@mkdir -p $(TOP)/logs
	DESIGN=imarx OUT=$(TOP) $(YOSYS) -c $(SYNTH_TOP) | tee $(TOP)/logs/0_synth.log > /dev/null

# ============================================================================
# Partition
# ============================================================================
floorplan-partition: $(PART)/1_floorplan.odb
pdn-partition: $(PART)/2_pdn.odb
place-partition: $(PART)/3_dplace.odb
route-trial-partition: $(PART)/route_trial_congestion.rpt
abstract-partition: $(ABSTRACT)

$(PART)/1_floorplan.odb: $(PART)/synth.v $(SDC_PARTITION) $(PART_SETUP) flow/imarx_partition/floorplan.tcl
	@mkdir -p $(PART)/logs
	SDC=$(SDC_PARTITION) $(OPENROAD) -log $(PART)/logs/1_floorplan.log flow/imarx_partition/floorplan.tcl > /dev/null

$(PART)/2_pdn.odb: $(PART)/1_floorplan.odb $(PART_SETUP) flow/imarx_partition/pdn.tcl
	SDC=$(SDC_PARTITION) $(OPENROAD) -log $(PART)/logs/2_pdn.log flow/imarx_partition/pdn.tcl > /dev/null

$(PART)/3_gplace.odb: $(PART)/2_pdn.odb $(SDC_PARTITION) $(PART_SETUP) flow/imarx_partition/place.tcl
	SDC=$(SDC_PARTITION) PLACE_STEP=global $(OPENROAD) -log $(PART)/logs/3_gplace.log flow/imarx_partition/place.tcl > /dev/null

$(PART)/3_dplace.odb: $(PART)/3_gplace.odb $(SDC_PARTITION) $(PART_SETUP) flow/imarx_partition/place.tcl
	SDC=$(SDC_PARTITION) PLACE_STEP=detailed $(OPENROAD) -log $(PART)/logs/3_dplace.log flow/imarx_partition/place.tcl > /dev/null

$(PART)/route_trial_congestion.rpt: $(PART)/3_dplace.odb $(PART_SETUP) flow/imarx_partition/place.tcl
	SDC=$(SDC_PARTITION) PLACE_STEP=route $(OPENROAD) -log $(PART)/logs/route_trial.log flow/imarx_partition/place.tcl > /dev/null

# Abstract for the top: the LEF from the placed database, and a timing model
# for each corner in a session of its own, since a session with several
# corners gives every view the slow clock-to-output.  The partition holds no
# shape on TopMetal1 but its straps, so the LEF's obstruction on that layer
# is dropped and the top's straps run through over the strap pins.
define abstract_lef
source flow/imarx_partition/setup.tcl
read_db $(PART)/3_dplace.odb
write_abstract_lef -bloat_occupied_layers $(PART)/imarx_partition.lef
set channel [open $(PART)/imarx_partition.lef]
set text [read $$channel]
close $$channel
set start [string first "\n  OBS\n" $$text]
set obstructions [string range $$text $$start end]
if {$$start < 0 || ![regsub {\n *LAYER TopMetal1 ;\n *RECT [^\n]*;} $$obstructions {} obstructions]} {
    utl::error FLW 4 "no TopMetal1 obstruction found in the abstract"
}
set channel [open $(PART)/imarx_partition.lef w]
puts -nonewline $$channel "[string range $$text 0 [expr {$$start - 1}]]$$obstructions"
close $$channel
endef

define abstract_lib
source flow/imarx_partition/setup.tcl
read_db $(PART)/3_dplace.odb
read_kit_libs $(1) $$macros
read_sdc $$sdc
set_drive 0 [delete_from_list [all_inputs] [get_ports core_clk]]
source $$kit_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name imarx_partition_$(1) -cell_name imarx_partition $(PART)/imarx_partition_$(1).lib
endef

$(PART)/imarx_partition.lef: $(PART)/3_dplace.odb
	$(file > $(PART)/logs/abstract_lef.tcl,$(abstract_lef))
	$(OPENROAD) -log $(PART)/logs/abstract_lef.log $(PART)/logs/abstract_lef.tcl > /dev/null

$(PART)/imarx_partition_%.lib: $(PART)/3_dplace.odb $(SDC_PARTITION)
	$(file > $(PART)/logs/abstract_$*.tcl,$(call abstract_lib,$*))
	SDC=$(SDC_PARTITION) $(OPENROAD) -log $(PART)/logs/abstract_$*.log $(PART)/logs/abstract_$*.tcl > /dev/null

check-floorplan: $(PART)/3_dplace.odb
	$(OPENROAD) -log $(PART)/logs/check_floorplan.log scripts/check_floorplan.tcl

# CI: the partition through placement, then the floorplan rules.  The stage
# scripts stop on a constraint that matches nothing, an unconstrained
# endpoint, an illegal placement or an unconnected supply pin.
ci-flow: check-floorplan

# ============================================================================
# Top
# ============================================================================
floorplan-top: $(TOP)/1_floorplan.odb
pdn-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_dplace.odb
route-trial-top: $(TOP)/route_trial_congestion.rpt

$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(ABSTRACT) $(SDC_TOP) $(TOP_SETUP) flow/imarx/floorplan.tcl
	@mkdir -p $(TOP)/logs
	SDC=$(SDC_TOP) $(OPENROAD) -log $(TOP)/logs/1_floorplan.log flow/imarx/floorplan.tcl > /dev/null

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb $(TOP_SETUP) flow/imarx/pdn.tcl
	SDC=$(SDC_TOP) $(OPENROAD) -log $(TOP)/logs/2_pdn.log flow/imarx/pdn.tcl > /dev/null

$(TOP)/3_gplace.odb: $(TOP)/2_pdn.odb $(SDC_TOP) $(TOP_SETUP) flow/imarx/place.tcl
	SDC=$(SDC_TOP) PLACE_STEP=global $(OPENROAD) -log $(TOP)/logs/3_gplace.log flow/imarx/place.tcl > /dev/null

$(TOP)/3_dplace.odb: $(TOP)/3_gplace.odb $(SDC_TOP) $(TOP_SETUP) flow/imarx/place.tcl
	SDC=$(SDC_TOP) PLACE_STEP=detailed $(OPENROAD) -log $(TOP)/logs/3_dplace.log flow/imarx/place.tcl > /dev/null

$(TOP)/route_trial_congestion.rpt: $(TOP)/3_dplace.odb $(TOP_SETUP) flow/imarx/place.tcl
	SDC=$(SDC_TOP) PLACE_STEP=route $(OPENROAD) -log $(TOP)/logs/route_trial.log flow/imarx/place.tcl > /dev/null

# ============================================================================
# Models and bench
# ============================================================================
model:
	model/murphi/run.sh

bench:
	signoff run signoff/imarx.toml --only design,bench

# ============================================================================
# Cleaning
# ============================================================================
clean-partition:
	rm -f $(PART)/*.odb $(PART)/*.png $(PART)/*.lef $(PART)/*.lib $(PART)/*.rpt

clean-top:
	rm -f $(TOP)/*.odb $(TOP)/*.png $(TOP)/*.rpt
