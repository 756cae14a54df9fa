MODEL_BUILD := build/model
MODEL_TIMEOUT := 300

# build and run one verifier: name, source, expectation (pass, or a message it must report)
define model_run
	rumur --quiet --colour off --threads 4 --output $(MODEL_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	echo "$(1):"; \
	grep -E 'cover "|violated|failed|Assertion|error\(s\) found|No error found|states, .* rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ "$(3)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then echo "$(1): PASS"; \
	  else echo "$(1): FAIL"; exit 1; fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q '$(3)' $(MODEL_BUILD)/$(1).log; then echo "$(1): PASS, fails as expected"; \
	  else echo "$(1): FAIL, expected the error '$(3)'"; exit 1; fi; \
	fi
endef

# seeded errors, each of which the checker must report
PROTOCOL_VICTIM_SED := s/if !way_owned(s, lru\[s\]) then/if true then/
PIPELINE_R9_SED := -e 's/^    written: array\[bank_id\] of 0\.\.BEATS;$$/&\n    row: row_t;/' \
	-e 's/^          miss\[free_reg\]\.way := victim;$$/&\n          miss[free_reg].row := tag_compare.row;/' \
	-e 's/fill_update\.row := tags\[set_of(miss\[fill_read_reg\]\.line)\];/fill_update.row := miss[fill_read_reg].row;/'

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(call model_run,protocol,model/protocol.m,pass)
	$(call model_run,pipeline,model/pipeline.m,pass)

	sed '$(PROTOCOL_VICTIM_SED)' model/protocol.m > $(MODEL_BUILD)/protocol_victim.m
	! cmp -s model/protocol.m $(MODEL_BUILD)/protocol_victim.m
	$(call model_run,protocol_victim,$(MODEL_BUILD)/protocol_victim.m,one miss register per way)

	sed $(PIPELINE_R9_SED) model/pipeline.m > $(MODEL_BUILD)/pipeline_r9.m
	test $$(diff model/pipeline.m $(MODEL_BUILD)/pipeline_r9.m | grep -c '^>') -eq 3
	$(call model_run,pipeline_r9,$(MODEL_BUILD)/pipeline_r9.m,owned way holds no valid tag)
