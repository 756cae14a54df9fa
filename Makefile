FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
PROJECT_DIR := $(CURDIR)
BUILD := build
PARTITION := $(BUILD)/sampler_partition
TOP := $(BUILD)/bohorok_tex

# yosys's abc hangs with a long TMPDIR when TERM is unset
export TMPDIR := /tmp
export FLOW_HOME NUM_CORES PROJECT_DIR


.PHONY: pictures
.PHONY: unit-tests
.PHONY: all synth-partition floorplan-partition pdn-partition scan-partition place-partition cts-partition grt-partition route-partition eco-partition final-partition gds-partition abstract-partition \
        synth-top floorplan-top pdn-top scan-top place-top cts-top grt-top route-top eco-top final-top gds-top abstract-top views signoff check-floorplan ci-flow ci clean-partition clean-top FORCE

all: place-partition

-include model/model.mk

# rtl sources
# design.json and designs/sampler_partition.json give the lists, else every file in rtl/ with the package first
json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_FALLBACK := rtl/bohorok_pkg.sv $(filter-out rtl/bohorok_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_FILES ?= $(if $(wildcard design.json),$(call json_files,design.json),$(RTL_FALLBACK))
PARTITION_FILES ?= $(if $(wildcard designs/sampler_partition.json),$(call json_files,designs/sampler_partition.json),$(RTL_FALLBACK))

# content stamps
# a stage's stamp holds the hash of its inputs and is rewritten only when that hash changes,
# so a stage reruns on a change of content and never on a date alone. a stamp waits for the
# stage before it, or it would hash that stage's old output and rerun the stage once more.
define stamp
	@mkdir -p $(dir $@)
	@{ sha1sum $(1); echo '$(2)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
# DFFHQx4 has no scan twin, and the platform's own list would replace a setting made in config.mk
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
       PARTITION_FILES='$(abspath $(PARTITION_FILES))' TOP_FILES='$(abspath $(TOP_FILES))' \
       'DONT_USE_CELLS=$(DONT_USE)' NUM_CORES=$(NUM_CORES) SKIP_REPORT_METRICS=1
orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs_reports = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base

# synthesis takes its clock period from config.mk and only copies the SDC, so the SDC is no input here
$(PARTITION)/synth.hash: FORCE
	$(call stamp,$(PARTITION_FILES) flow/sampler_partition/config.mk,$(DONT_USE))

$(PARTITION)/1_synth.v: $(PARTITION)/synth.hash
	rm -rf $(call orfs_results,sampler_partition)
	$(call orfs,sampler_partition) do-yosys-canonicalize
	$(call orfs,sampler_partition) do-yosys
	cp $(call orfs_results,sampler_partition)/1_2_yosys.v $@
	mkdir -p $(PARTITION)/reports
	cp $(call orfs_reports,sampler_partition)/synth_stat.txt $(PARTITION)/reports/synth_stat.txt

synth-partition: $(PARTITION)/1_synth.v

# own stages
# each runs one script on the previous database and writes the next one
openroad_stage = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
	env DESIGN=$(1) STAGE_IN=$(3) STAGE_OUT=$@ BUILD_DIR=$(BUILD)/$(1) $(4) \
	openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/$(2).tcl \
	> $(BUILD)/$(1)/logs/$(2)$(5).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2)$(5).log; exit 1; }
STAGE_COMMON := flow/scripts/libraries.tcl

$(PARTITION)/floorplan.hash: $(PARTITION)/1_synth.v FORCE
	$(call stamp,$(PARTITION)/1_synth.v flow/scripts/floorplan_partition.tcl flow/sampler_partition.sdc $(STAGE_COMMON))
$(PARTITION)/2_1_floorplan.odb: $(PARTITION)/floorplan.hash $(PARTITION)/1_synth.v
	$(call openroad_stage,sampler_partition,floorplan_partition,$(PARTITION)/1_synth.v)
floorplan-partition: $(PARTITION)/2_1_floorplan.odb

$(PARTITION)/pdn.hash: $(PARTITION)/2_1_floorplan.odb FORCE
	$(call stamp,$(PARTITION)/2_1_floorplan.odb flow/scripts/pdn_partition.tcl $(STAGE_COMMON))
