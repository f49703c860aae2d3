PROTOCOL_BUILD ?= build/protocol
PROTOCOL_MODELS = protocol/ring_order.m protocol/allocator.m

.PHONY: model
model:
	@status=0; \
	for m in $(PROTOCOL_MODELS); do \
	  sh protocol/run_model.sh $$m $(PROTOCOL_BUILD) || status=1; \
	done; \
	exit $$status
