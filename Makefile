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

.PHONY: all ci release signoff signoff-partition signoff-top synth-partition synth-top floorplan-partition pdn-partition place-partition \
        route-trial-partition cts-partition groute-partition route-partition eco-partition trunk-partition final-partition gds-partition views-partition floorplan-top pdn-top place-top route-trial-top cts-top groute-top route-top eco-top trunk-top final-top gds-top views-top \
        check-floorplan check-chains-top check-pin-sides-top ci-flow model bench clean-partition clean-top FORCE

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
cts-partition: $(PART)/4_cts.odb
groute-partition: $(PART)/5_groute.odb
route-partition: $(PART)/5_route.odb
eco-partition: $(PART)/5_eco.odb
trunk-partition: $(PART)/5_trunk.odb
route-trial-partition: $(PART)/route_trial_congestion.rpt
final-partition: $(PART)/final.odb
gds-partition: $(PART)/final.gds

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

# Clock tree, then setup and hold repair at the slow and fast corners
$(PART)/stamps/cts: $(PART)/stamps/dplace $(SDC_PARTITION) $(PART_SETUP) flow/common/cts.tcl FORCE
	$(call stamp,$(PART)/4_cts.odb)

$(PART)/4_cts.odb: $(PART)/stamps/cts | $(PART)/3_dplace.odb
	DESIGN=imarx_partition SDC=$(SDC_PARTITION) $(OPENROAD) flow/common/cts.tcl $(call logged,$(PART)/logs/4_cts.log)
	$(built)

# Global route with repair, antenna diodes and fill, then detailed route
$(PART)/stamps/groute: $(PART)/stamps/cts $(SDC_PARTITION) $(PART_SETUP) flow/common/groute.tcl FORCE
	$(call stamp,$(PART)/5_groute.odb)

$(PART)/5_groute.odb: $(PART)/stamps/groute | $(PART)/4_cts.odb
	DESIGN=imarx_partition SDC=$(SDC_PARTITION) $(OPENROAD) flow/common/groute.tcl $(call logged,$(PART)/logs/5_groute.log)
	$(built)

$(PART)/stamps/route: $(PART)/stamps/groute $(SDC_PARTITION) $(PART_SETUP) flow/common/droute.tcl FORCE
	$(call stamp,$(PART)/5_route.odb)

$(PART)/5_route.odb: $(PART)/stamps/route | $(PART)/5_groute.odb
	DESIGN=imarx_partition SDC=$(SDC_PARTITION) $(OPENROAD) flow/common/droute.tcl $(call logged,$(PART)/logs/5_route.log)
	$(built)

# Slew, capacitance, setup, hold and antenna repair on the routed wires,
# which keeps the wires of every net that it leaves (both levels)
$(PART)/stamps/eco: $(PART)/stamps/route $(SDC_PARTITION) $(PART_SETUP) flow/common/eco.tcl flow/common/trunk.tcl flow/common/repair.tcl \
		flow/imarx_partition/input_protection.tcl flow/common/antenna.tcl FORCE
	$(call stamp,$(PART)/5_eco.odb)

$(PART)/5_eco.odb: $(PART)/stamps/eco | $(PART)/5_route.odb
	DESIGN=imarx_partition SDC=$(SDC_PARTITION) $(OPENROAD) flow/common/eco.tcl $(call logged,$(PART)/logs/5_eco.log)
	$(built)

# Clock trunk nets routed again on Metal4 and Metal5, then slew, capacitance,
# fanout and hold repair on the nets routed again and the input diodes
# (flow/common/trunk_stage.tcl, flow/imarx_partition/input_protection.tcl)
$(PART)/stamps/trunk: $(PART)/stamps/eco $(SDC_PARTITION) $(PART_SETUP) flow/common/trunk_stage.tcl flow/common/trunk.tcl flow/common/trunk_hold.tcl \
		flow/common/repair.tcl flow/common/wire_trace.tcl flow/imarx_partition/input_protection.tcl flow/common/antenna.tcl FORCE
	$(call stamp,$(PART)/5_trunk.odb)