$(PARTITION)/2_2_pdn.odb: $(PARTITION)/pdn.hash $(PARTITION)/2_1_floorplan.odb
	$(call openroad_stage,sampler_partition,pdn_partition,$(PARTITION)/2_1_floorplan.odb)
pdn-partition: $(PARTITION)/2_2_pdn.odb

$(PARTITION)/scan.hash: $(PARTITION)/2_2_pdn.odb FORCE
	$(call stamp,$(PARTITION)/2_2_pdn.odb flow/scripts/scan_swap.tcl $(STAGE_COMMON))
$(PARTITION)/2_3_scan.odb: $(PARTITION)/scan.hash $(PARTITION)/2_2_pdn.odb
	$(call openroad_stage,sampler_partition,scan_swap,$(PARTITION)/2_2_pdn.odb)
scan-partition: $(PARTITION)/2_3_scan.odb

$(PARTITION)/place.hash: $(PARTITION)/2_3_scan.odb FORCE
	$(call stamp,$(PARTITION)/2_3_scan.odb flow/scripts/place.tcl flow/sampler_partition.sdc $(STAGE_COMMON))
$(PARTITION)/3_place.odb: $(PARTITION)/place.hash $(PARTITION)/2_3_scan.odb
	$(call openroad_stage,sampler_partition,place,$(PARTITION)/2_3_scan.odb)
place-partition: $(PARTITION)/3_place.odb

$(PARTITION)/cts.hash: $(PARTITION)/3_place.odb FORCE
	$(call stamp,$(PARTITION)/3_place.odb flow/scripts/cts_partition.tcl flow/scripts/corners.tcl flow/sampler_partition.sdc)
$(PARTITION)/4_cts.odb: $(PARTITION)/cts.hash $(PARTITION)/3_place.odb
	$(call openroad_stage,sampler_partition,cts_partition,$(PARTITION)/3_place.odb)
cts-partition: $(PARTITION)/4_cts.odb

$(PARTITION)/grt.hash: $(PARTITION)/4_cts.odb FORCE
	$(call stamp,$(PARTITION)/4_cts.odb flow/scripts/global_route.tcl flow/scripts/corners.tcl flow/sampler_partition.sdc)
$(PARTITION)/5_1_grt.odb: $(PARTITION)/grt.hash $(PARTITION)/4_cts.odb
	$(call openroad_stage,sampler_partition,global_route,$(PARTITION)/4_cts.odb)
grt-partition: $(PARTITION)/5_1_grt.odb

$(PARTITION)/route.hash: $(PARTITION)/5_1_grt.odb FORCE
	$(call stamp,$(PARTITION)/5_1_grt.odb flow/scripts/detail_route.tcl flow/scripts/corners.tcl flow/sampler_partition.sdc)
$(PARTITION)/5_2_route.odb: $(PARTITION)/route.hash $(PARTITION)/5_1_grt.odb
	$(call openroad_stage,sampler_partition,detail_route,$(PARTITION)/5_1_grt.odb)
route-partition: $(PARTITION)/5_2_route.odb

# the last violations are repaired on the routed database by threshold-voltage swaps alone
$(PARTITION)/eco.hash: $(PARTITION)/5_2_route.odb FORCE
	$(call stamp,$(PARTITION)/5_2_route.odb flow/scripts/eco.tcl flow/scripts/corners.tcl flow/sampler_partition.sdc)
$(PARTITION)/5_3_eco.odb: $(PARTITION)/eco.hash $(PARTITION)/5_2_route.odb
	$(call openroad_stage,sampler_partition,eco,$(PARTITION)/5_2_route.odb)
eco-partition: $(PARTITION)/5_3_eco.odb

$(PARTITION)/final.hash: $(PARTITION)/5_3_eco.odb FORCE
	$(call stamp,$(PARTITION)/5_3_eco.odb flow/scripts/final.tcl flow/scripts/corners.tcl flow/sampler_partition.sdc)
$(PARTITION)/6_final.odb: $(PARTITION)/final.hash $(PARTITION)/5_3_eco.odb
	$(call openroad_stage,sampler_partition,final,$(PARTITION)/5_3_eco.odb)
