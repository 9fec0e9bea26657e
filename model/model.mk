# Murphi protocol models, run outside CI

MODEL_DIR := model
MODEL_BUILD := build/model
RUMUR := rumur
RUMUR_FLAGS := --deadlock-detection stuck --threads 4
MODEL_CC := cc -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model model-broken

# Each run must end with rumur's "No error found"; a time-out or missing tool fails.
define model_run
	cd $(MODEL_BUILD) && $(RUMUR) $(RUMUR_FLAGS) -o $(1).c $(2)
	cd $(MODEL_BUILD) && $(MODEL_CC) -o $(1) $(1).c -lpthread
	cd $(MODEL_BUILD) && timeout $(MODEL_TIMEOUT) ./$(1) > $(1).log 2>&1 || true
	grep -q "No error found" $(MODEL_BUILD)/$(1).log || { tail -20 $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$(1).log | tail -1
endef

# The two halves of the message model share no state, so they run apart. The
# allocator's drain proof does not finish in five minutes at a queue of two, so
# it runs apart at two slots and a queue of one, without the wait counter.
model:
	command -v $(RUMUR) > /dev/null || { echo "rumur not installed"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	sed 's/^  CHECK_RING: true;/  CHECK_RING: false;/' $(MODEL_DIR)/messages.m > $(MODEL_BUILD)/messages_links.m
	sed 's/^  CHECK_LINKS: true;/  CHECK_LINKS: false;/' $(MODEL_DIR)/messages.m > $(MODEL_BUILD)/messages_ring.m
	sed '/^liveness/,$$d' $(MODEL_DIR)/allocator.m > $(MODEL_BUILD)/allocator_wait.m
	sed 's/^  CHECK_WAIT: true;/  CHECK_WAIT: false;/; s/^  SLOTS: 3;/  SLOTS: 2;/; s/^  DESC_DEPTH: 2;/  DESC_DEPTH: 1;/' \
	  $(MODEL_DIR)/allocator.m > $(MODEL_BUILD)/allocator_drain.m
	$(call model_run,messages_links,messages_links.m)
	$(call model_run,messages_ring,messages_ring.m)
	$(call model_run,allocator_wait,allocator_wait.m)
	$(call model_run,allocator_drain,allocator_drain.m)

# Without the frame compare in the core the ring model must fail, and without
# the credit reservation the allocator must starve its oldest cell.
model-broken:
	command -v $(RUMUR) > /dev/null || { echo "rumur not installed"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	sed 's/^  COMPARE_FRAME: true;/  COMPARE_FRAME: false;/; s/^  CHECK_LINKS: true;/  CHECK_LINKS: false;/' \
	  $(MODEL_DIR)/messages.m > $(MODEL_BUILD)/messages_broken.m
	cd $(MODEL_BUILD) && $(RUMUR) $(RUMUR_FLAGS) -o messages_broken.c messages_broken.m
	cd $(MODEL_BUILD) && $(MODEL_CC) -o messages_broken messages_broken.c -lpthread
	cd $(MODEL_BUILD) && timeout $(MODEL_TIMEOUT) ./messages_broken > messages_broken.log 2>&1 || true
	grep -q "response data of another request" $(MODEL_BUILD)/messages_broken.log || { echo "broken model was not caught"; exit 1; }
	echo "broken model caught: response data of another request"
	sed 's/^  RESERVATION: true;/  RESERVATION: false;/; /^liveness/,$$d' \
	  $(MODEL_DIR)/allocator.m > $(MODEL_BUILD)/allocator_broken.m
	cd $(MODEL_BUILD) && $(RUMUR) $(RUMUR_FLAGS) -o allocator_broken.c allocator_broken.m
	cd $(MODEL_BUILD) && $(MODEL_CC) -o allocator_broken allocator_broken.c -lpthread
	cd $(MODEL_BUILD) && timeout $(MODEL_TIMEOUT) ./allocator_broken > allocator_broken.log 2>&1 || true
	grep -q "last copy served within the bound" $(MODEL_BUILD)/allocator_broken.log || { echo "broken allocator was not caught"; exit 1; }
	echo "broken allocator caught: last copy served within the bound"