$(PART)/5_trunk.odb: $(PART)/stamps/trunk | $(PART)/5_eco.odb
	DESIGN=imarx_partition SDC=$(SDC_PARTITION) $(OPENROAD) flow/common/trunk_stage.tcl $(call logged,$(PART)/logs/5_trunk.log)
	$(built)

$(PART)/stamps/final: $(PART)/stamps/trunk $(SDC_PARTITION) $(PART_SETUP) flow/common/final.tcl FORCE
	$(call stamp,$(PART)/final.odb)

$(PART)/final.odb: $(PART)/stamps/final | $(PART)/5_trunk.odb
	DESIGN=imarx_partition SDC=$(SDC_PARTITION) $(OPENROAD) flow/common/final.tcl $(call logged,$(PART)/logs/6_final.log)
	$(built)

# GDS: the DEF with the kit's cell and SRAM layouts
KIT_TECH       := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LEFS       := $(KIT_TECH)/lef/sg13g2_tech.lef $(KIT_TECH)/lef/sg13g2_stdcell.lef
KIT_GDS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STREAM         := $(PYTHON_EXE) flow/lib/stream_gds.py --tech $(KIT_TECH)/sg13g2.lyt --map $(KIT_TECH)/sg13g2.map \
		--allow-empty 'RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
PART_MACRO     := RM_IHPSG13_1P_2048x64_c2_bm_bist

$(PART)/stamps/gds: $(PART)/stamps/final flow/lib/stream_gds.py FORCE
	$(call stamp,$(PART)/final.gds)

$(PART)/final.gds: $(PART)/stamps/gds | $(PART)/final.odb
	$(STREAM) --def $(PART)/final.def --top imarx_partition --out $@ \
		--lef $(KIT_LEFS) $(KIT_TECH)/lef/$(PART_MACRO).lef \
		--gds $(KIT_GDS) $(SRAM_REF)/gds/$(PART_MACRO).gds $(call logged,$(PART)/logs/6_gds.log)
	$(built)

# Timing views for the top, one corner a session.  The ideal views come from
# the placed partition with its clock ideal, for the top's placement; the
# final views, and the LEF with the pins' antenna values, come from the
# routed partition.
$(PART)/stamps/ideal_%: $(PART)/stamps/dplace $(SDC_PARTITION) $(PART_SETUP) flow/imarx_partition/abstract.tcl FORCE
	$(call stamp,$(PART)/imarx_partition_ideal_$*.lib,ABSTRACT_VIEW=$*)

$(PART)/imarx_partition_ideal_%.lib: $(PART)/stamps/ideal_% | $(PART)/3_dplace.odb
	SDC=$(SDC_PARTITION) ABSTRACT_SOURCE=ideal ABSTRACT_VIEW=$* $(OPENROAD) flow/imarx_partition/abstract.tcl $(call logged,$(PART)/logs/ideal_$*.log)
	$(built)

# Parasitics at the three corners that sign-off times: one extraction,
# written as extracted and with every capacitance scaled up and down
# (flow/common/views.tcl)
$(PART)/stamps/spef: $(PART)/stamps/final $(PART_SETUP) flow/common/views.tcl FORCE
	$(call stamp,$(PART)/views/imarx_partition_typ.spef,VIEWS_STEP=spef)

$(PART)/views/imarx_partition_typ.spef: $(PART)/stamps/spef | $(PART)/final.odb
	DESIGN=imarx_partition VIEWS_STEP=spef $(OPENROAD) flow/common/views.tcl $(call logged,$(PART)/logs/views_spef.log)
	$(built)

$(PART)/views/imarx_partition_slow.spef $(PART)/views/imarx_partition_fast.spef: $(PART)/views/imarx_partition_typ.spef ;

$(PART)/stamps/view_%: $(PART)/stamps/final $(PART)/stamps/spef $(SDC_PARTITION) $(PART_SETUP) flow/imarx_partition/abstract.tcl flow/common/antenna.tcl FORCE
	$(call stamp,$(PART)/views/imarx_partition$(if $(filter lef,$*),.lef,_$*.lib),ABSTRACT_VIEW=$*)