final-partition: $(PARTITION)/6_final.odb

# layout, streamed by the flow's own merge from the final DEF
$(PARTITION)/6_final.gds: $(PARTITION)/6_final.odb
	mkdir -p $(call orfs_results,sampler_partition)
	cp $(PARTITION)/6_final.def $(call orfs_results,sampler_partition)/6_final.def
	$(call orfs,sampler_partition) do-gds > $(PARTITION)/logs/gds.log 2>&1 || { tail -n 30 $(PARTITION)/logs/gds.log; exit 1; }
	cp $(call orfs_results,sampler_partition)/6_final.gds $@
gds-partition: $(PARTITION)/6_final.gds

# hand-off views for the top
# one corner a session, from constraints without the port driver
$(PARTITION)/abstract.hash: $(PARTITION)/6_final.odb FORCE
	$(call stamp,$(PARTITION)/6_final.odb $(PARTITION)/6_final.spef flow/scripts/abstract.tcl flow/sampler_partition.sdc $(STAGE_COMMON))
$(PARTITION)/sampler_partition.lef: $(PARTITION)/abstract.hash $(PARTITION)/6_final.odb
	$(call openroad_stage,sampler_partition,abstract,$(PARTITION)/6_final.odb,VIEW_CORNER=slow TIMING_VIEW=1,_slow)
	$(call openroad_stage,sampler_partition,abstract,$(PARTITION)/6_final.odb,VIEW_CORNER=fast TIMING_VIEW=1,_fast)
	$(call openroad_stage,sampler_partition,abstract,$(PARTITION)/6_final.odb,VIEW_CORNER=typical TIMING_VIEW=1,_typical)
abstract-partition: $(PARTITION)/sampler_partition.lef

# top
$(TOP)/synth.hash: FORCE
	$(call stamp,$(TOP_FILES) flow/bohorok_tex/config.mk,$(DONT_USE))

$(TOP)/1_synth.v: $(TOP)/synth.hash
	rm -rf $(call orfs_results,bohorok_tex)
	$(call orfs,bohorok_tex) do-yosys-canonicalize
	$(call orfs,bohorok_tex) do-yosys
	# the reader copies the partition's parameters onto each black-box instance, and OpenSTA reads no parameters
	perl -0pe 's/sampler_partition #\(.*?\n\s*\) (u_\w+) \(/sampler_partition $$1 (/gs' \
	  $(call orfs_results,bohorok_tex)/1_2_yosys.v > $@
	mkdir -p $(TOP)/reports
	cp $(call orfs_reports,bohorok_tex)/synth_stat.txt $(TOP)/reports/synth_stat.txt

synth-top: $(TOP)/1_synth.v

$(TOP)/floorplan.hash: $(TOP)/1_synth.v $(PARTITION)/sampler_partition.lef FORCE
	$(call stamp,$(TOP)/1_synth.v $(PARTITION)/sampler_partition.lef flow/scripts/floorplan_top.tcl flow/bohorok_tex.sdc $(STAGE_COMMON))
$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.hash $(TOP)/1_synth.v $(PARTITION)/sampler_partition.lef
	$(call openroad_stage,bohorok_tex,floorplan_top,$(TOP)/1_synth.v)
floorplan-top: $(TOP)/2_1_floorplan.odb

$(TOP)/pdn.hash: $(TOP)/2_1_floorplan.odb FORCE
	$(call stamp,$(TOP)/2_1_floorplan.odb flow/scripts/pdn_top.tcl $(STAGE_COMMON))
$(TOP)/2_2_pdn.odb: $(TOP)/pdn.hash $(TOP)/2_1_floorplan.odb
	$(call openroad_stage,bohorok_tex,pdn_top,$(TOP)/2_1_floorplan.odb)
pdn-top: $(TOP)/2_2_pdn.odb

$(TOP)/scan.hash: $(TOP)/2_2_pdn.odb FORCE
	$(call stamp,$(TOP)/2_2_pdn.odb flow/scripts/scan_swap.tcl $(STAGE_COMMON))
$(TOP)/2_3_scan.odb: $(TOP)/scan.hash $(TOP)/2_2_pdn.odb
	$(call openroad_stage,bohorok_tex,scan_swap,$(TOP)/2_2_pdn.odb)
