MODEL_BUILD := build/model
RUMUR_FLAGS := --threads 4 --pack-state off
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

MODELS := order_messages order_pipeline

.PHONY: model model-fail

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODELS)))

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	timeout 300 $< > $(MODEL_BUILD)/$*.log 2>&1 || (tail -40 $(MODEL_BUILD)/$*.log; exit 1)
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1 | tee $@

# Each switch names a rule of the design. With it turned off the model must fail with the
# message given, so the checks are seen to bite.
MODEL_BREAKS := \
  order_messages:DONE_WAITS:request_performed_after_its_completion_was_sent \
  order_pipeline:DONE_WAITS:header_left_without_the_last_processor_write \
  order_pipeline:LINK_NOTES:queue_head_is_the_oldest_header_of_its_source \
  order_pipeline:MARKER_AT_ADVANCE:deadlock

model-fail:
	mkdir -p $(MODEL_BUILD)
	set -e; for entry in $(MODEL_BREAKS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; switch=$${rest%%:*}; message=$$(echo $${rest#*:} | tr _ ' '); \
	  broken=$(MODEL_BUILD)/$${name}_no_$${switch}; \
	  sed "s/^  $${switch}: true;/  $${switch}: false;/" model/$$name.m > $$broken.m; \
	  grep -q "^  $${switch}: false;" $$broken.m; \
	  rumur $(RUMUR_FLAGS) --output $$broken.c $$broken.m; \
	  $(CC) $(MODEL_CFLAGS) -o $$broken.bin $$broken.c -lpthread; \
	  if timeout 300 $$broken.bin > $$broken.log 2>&1; then echo "$$name without $$switch passed"; exit 1; fi; \
	  grep -q "$$message" $$broken.log || { echo "$$name without $$switch: no '$$message'"; exit 1; }; \
	  echo "$$name without $$switch: $$message"; \
	done