$(PART)/views/imarx_partition.lef: $(PART)/stamps/view_lef | $(PART)/final.odb
	ABSTRACT_SOURCE=final ABSTRACT_VIEW=lef $(OPENROAD) flow/imarx_partition/abstract.tcl $(call logged,$(PART)/logs/view_lef.log)
	$(built)

$(PART)/views/imarx_partition_%.lib: $(PART)/stamps/view_% | $(PART)/final.odb $(PART)/views/imarx_partition_typ.spef
	SDC=$(SDC_PARTITION) ABSTRACT_SOURCE=final ABSTRACT_VIEW=$* $(OPENROAD) flow/imarx_partition/abstract.tcl $(call logged,$(PART)/logs/view_$*.log)
	$(built)

# The routed partition's mean register clock arrival at each corner, for
# the top's clock tree, one corner a session
$(PART)/stamps/latency_%: $(PART)/stamps/final $(PART)/stamps/spef $(SDC_PARTITION) $(PART_SETUP) flow/imarx_partition/latency.tcl FORCE
	$(call stamp,$(PART)/views/imarx_partition_latency_$*.txt,LATENCY_CORNER=$*)

$(PART)/views/imarx_partition_latency_%.txt: $(PART)/stamps/latency_% | $(PART)/final.odb $(PART)/views/imarx_partition_typ.spef
	LATENCY_CORNER=$* $(OPENROAD) flow/imarx_partition/latency.tcl $(call logged,$(PART)/logs/latency_$*.log)
	$(built)

# Each mode's SDC with the sign-off helper's references resolved on the
# final layout, then read back alone (scripts/check_handoff_sdc.tcl)
$(PART)/stamps/sdc_%: $(PART)/stamps/spef constraints/imarx_partition_%.sdc $(PART_SETUP) flow/common/views.tcl scripts/check_handoff_sdc.tcl FORCE
	$(call stamp,$(PART)/views/imarx_partition_$*.sdc,VIEWS_MODE=$*)

$(PART)/views/imarx_partition_%.sdc: $(PART)/stamps/sdc_% | $(PART)/final.odb $(PART)/views/imarx_partition_typ.spef
	DESIGN=imarx_partition VIEWS_STEP=sdc VIEWS_MODE=$* $(OPENROAD) flow/common/views.tcl $(call logged,$(PART)/logs/views_sdc_$*.log)
	DESIGN=imarx_partition HANDOFF_SDC=$@ $(OPENROAD) scripts/check_handoff_sdc.tcl $(call logged,$(PART)/logs/views_sdc_$*_check.log)
	$(built)

# Hand-off set: GDS, LEF, Liberty, SPEF and clock arrival per corner,
# netlist and SDC per mode
PART_VIEWS     := $(PART)/views/imarx_partition.lef $(foreach c,$(CORNERS),$(PART)/views/imarx_partition_$(c).lib)
PART_HANDOFF   := $(foreach c,$(CORNERS),$(PART)/views/imarx_partition_$(c).spef $(PART)/views/imarx_partition_latency_$(c).txt) \
		$(foreach m,func shift,$(PART)/views/imarx_partition_$(m).sdc)
IDEAL_VIEWS    := $(foreach c,$(CORNERS),$(PART)/imarx_partition_ideal_$(c).lib)

views-partition: $(PART_VIEWS) $(PART_HANDOFF) $(PART)/final.gds
	cp $(PART)/final.gds $(PART)/views/imarx_partition.gds
	cp $(PART)/final.v $(PART)/views/imarx_partition.v
	cp $(PART)/spares.txt $(PART)/views/imarx_partition_spares.txt
	rm -f $(PART)/views/imarx_partition.spef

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
cts-top: $(TOP)/4_cts.odb
groute-top: $(TOP)/5_groute.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_eco.odb
trunk-top: $(TOP)/5_trunk.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

ABSTRACT_STAMPS := $(PART)/stamps/view_lef $(foreach c,$(CORNERS),$(PART)/stamps/ideal_$(c))