scan-top: $(TOP)/2_3_scan.odb

$(TOP)/place.hash: $(TOP)/2_3_scan.odb FORCE
	$(call stamp,$(TOP)/2_3_scan.odb flow/scripts/place.tcl flow/bohorok_tex.sdc $(STAGE_COMMON))
$(TOP)/3_place.odb: $(TOP)/place.hash $(TOP)/2_3_scan.odb
	$(call openroad_stage,bohorok_tex,place,$(TOP)/2_3_scan.odb)
place-top: $(TOP)/3_place.odb

# the top's tree is balanced to the partition's register arrivals, read from its routed netlist and parasitics
$(TOP)/cts.hash: $(TOP)/3_place.odb $(PARTITION)/6_final.odb FORCE
	$(call stamp,$(TOP)/3_place.odb $(PARTITION)/6_final.v $(PARTITION)/6_final.spef flow/scripts/cts_top.tcl flow/scripts/corners.tcl flow/bohorok_tex.sdc)
$(TOP)/4_cts.odb: $(TOP)/cts.hash $(TOP)/3_place.odb
	$(call openroad_stage,bohorok_tex,cts_top,$(TOP)/3_place.odb)
cts-top: $(TOP)/4_cts.odb

$(TOP)/grt.hash: $(TOP)/4_cts.odb FORCE
	$(call stamp,$(TOP)/4_cts.odb flow/scripts/global_route_top.tcl flow/scripts/global_route.tcl flow/scripts/corners.tcl flow/bohorok_tex.sdc)
$(TOP)/5_1_grt.odb: $(TOP)/grt.hash $(TOP)/4_cts.odb
	$(call openroad_stage,bohorok_tex,global_route_top,$(TOP)/4_cts.odb)
grt-top: $(TOP)/5_1_grt.odb

$(TOP)/route.hash: $(TOP)/5_1_grt.odb FORCE
	$(call stamp,$(TOP)/5_1_grt.odb flow/scripts/detail_route.tcl flow/scripts/corners.tcl flow/bohorok_tex.sdc)
$(TOP)/5_2_route.odb: $(TOP)/route.hash $(TOP)/5_1_grt.odb
	$(call openroad_stage,bohorok_tex,detail_route,$(TOP)/5_1_grt.odb)
route-top: $(TOP)/5_2_route.odb

# the last violations are repaired on the routed database, as a stage of its own
$(TOP)/eco.hash: $(TOP)/5_2_route.odb FORCE
	$(call stamp,$(TOP)/5_2_route.odb $(PARTITION)/sampler_partition_slow.lib $(PARTITION)/sampler_partition_fast.lib flow/scripts/eco.tcl flow/scripts/corners.tcl flow/bohorok_tex.sdc)
$(TOP)/5_3_eco.odb: $(TOP)/eco.hash $(TOP)/5_2_route.odb
	$(call openroad_stage,bohorok_tex,eco,$(TOP)/5_2_route.odb)
eco-top: $(TOP)/5_3_eco.odb

$(TOP)/final.hash: $(TOP)/5_3_eco.odb FORCE
	$(call stamp,$(TOP)/5_3_eco.odb flow/scripts/final_top.tcl flow/scripts/final.tcl flow/scripts/corners.tcl flow/bohorok_tex.sdc)
$(TOP)/6_final.odb: $(TOP)/final.hash $(TOP)/5_3_eco.odb
	$(call openroad_stage,bohorok_tex,final_top,$(TOP)/5_3_eco.odb)
final-top: $(TOP)/6_final.odb

# the partition's layout is merged in as a block
# the list given here replaces the platform's, which also names the RVT and SLVT cells' views
TOP_GDS_LEFS := $(foreach vt,R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(abspath $(PARTITION))/sampler_partition.lef
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PARTITION)/6_final.gds
	mkdir -p $(call orfs_results,bohorok_tex)
	cp $(TOP)/6_final.def $(call orfs_results,bohorok_tex)/6_final.def
	$(call orfs,bohorok_tex) 'ADDITIONAL_LEFS=$(TOP_GDS_LEFS)' \
	  'ADDITIONAL_GDS=$(abspath $(PARTITION))/6_final.gds' do-gds > $(TOP)/logs/gds.log 2>&1 || { tail -n 30 $(TOP)/logs/gds.log; exit 1; }
	cp $(call orfs_results,bohorok_tex)/6_final.gds $@
