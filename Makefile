FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PROJECT_DIR := $(CURDIR)
BUILD := build
PARTITION := $(BUILD)/sampler_partition
TOP := $(BUILD)/bohorok_tex

# yosys's abc hangs with a long TMPDIR when TERM is unset
export TMPDIR := /tmp
export FLOW_HOME NUM_CORES PROJECT_DIR


.PHONY: pictures
.PHONY: unit-tests
.PHONY: all synth-partition floorplan-partition pdn-partition scan-partition place-partition cts-partition abstract-partition \
        synth-top floorplan-top pdn-top scan-top place-top check-floorplan ci-flow ci clean-partition clean-top FORCE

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

$(PARTITION)/synth.hash: FORCE
	$(call stamp,$(PARTITION_FILES) flow/sampler_partition/config.mk flow/sampler_partition.sdc,$(DONT_USE))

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
	$(call stamp,$(PARTITION)/3_place.odb flow/scripts/cts.tcl flow/sampler_partition.sdc)
$(PARTITION)/4_cts.odb: $(PARTITION)/cts.hash $(PARTITION)/3_place.odb
	$(call openroad_stage,sampler_partition,cts,$(PARTITION)/3_place.odb)
cts-partition: $(PARTITION)/4_cts.odb

# hand-off views for the top
# one corner a session, from constraints without the port driver
$(PARTITION)/abstract.hash: $(PARTITION)/3_place.odb FORCE
	$(call stamp,$(PARTITION)/3_place.odb flow/scripts/abstract.tcl flow/sampler_partition.sdc $(STAGE_COMMON))
$(PARTITION)/sampler_partition.lef: $(PARTITION)/abstract.hash $(PARTITION)/3_place.odb
	$(call openroad_stage,sampler_partition,abstract,$(PARTITION)/3_place.odb,VIEW_CORNER=slow TIMING_VIEW=1,_slow)
	$(call openroad_stage,sampler_partition,abstract,$(PARTITION)/3_place.odb,VIEW_CORNER=fast TIMING_VIEW=1,_fast)
	$(call openroad_stage,sampler_partition,abstract,$(PARTITION)/3_place.odb,VIEW_CORNER=typical TIMING_VIEW=1,_typical)
abstract-partition: $(PARTITION)/sampler_partition.lef

# top
$(TOP)/synth.hash: FORCE
	$(call stamp,$(TOP_FILES) flow/bohorok_tex/config.mk flow/bohorok_tex.sdc,$(DONT_USE))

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

# checks
# layout picture
# doc/images/sampler_partition_placed.png is made here from the placed partition and committed
pictures: $(PARTITION)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PARTITION)/3_place.odb PICTURE_PNG=doc/images/sampler_partition_placed.png \
	  PICTURE_WIDTH=360 openroad -exit -no_init flow/scripts/layout_picture.tcl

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