$(TOP)/stamps/floorplan: $(TOP)/stamps/synth $(ABSTRACT_STAMPS) $(SDC_TOP) $(TOP_SETUP) flow/imarx/floorplan.tcl FORCE
	$(call stamp,$(TOP)/1_floorplan.odb,$(ROAD_VERSION) $(KIT))

$(TOP)/1_floorplan.odb: $(TOP)/stamps/floorplan | $(TOP)/synth.v $(PART)/views/imarx_partition.lef $(IDEAL_VIEWS)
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

# Clock tree balanced to the partitions' final views, repair, routing,
# extraction and final files, as in the partition
FINAL_VIEW_STAMPS := $(foreach c,$(CORNERS),$(PART)/stamps/view_$(c)) $(foreach c,slow fast,$(PART)/stamps/latency_$(c))
PART_LATENCY   := $(foreach c,slow fast,$(PART)/views/imarx_partition_latency_$(c).txt)

$(TOP)/stamps/cts: $(TOP)/stamps/dplace $(FINAL_VIEW_STAMPS) $(SDC_TOP) $(TOP_SETUP) flow/imarx/cts.tcl flow/imarx/boundary_diodes.tcl FORCE
	$(call stamp,$(TOP)/4_cts.odb)

$(TOP)/4_cts.odb: $(TOP)/stamps/cts | $(TOP)/3_dplace.odb $(PART_VIEWS) $(PART_LATENCY)
	DESIGN=imarx SDC=$(SDC_TOP) $(OPENROAD) flow/imarx/cts.tcl $(call logged,$(TOP)/logs/4_cts.log)
	$(built)

$(TOP)/stamps/groute: $(TOP)/stamps/cts $(SDC_TOP) $(TOP_SETUP) flow/common/groute.tcl FORCE
	$(call stamp,$(TOP)/5_groute.odb)

$(TOP)/5_groute.odb: $(TOP)/stamps/groute | $(TOP)/4_cts.odb
	DESIGN=imarx SDC=$(SDC_TOP) $(OPENROAD) flow/common/groute.tcl $(call logged,$(TOP)/logs/5_groute.log)
	$(built)

$(TOP)/stamps/route: $(TOP)/stamps/groute $(SDC_TOP) $(TOP_SETUP) flow/common/droute.tcl FORCE
	$(call stamp,$(TOP)/5_route.odb)

$(TOP)/5_route.odb: $(TOP)/stamps/route | $(TOP)/5_groute.odb
	DESIGN=imarx SDC=$(SDC_TOP) $(OPENROAD) flow/common/droute.tcl $(call logged,$(TOP)/logs/5_route.log)
	$(built)

$(TOP)/stamps/eco: $(TOP)/stamps/route $(SDC_TOP) $(TOP_SETUP) flow/common/eco.tcl flow/common/trunk.tcl flow/common/repair.tcl FORCE
	$(call stamp,$(TOP)/5_eco.odb)

$(TOP)/5_eco.odb: $(TOP)/stamps/eco | $(TOP)/5_route.odb
	DESIGN=imarx SDC=$(SDC_TOP) $(OPENROAD) flow/common/eco.tcl $(call logged,$(TOP)/logs/5_eco.log)
	$(built)

$(TOP)/stamps/trunk: $(TOP)/stamps/eco $(SDC_TOP) $(TOP_SETUP) flow/common/trunk_stage.tcl flow/common/trunk.tcl flow/common/trunk_hold.tcl \
		flow/common/repair.tcl flow/common/wire_trace.tcl FORCE
	$(call stamp,$(TOP)/5_trunk.odb)

$(TOP)/5_trunk.odb: $(TOP)/stamps/trunk | $(TOP)/5_eco.odb
	DESIGN=imarx SDC=$(SDC_TOP) $(OPENROAD) flow/common/trunk_stage.tcl $(call logged,$(TOP)/logs/5_trunk.log)
	$(built)

$(TOP)/stamps/final: $(TOP)/stamps/trunk $(SDC_TOP) $(TOP_SETUP) flow/common/final.tcl FORCE
	$(call stamp,$(TOP)/final.odb)