gds-top: $(TOP)/6_final.gds

# hand-off views of the top
$(TOP)/abstract.hash: $(TOP)/6_final.odb FORCE
	$(call stamp,$(TOP)/6_final.odb $(TOP)/6_final.spef flow/scripts/abstract.tcl flow/bohorok_tex.sdc $(STAGE_COMMON))
$(TOP)/bohorok_tex.lef: $(TOP)/abstract.hash $(TOP)/6_final.odb
	$(call openroad_stage,bohorok_tex,abstract,$(TOP)/6_final.odb,VIEW_CORNER=slow TIMING_VIEW=1,_slow)
	$(call openroad_stage,bohorok_tex,abstract,$(TOP)/6_final.odb,VIEW_CORNER=fast TIMING_VIEW=1,_fast)
	$(call openroad_stage,bohorok_tex,abstract,$(TOP)/6_final.odb,VIEW_CORNER=typical TIMING_VIEW=1,_typical)
abstract-top: $(TOP)/bohorok_tex.lef

# every level's GDS, LEF, Liberty by corner, netlist, SPEF and SDC in one folder a level
# $(1) is the build folder that holds the levels, $(2) the folder of the views
define write_views
	for level in sampler_partition bohorok_tex; do \
	  mkdir -p $(2)/$$level && \
	  cp $(1)/$$level/6_final.gds $(2)/$$level/$$level.gds && \
	  cp $(1)/$$level/$$level.lef $(1)/$$level/$${level}_slow.lib $(1)/$$level/$${level}_fast.lib \
	    $(1)/$$level/$${level}_typical.lib $(2)/$$level/ && \
	  cp $(1)/$$level/6_final.v $(2)/$$level/$$level.v && \
	  cp $(1)/$$level/6_final.spef $(2)/$$level/$$level.spef || exit 1; \
	  for mode in func shift; do \
	    env DESIGN=$$level STAGE_IN=$(1)/$$level/6_final.odb STAGE_OUT=$(2)/$$level/$${level}_$$mode.sdc \
	      BUILD_DIR=$(1)/$$level SDC_MODE=$$mode openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/mode_sdc.tcl \
	      > $(1)/$$level/logs/mode_sdc_$$mode.log 2>&1 || { tail -n 20 $(1)/$$level/logs/mode_sdc_$$mode.log; exit 1; }; \
	  done || exit 1; \
	done
endef
VIEWS := $(BUILD)/views
views: $(PARTITION)/6_final.gds $(PARTITION)/sampler_partition.lef $(TOP)/6_final.gds $(TOP)/bohorok_tex.lef
	$(call write_views,$(BUILD),$(VIEWS))

# the hand-off views read back in fresh sta sessions, the top on the partition's Liberty views,
# at SS and FF in both modes
.PHONY: view-readback
READBACK_OUT ?= $(BUILD)/readback
view-readback:
	@status=0; \
	for corner in slow fast; do for mode in func shift; do \
	  mkdir -p $(READBACK_OUT); \
	  env VIEWS=$(VIEWS) VIEW_CORNER=$$corner SIGNOFF_MODE=$$mode sta -no_init -no_splash -exit -threads $(NUM_CORES) \
	    scripts/view_readback.tcl > $(READBACK_OUT)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep '^readback' $(READBACK_OUT)/$${mode}_$$corner.log; \
	  grep -q '^readback: PASS' $(READBACK_OUT)/$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# checks
# layout pictures
# the routed partition and top are drawn into doc/images and committed; the top's merged GDS too,
# with the partitions' layout in it
pictures: $(PARTITION)/6_final.odb $(TOP)/6_final.odb $(TOP)/6_final.gds
	$${PYTHON_EXE:-python3} scripts/gds_picture.py $(TOP)/6_final.gds doc/images/bohorok_tex_layout.png 360
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PARTITION)/6_final.odb PICTURE_PNG=doc/images/sampler_partition_routed.png \
	  PICTURE_WIDTH=360 PICTURE_WIRES=1 openroad -exit -no_init flow/scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(TOP)/6_final.odb PICTURE_PNG=doc/images/bohorok_tex_routed.png \
	  PICTURE_WIDTH=480 PICTURE_WIRES=1 openroad -exit -no_init flow/scripts/layout_picture.tcl

