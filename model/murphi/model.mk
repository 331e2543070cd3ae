# MURPHI MODELS
# The runs go one after another, because each verifier uses four threads.

MODEL_BUILD := $(or $(BUILD),$(CURDIR)/build)/model
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) bash $(CURDIR)/model/murphi/check.sh

# RUNS
# model_NAME := MODEL [--expect TEXT] [CONSTANT=VALUE ...]
LOCAL_SATURATED := SATURATED=1 WATCH=0 SENDERS=0x1 SENDER_COUNT=1
THROUGH_SATURATED := SATURATED=0 WATCH=1 SENDERS=0x2 SENDER_COUNT=1
RING_NS := RING=true ROUTERS=4 LINKS=4 SEQ=1 HOPS=4 SENDERS=0xA SENDER_COUNT=2 POPPERS=0xA POPPER_COUNT=2
RING_ALL := RING=true ROUTERS=4 LINKS=4 SEQ=1 HOPS=3 SENDERS=0xF SENDER_COUNT=4 POPPERS=0 POPPER_COUNT=0 EAGER_POP=true
RING_DEADLOCK := --expect 'no ring of full queues'

model_link := link
model_link-eco-b := link ECO_B=true
model_link-through := link $(LOCAL_SATURATED)
model_link-through-eco-b := link $(LOCAL_SATURATED) ECO_B=true
model_link-local := link $(THROUGH_SATURATED)
model_ring-eco-b := link $(RING_NS) ECO_B=true
model_pipeline := pipeline
model_pipeline-eco-a := pipeline ECO_A=true
model_pipeline-contention := pipeline CONTEXTS=false CONTENTION=true
model_pipeline-contention-eco-a := pipeline CONTEXTS=false CONTENTION=true ECO_A=true

model_link-local-eco-b := link --expect 'liveness property "progress" violated' $(THROUGH_SATURATED) ECO_B=true
model_link-send-down := link --expect 'word sent toward a link that is down' SEND_NEEDS_UP=false
model_ring := link $(RING_DEADLOCK) $(RING_NS)
model_ring-all := link $(RING_DEADLOCK) $(RING_ALL)
model_ring-all-eco-b := link $(RING_DEADLOCK) $(RING_ALL) ECO_B=true
model_pipeline-late-drain := pipeline --expect 'a switch never waits' DRAIN_IN_ORDER=false

MODEL_PASS := link link-eco-b link-through link-through-eco-b link-local ring-eco-b \
  pipeline pipeline-eco-a pipeline-contention pipeline-contention-eco-a
MODEL_COUNTEREXAMPLES := link-local-eco-b link-send-down ring ring-all ring-all-eco-b \
  pipeline-late-drain
MODEL_TARGETS := $(addprefix model-,$(MODEL_PASS) $(MODEL_COUNTEREXAMPLES))

.PHONY: model model-counterexamples $(MODEL_TARGETS)

model:
	@$(foreach run,$(MODEL_PASS),$(MODEL_CHECK) $(run) $(model_$(run)) && ) true

model-counterexamples:
	@$(foreach run,$(MODEL_COUNTEREXAMPLES),$(MODEL_CHECK) $(run) $(model_$(run)) && ) true

$(MODEL_TARGETS): model-%:
	@$(MODEL_CHECK) $* $(model_$*)