$(TOP)/final.odb: $(TOP)/stamps/final | $(TOP)/5_trunk.odb
	DESIGN=imarx SDC=$(SDC_TOP) $(OPENROAD) flow/common/final.tcl $(call logged,$(TOP)/logs/6_final.log)
	$(built)

TOP_MACROS     := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

$(TOP)/stamps/gds: $(TOP)/stamps/final $(PART)/stamps/gds flow/lib/stream_gds.py FORCE
	$(call stamp,$(TOP)/final.gds)

# The LEF reader takes a relative LEF path from the DEF's folder, so the
# partition's LEF, a relative path, was not found and the mirrored
# partitions were placed as zero-size macros, off by their width or height
$(TOP)/final.gds: $(TOP)/stamps/gds | $(TOP)/final.odb $(PART)/final.gds
	$(STREAM) --def $(TOP)/final.def --top imarx --out $@ \
		--lef $(KIT_LEFS) $(foreach m,$(TOP_MACROS),$(KIT_TECH)/lef/$(m).lef) $(abspath $(PART)/views/imarx_partition.lef) \
		--gds $(KIT_GDS) $(foreach m,$(TOP_MACROS),$(SRAM_REF)/gds/$(m).gds) $(PART)/final.gds \
		$(call logged,$(TOP)/logs/6_gds.log)
	$(built)

# Parasitics at the three extraction corners, as for the partition
$(TOP)/stamps/spef: $(TOP)/stamps/final $(TOP_SETUP) flow/common/views.tcl FORCE
	$(call stamp,$(TOP)/views/imarx_typ.spef,VIEWS_STEP=spef)

$(TOP)/views/imarx_typ.spef: $(TOP)/stamps/spef | $(TOP)/final.odb
	DESIGN=imarx VIEWS_STEP=spef $(OPENROAD) flow/common/views.tcl $(call logged,$(TOP)/logs/views_spef.log)
	$(built)

$(TOP)/views/imarx_slow.spef $(TOP)/views/imarx_fast.spef: $(TOP)/views/imarx_typ.spef ;

# Block LEF and timing views of the top, one corner a session
$(TOP)/stamps/view_%: $(TOP)/stamps/final $(TOP)/stamps/spef $(FINAL_VIEW_STAMPS) $(SDC_TOP) $(TOP_SETUP) flow/imarx/abstract.tcl flow/common/antenna.tcl FORCE
	$(call stamp,$(TOP)/views/imarx$(if $(filter lef,$*),.lef,_$*.lib),ABSTRACT_VIEW=$*)

$(TOP)/views/imarx.lef: $(TOP)/stamps/view_lef | $(TOP)/final.odb $(PART_VIEWS)
	DESIGN=imarx ABSTRACT_VIEW=lef $(OPENROAD) flow/imarx/abstract.tcl $(call logged,$(TOP)/logs/view_lef.log)
	$(built)

$(TOP)/views/imarx_%.lib: $(TOP)/stamps/view_% | $(TOP)/final.odb $(PART_VIEWS) $(TOP)/views/imarx_typ.spef
	DESIGN=imarx SDC=$(SDC_TOP) ABSTRACT_VIEW=$* $(OPENROAD) flow/imarx/abstract.tcl $(call logged,$(TOP)/logs/view_$*.log)
	$(built)

# Stand-alone SDC of each mode, as for the partition
$(TOP)/stamps/sdc_%: $(TOP)/stamps/spef $(FINAL_VIEW_STAMPS) constraints/imarx_%.sdc $(TOP_SETUP) flow/common/views.tcl scripts/check_handoff_sdc.tcl FORCE
	$(call stamp,$(TOP)/views/imarx_$*.sdc,VIEWS_MODE=$*)

$(TOP)/views/imarx_%.sdc: $(TOP)/stamps/sdc_% | $(TOP)/final.odb $(PART_VIEWS) $(TOP)/views/imarx_typ.spef
	DESIGN=imarx VIEWS_STEP=sdc VIEWS_MODE=$* $(OPENROAD) flow/common/views.tcl $(call logged,$(TOP)/logs/views_sdc_$*.log)
	DESIGN=imarx HANDOFF_SDC=$@ $(OPENROAD) scripts/check_handoff_sdc.tcl $(call logged,$(TOP)/logs/views_sdc_$*_check.log)
	$(built)