check-floorplan: $(PARTITION)/3_place.odb
	CHECK_DB=$(PARTITION)/3_place.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# the partition through global placement, failing on unconstrained endpoints, unmatched
# constraints, illegal macros and unconnected supplies
ci-flow: $(PARTITION)/3_place.odb
	scripts/check_logs.sh $(PARTITION)

# unit testbenches in tests/units under Verilator, a few seeds each
unit-tests:
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) scripts/unit_tests.sh

# every CI step, on a build folder of its own when the clone has none
ci:
	@[ -d $(BUILD) ] || mkdir -p $(BUILD)
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) scripts/ci.sh

clean-partition:
	rm -rf $(PARTITION)

clean-top:
	rm -rf $(TOP)

# targets that sign-off does not measure
# a % in a parasitics path stands for the corner, and none leaves that level's parasitics out
.PHONY: flat-timing check-targets pin-order
FLAT_PARTITION_NETLIST ?= $(PARTITION)/6_final.v
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_PARTITION_SPEF ?= $(PARTITION)/6_final.spef
FLAT_TOP_SPEF ?= $(TOP)/6_final.spef
FLAT_REPORTS ?= $(BUILD)/flat_timing
flat_session = mkdir -p $(FLAT_REPORTS)/$(1)/$(2) && \
	env SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(FLAT_REPORTS)/$(1)/$(2) \
	FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_PARTITION_SPEF=$(subst %,$(2),$(FLAT_PARTITION_SPEF)) FLAT_TOP_SPEF=$(subst %,$(2),$(FLAT_TOP_SPEF)) \
	sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/flat_timing.tcl > $(FLAT_REPORTS)/$(1)/$(2)/flat_timing.log 2>&1 || status=1; \
	grep -E '^(flat_timing|parasitics|constraints|slack|boundary|clock|miss)' $(FLAT_REPORTS)/$(1)/$(2)/flat_timing.log;
flat-timing:
	@status=0; \
	$(call flat_session,func,slow) \
	$(call flat_session,func,fast) \
	$(call flat_session,shift,slow) \
	$(call flat_session,shift,fast) \
	exit $$status

TARGETS_PARTITION_DB ?= $(PARTITION)/6_final.odb
TARGETS_TOP_DB ?= $(TOP)/6_final.odb
TARGETS_PARTITION_REPORT ?= $(BUILD)/signoff/sampler_partition/report.json
TARGETS_TOP_REPORT ?= $(BUILD)/signoff/bohorok_tex/report.json
TARGETS_PARTITION_PLACED_DB ?= $(PARTITION)/3_place.odb
TARGETS_TOP_PLACED_DB ?= $(TOP)/3_place.odb
check-targets:
	env TARGETS_PARTITION_DB=$(TARGETS_PARTITION_DB) TARGETS_TOP_DB=$(TARGETS_TOP_DB) \
	  TARGETS_PARTITION_REPORT=$(TARGETS_PARTITION_REPORT) TARGETS_TOP_REPORT=$(TARGETS_TOP_REPORT) \
	  TARGETS_PARTITION_PLACED_DB=$(TARGETS_PARTITION_PLACED_DB) TARGETS_TOP_PLACED_DB=$(TARGETS_TOP_PLACED_DB) \
	  TARGETS_PIN_ORDER=doc/pin_order.rst openroad -exit -no_init -threads $(NUM_CORES) scripts/check_targets.tcl

# power at the workload (TT) on a placed or built database, from an RTL run of the bench
# POWER_SOURCE names another checkout whose RTL matches the database. at the top each partition
# counts with the estimate of the partition's final database beside it, or with POWER_PARTITION_MW
.PHONY: power-estimate
POWER_LEVEL ?= sampler_partition
POWER_DB ?= $(BUILD)/$(POWER_LEVEL)/4_cts.odb
power-estimate:
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) POWER_LEVEL=$(POWER_LEVEL) POWER_DB=$(POWER_DB) \
	  POWER_OUT=$(BUILD)/power_estimate scripts/power_estimate.sh

