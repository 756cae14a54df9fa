# release 1.2, ECO 1
# release 1.1's sources stay as they are, and eco1.patch is applied to a copy of them
ECO1 := $(BUILD)/eco1
ECO1_SOURCES := $(shell find rtl tb tests/units -type f | LC_ALL=C sort)
ECO1_PARTITION_FILES := $(patsubst rtl/%,$(ECO1)/src/rtl/%,$(PARTITION_FILES))
ECO1_TOP_FILES := $(patsubst rtl/%,$(ECO1)/src/rtl/%,$(TOP_FILES))

.PHONY: eco1-sources eco1-unit-tests eco1-synth eco1-bench-fails-on-1.1

# patched copy
# a hunk that needs fuzz fails, and the copy is removed, so that no run sees a half-patched tree
$(ECO1)/sources.hash: FORCE
	$(call stamp,eco/eco1.patch $(ECO1_SOURCES))

$(ECO1)/src/patch.done: $(ECO1)/sources.hash
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src/tests
	cp -r rtl tb $(ECO1)/src/
	cp -r tests/units $(ECO1)/src/tests/
	patch -p1 -d $(ECO1)/src --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath eco/eco1.patch) \
	  || { rm -rf $(ECO1)/src; exit 1; }
	touch $@

eco1-sources: $(ECO1)/src/patch.done

# unit benches on the copy
eco1-unit-tests: $(ECO1)/src/patch.done
	BUILD=$(abspath $(ECO1)) NUM_CORES=$(NUM_CORES) UNIT_SOURCE_ROOT=$(abspath $(ECO1)/src) scripts/unit_tests.sh

# synthesis of the copy
# the release's own orfs call and rules, with the build folder and file lists of the copy
in_eco1 = $(let BUILD,$(ECO1),$(let PARTITION_FILES,$(ECO1_PARTITION_FILES),$(let TOP_FILES,$(ECO1_TOP_FILES),$(call $(1),$(2)))))

$(ECO1)/sampler_partition/synth.hash: $(ECO1)/src/patch.done FORCE
	$(call stamp,$(ECO1_PARTITION_FILES) flow/sampler_partition/config.mk,$(DONT_USE))

$(ECO1)/sampler_partition/1_synth.v: $(ECO1)/sampler_partition/synth.hash
	rm -rf $(call in_eco1,orfs_results,sampler_partition)
	$(call in_eco1,orfs,sampler_partition) do-yosys-canonicalize
	$(call in_eco1,orfs,sampler_partition) do-yosys
	cp $(call in_eco1,orfs_results,sampler_partition)/1_2_yosys.v $@
	mkdir -p $(ECO1)/sampler_partition/reports
	cp $(call in_eco1,orfs_reports,sampler_partition)/synth_stat.txt $(ECO1)/sampler_partition/reports/synth_stat.txt

$(ECO1)/bohorok_tex/synth.hash: $(ECO1)/src/patch.done FORCE
	$(call stamp,$(ECO1_TOP_FILES) flow/bohorok_tex/config.mk,$(DONT_USE))

$(ECO1)/bohorok_tex/1_synth.v: $(ECO1)/bohorok_tex/synth.hash
	rm -rf $(call in_eco1,orfs_results,bohorok_tex)
	$(call in_eco1,orfs,bohorok_tex) do-yosys-canonicalize
	$(call in_eco1,orfs,bohorok_tex) do-yosys
	# the reader copies the partition's parameters onto each black-box instance, and OpenSTA reads no parameters
	perl -0pe 's/sampler_partition #\(.*?\n\s*\) (u_\w+) \(/sampler_partition $$1 (/gs' \
	  $(call in_eco1,orfs_results,bohorok_tex)/1_2_yosys.v > $@
	mkdir -p $(ECO1)/bohorok_tex/reports
	cp $(call in_eco1,orfs_reports,bohorok_tex)/synth_stat.txt $(ECO1)/bohorok_tex/reports/synth_stat.txt

eco1-synth: $(ECO1)/sampler_partition/1_synth.v $(ECO1)/bohorok_tex/1_synth.v

# the directed tests on release 1.1's RTL, which must fail
eco1-bench-fails-on-1.1: $(ECO1)/src/patch.done
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) scripts/eco1_tests_on_release.sh