# Clock arrival from each clock port at each corner
$(TOP)/stamps/arrival_%: $(TOP)/stamps/spef $(FINAL_VIEW_STAMPS) $(SDC_TOP) $(TOP_SETUP) flow/common/views.tcl FORCE
	$(call stamp,$(TOP)/views/imarx_latency_$*.txt,VIEWS_CORNER=$*)

$(TOP)/views/imarx_latency_%.txt: $(TOP)/stamps/arrival_% | $(TOP)/final.odb $(PART_VIEWS) $(TOP)/views/imarx_typ.spef
	DESIGN=imarx SDC=$(SDC_TOP) VIEWS_STEP=latency VIEWS_CORNER=$* $(OPENROAD) flow/common/views.tcl $(call logged,$(TOP)/logs/views_latency_$*.log)
	$(built)

TOP_VIEWS      := $(TOP)/views/imarx.lef $(foreach c,$(CORNERS),$(TOP)/views/imarx_$(c).lib)
TOP_HANDOFF    := $(foreach c,$(CORNERS),$(TOP)/views/imarx_$(c).spef $(TOP)/views/imarx_latency_$(c).txt) \
		$(foreach m,func shift,$(TOP)/views/imarx_$(m).sdc)

# Outline, pins, straps, reserved tracks and clock arrival as tables for
# the integration sheet, generated from the views above.  Every figure
# names the run that built the layout: RUN="record 38" names a route
# record, and the commit checked out is named otherwise.
RUN            ?= the build of commit $(shell git rev-parse --short HEAD)

# Each level's scan chain list comes from its global placement
$(PART)/scan_chains.txt: $(PART)/3_gplace.odb ;
$(TOP)/scan_chains.txt: $(TOP)/3_gplace.odb ;

# Each level's spare cell list comes from its final stage
$(PART)/spares.txt: $(PART)/final.odb ;
$(TOP)/spares.txt: $(TOP)/final.odb ;

$(TOP)/views/imarx_integration.rst: $(TOP_VIEWS) $(TOP_HANDOFF) $(PART_HANDOFF) $(TOP)/scan_chains.txt $(PART)/scan_chains.txt \
		$(TOP)/spares.txt $(PART)/spares.txt scripts/integration_tables.py
	python3 scripts/integration_tables.py --top $(TOP)/views --partition $(PART)/views \
		--top-spares $(TOP)/spares.txt --partition-spares $(PART)/spares.txt --run "$(RUN)" --out $@

# The corners' stamps are kept, so that make does not take them for
# intermediate files and remove them
.SECONDARY: $(foreach c,$(CORNERS),$(TOP)/stamps/view_$(c) $(TOP)/stamps/arrival_$(c) $(PART)/stamps/latency_$(c)) \
	$(foreach m,func shift,$(TOP)/stamps/sdc_$(m) $(PART)/stamps/sdc_$(m))

views-top: $(TOP)/final.gds $(TOP_VIEWS) $(TOP_HANDOFF) $(TOP)/views/imarx_integration.rst
	cp $(TOP)/final.gds $(TOP)/views/imarx.gds
	cp $(TOP)/final.v $(TOP)/views/imarx.v
	cp $(TOP)/spares.txt $(TOP)/views/imarx_spares.txt
	rm -f $(TOP)/views/imarx.spef

# The top's chains, by the partition's chain check.  Not part of ci-flow,
# because the top's placement takes about six minutes more.
check-chains-top: $(TOP)/3_dplace.odb
	DESIGN=imarx $(OPENROAD) scripts/check_chains.tcl 2>&1 | tee $(TOP)/logs/check_chains.log

# The top's ports against the sides of the pin table, on the placed top
check-pin-sides-top: $(TOP)/3_dplace.odb
	ODB=$(TOP)/3_dplace.odb $(OPENROAD) scripts/pin_sides.tcl 2>&1 | tee $(TOP)/logs/check_pin_sides.log