# lookups_per_cycle over draws of the workload's footprints (seed 0 is the sign-off bench's draw),
# at each REGROUP_DEPTH of DEPTHS; RTL only, no layout
.PHONY: workload-draws
DEPTHS ?= 15
SEEDS ?= $(shell seq -s ' ' 0 31)
workload-draws:
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) DEPTHS="$(DEPTHS)" SEEDS="$(SEEDS)" scripts/workload_draws.sh

# workload-draws on a bad input: runs cut off after 0.2 s must fail it with its own message
.PHONY: workload-draws-fails-once
workload-draws-fails-once:
	mkdir -p $(BUILD)/workload_draws_fail
	! env BUILD=$(BUILD)/workload_draws_fail NUM_CORES=$(NUM_CORES) DEPTHS=15 SEEDS="0 1" RUN_TIMEOUT=0.2 \
	  scripts/workload_draws.sh > $(BUILD)/workload_draws_fail/timeout.log 2>&1
	grep '^depth 15 seed 0: exit status 124' $(BUILD)/workload_draws_fail/timeout.log
	grep '^workload-draws: depth 15: no run gave a figure' $(BUILD)/workload_draws_fail/timeout.log

# doc/pin_order.rst is generated here from the placed top and committed
PIN_ORDER_DB ?= $(TOP)/3_place.odb
pin-order:
	env PIN_ORDER_DB=$(PIN_ORDER_DB) PIN_ORDER_DOC=doc/pin_order.rst openroad -exit -no_init -threads $(NUM_CORES) scripts/pin_order.tcl

# own simulation checks
# scan shift through every chain, on netlists written from the final databases or named by PARTITION_NETLIST and TOP_NETLIST
.PHONY: scan-sim fourstate-sim
scan-sim:
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) PARTITION_NETLIST=$(PARTITION_NETLIST) TOP_NETLIST=$(TOP_NETLIST) scripts/scan_shift.sh

# no unknown control output after reset, on the synthesized netlists
fourstate-sim:
	BUILD=$(BUILD) PARTITION_SYNTH_NETLIST=$(PARTITION_SYNTH_NETLIST) TOP_SYNTH_NETLIST=$(TOP_SYNTH_NETLIST) scripts/fourstate.sh

# each copy's flat need through its partition pins against the port budgets, at SS in func
.PHONY: port-budgets
PORT_BUDGETS_SDC ?= flow/sampler_partition.sdc
port-budgets:
	mkdir -p $(FLAT_REPORTS)/budgets
	env BUDGET_SDC=$(PORT_BUDGETS_SDC) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_PARTITION_SPEF=$(subst %,slow,$(FLAT_PARTITION_SPEF)) FLAT_TOP_SPEF=$(subst %,slow,$(FLAT_TOP_SPEF)) \
	  FLAT_REPORTS=$(FLAT_REPORTS)/budgets \
	  sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/port_budgets.tcl > $(FLAT_REPORTS)/budgets/port_budgets.log 2>&1; \
	  status=$$?; grep -E '^(port_budgets|need|closest|miss)' $(FLAT_REPORTS)/budgets/port_budgets.log; \
	  grep -q '^port_budgets: PASS' $(FLAT_REPORTS)/budgets/port_budgets.log || status=1; exit $$status

# the partition's clock latency budget, late at SS in func on its routed netlist and SPEF
.PHONY: clock-budget
CLOCK_BUDGET_NETLIST ?= $(PARTITION)/6_final.v
CLOCK_BUDGET_SPEF ?= $(PARTITION)/6_final.spef
CLOCK_BUDGET_REPORTS ?= $(BUILD)/clock_budget
clock-budget:
	mkdir -p $(CLOCK_BUDGET_REPORTS)
	env CLOCK_BUDGET_NETLIST=$(CLOCK_BUDGET_NETLIST) CLOCK_BUDGET_SPEF=$(CLOCK_BUDGET_SPEF) CLOCK_BUDGET_REPORTS=$(CLOCK_BUDGET_REPORTS) \
	  sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/clock_budget.tcl > $(CLOCK_BUDGET_REPORTS)/clock_budget.log 2>&1; \
	  status=$$?; grep '^clock_budget' $(CLOCK_BUDGET_REPORTS)/clock_budget.log; \
	  grep -q '^clock_budget: PASS' $(CLOCK_BUDGET_REPORTS)/clock_budget.log || status=1; exit $$status

