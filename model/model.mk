# PROTOCOL MODELS
# Each run is one of the two models with some of its constants overridden,
# cut down so that it finishes within MODEL_LIMIT seconds.

MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 4 --deadlock-detection off --colour off
MODEL_CC := cc -O2 -mcx16
MODEL_LIMIT := 300

MODEL_RUNS := messages-tags messages-faults messages-resets \
              messages-progress messages-progress-resets \
              pipeline pipeline-progress pipeline-share pipeline-share-progress

messages-tags.source := messages
messages-tags.set := RESETS:false FAULTS:false PROGRESS:false

messages-faults.source := messages
messages-faults.set := ENTRY_COUNT:1 RESETS:false

messages-resets.source := messages
messages-resets.set := ENTRY_COUNT:1 FAULTS:false PROGRESS:false

messages-progress.source := messages
messages-progress.set := SLOT_COUNT:1 RESETS:false FAULTS:false

messages-progress-resets.source := messages
messages-progress-resets.set := ENTRY_COUNT:1 SLOT_COUNT:1 FAULTS:false

pipeline.source := pipeline
pipeline.set := PROGRESS:false

pipeline-progress.source := pipeline
pipeline-progress.set := INV_LIMIT:1

pipeline-share.source := pipeline
pipeline-share.set := BANK_COUNT:1 SLOT_COUNT:2 PROGRESS:false

pipeline-share-progress.source := pipeline
pipeline-share-progress.set := BANK_COUNT:1 SLOT_COUNT:2 INV_LIMIT:1

model_name = $(word 1,$(subst :, ,$(1)))
model_value = $(word 2,$(subst :, ,$(1)))

define model_rules
$(MODEL_BUILD)/$(1).m: model/tmb_$($(1).source).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed $(foreach s,$($(1).set),-e 's/^  $(call model_name,$(s)): [^;]*;/  $(call model_name,$(s)): $(call model_value,$(s));/') $$< > $$@
	@for s in $($(1).set); do \
	  grep -q "^  $$$${s%%:*}: $$$${s#*:};" $$@ || { echo "$(1): constant $$$${s%%:*} not found"; exit 1; }; \
	done

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m | model-tools
	$(MODEL_RUMUR) --output $$@.c $$<
	$(MODEL_CC) -o $$@ $$@.c -lpthread
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_rules,$(run))))

.PHONY: model model-tools model-mutants

model-tools:
	@command -v rumur >/dev/null || apt-get install -y rumur

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS))
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; \
	  rc=$$?; \
	  verdict=$$(grep -h -E 'No error found|error\(s\) found' $(MODEL_BUILD)/$$run.log | tr -d '\t'); \
	  size=$$(grep -h 'states, ' $(MODEL_BUILD)/$$run.log | tr -d '\t'); \
	  if [ $$rc -eq 124 ]; then verdict="cut off after $(MODEL_LIMIT) s"; fi; \
	  printf '%-26s %s %s\n' $$run "$$verdict" "$$size"; \
	  [ $$rc -eq 0 ] || status=1; \
	done; \
	exit $$status

model-mutants: model-tools
	sh model/mutants.sh $(MODEL_BUILD)/mutants