# ============================================================================
# Sign-off
# ============================================================================
# Every level from its sources to GDS, then the sign-off command on each
# level, which records its figures in runs/signoff.csv, and the project's
# own checks, all of them run, with their results in runs/own_checks.csv.
# Outside CI: it takes hours.

# A level's run is redone only when the content of what it reads changes,
# as a stage is.  Its stamp hashes every project file that the level's
# configuration names (scripts/signoff_inputs.py), the signoff version and
# the kit's paths.  runs/signoff.csv is left out, since the runs write it.
# Built files go in as "?FILE" beside the stamps of the stages that write
# them, so that make -n also lists a level whose layout is to be rebuilt.
SIGNOFF        := build/signoff
SIGNOFF_VERSION = SIGNOFF=$(shell signoff --version | tr -c 'A-Za-z0-9.+\n' _)
signoff_inputs = $(shell python3 scripts/signoff_inputs.py signoff/$(1).toml || echo unreadable-signoff-$(1))
signoff_stamp  = +$(shell scripts/content_stamp.sh $@ $(1) $(filter-out FORCE build/%,$^) \
		$(addprefix ?,$(filter build/%,$^)) $(SIGNOFF_VERSION) $(KIT) || echo false)
PART_RESULT    := $(SIGNOFF)/own/signoff_imarx_partition.result
TOP_RESULT     := $(SIGNOFF)/own/signoff_imarx.result

# scripts/signoff.sh records a failed level and still exits 0, so only a
# passing run marks the stamp as built, and a failed level runs again.
# Removing a level's result file runs it again too.
signed         = @if grep -q '^signoff_[a-z_]*,pass,' $@; then scripts/content_stamp.sh --built $<; fi

# Partition, which waits only for its own views, so that under make -j 2 it
# runs beside the top's build
PART_SIGNOFF_STAGES := $(foreach s,synth final gds,$(PART)/stamps/$(s))

$(SIGNOFF)/stamps/imarx_partition: $(call signoff_inputs,imarx_partition) $(PART_SIGNOFF_STAGES) FORCE
	$(call signoff_stamp,$(PART_RESULT))

$(PART_RESULT): $(SIGNOFF)/stamps/imarx_partition | views-partition
	scripts/signoff.sh --level imarx_partition
	$(signed)

$(SIGNOFF)/imarx_partition/report.json: $(PART_RESULT) ;

# Top.  Its levels check reads the partition's recorded run, so the top's
# run follows that one and is redone after each new run of the partition.
TOP_SIGNOFF_STAGES := $(foreach s,synth final gds,$(TOP)/stamps/$(s)) $(PART)/stamps/gds \
		$(foreach v,lef $(CORNERS),$(PART)/stamps/view_$(v)) $(SIGNOFF)/stamps/imarx_partition

$(SIGNOFF)/stamps/imarx: $(call signoff_inputs,imarx) $(TOP_SIGNOFF_STAGES) FORCE
	$(call signoff_stamp,$(TOP_RESULT))

$(TOP_RESULT): $(SIGNOFF)/stamps/imarx | views-top
	scripts/signoff.sh --level imarx
	$(signed)

signoff-partition: views-partition $(PART_RESULT)
signoff-top: views-top $(TOP_RESULT)

# The own checks and the verdict run every time
signoff: signoff-partition signoff-top
	scripts/signoff.sh --finish

# The release bars on both levels (signoff run --release), which compare
# the figures with the committed runs/signoff.csv: after make signoff and a
# commit of its record
release: views-top
	scripts/signoff.sh --release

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
	rm -rf $(PART)/*.odb $(PART)/*.png $(PART)/*.lib $(PART)/*.rpt $(PART)/final.* $(PART)/views $(PART)/scan_chains.txt $(PART)/stamps

clean-top:
	rm -rf $(TOP)/*.odb $(TOP)/*.png $(TOP)/*.rpt $(TOP)/final.* $(TOP)/views $(TOP)/scan_chains.txt $(TOP)/stamps