# the port budgets, the view read-back and the clock latency budget, each on a bad input on which
# it must fail with its own message
.PHONY: checks-fail-once
FAIL_ONCE_OUT ?= $(BUILD)/checks_fail_once
checks-fail-once:
	mkdir -p $(FAIL_ONCE_OUT)/budgets $(FAIL_ONCE_OUT)/readback $(FAIL_ONCE_OUT)/clock_budget
	! env BUDGET_SDC=/dev/null FLAT_REPORTS=$(FAIL_ONCE_OUT)/budgets \
	  sta -no_init -no_splash -exit scripts/port_budgets.tcl > $(FAIL_ONCE_OUT)/budgets/no_budgets.log 2>&1
	grep '^port_budgets: FAIL, /dev/null sets no func budgets' $(FAIL_ONCE_OUT)/budgets/no_budgets.log
	tclsh tests/cases/lower_port_budget.tcl flow/sampler_partition.sdc $(FAIL_ONCE_OUT)/budgets/lowered.sdc north_in 300
	! env BUDGET_SDC=$(FAIL_ONCE_OUT)/budgets/lowered.sdc FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_PARTITION_SPEF=$(subst %,slow,$(FLAT_PARTITION_SPEF)) FLAT_TOP_SPEF=$(subst %,slow,$(FLAT_TOP_SPEF)) \
	  FLAT_REPORTS=$(FAIL_ONCE_OUT)/budgets \
	  sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/port_budgets.tcl > $(FAIL_ONCE_OUT)/budgets/lowered.log 2>&1
	grep '^miss: north_in of u_part_' $(FAIL_ONCE_OUT)/budgets/lowered.log
	grep -E '^port_budgets: FAIL, [1-9][0-9]* of [0-9]+ needs exceed' $(FAIL_ONCE_OUT)/budgets/lowered.log
	! env VIEWS=$(VIEWS) VIEW_CORNER=slow SIGNOFF_MODE=func VIEW_EXTRA_SDC=tests/cases/readback_uncertainty.sdc \
	  sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/view_readback.tcl > $(FAIL_ONCE_OUT)/readback/uncertainty.log 2>&1
	grep '^readback: FAIL, func at slow, negative slack: setup -[0-9.]* ps .*, hold -[0-9.]* ps' $(FAIL_ONCE_OUT)/readback/uncertainty.log
	! env CLOCK_BUDGET_MAX=200 CLOCK_BUDGET_NETLIST=$(CLOCK_BUDGET_NETLIST) CLOCK_BUDGET_SPEF=$(CLOCK_BUDGET_SPEF) \
	  CLOCK_BUDGET_REPORTS=$(FAIL_ONCE_OUT)/clock_budget \
	  sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/clock_budget.tcl > $(FAIL_ONCE_OUT)/clock_budget/late.log 2>&1
	grep -E '^clock_budget: FAIL, [1-9][0-9]* sinks after 200 ps' $(FAIL_ONCE_OUT)/clock_budget/late.log

# every level from the netlists to GDS, the sign-off command at each level, then the own checks
# every step runs after a failure, and the target fails if any step failed
.PHONY: signoff
signoff: views
	@status=0; \
	signoff run signoff/sampler_partition.toml -j $(NUM_CORES) --out $(BUILD)/signoff/sampler_partition || status=1; \
	signoff run signoff/bohorok_tex.toml -j $(NUM_CORES) --out $(BUILD)/signoff/bohorok_tex || status=1; \
	$(MAKE) --no-print-directory scan-sim BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory fourstate-sim BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory flat-timing BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory port-budgets BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory clock-budget BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory view-readback BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory check-targets BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) || status=1; \
	exit $$status
