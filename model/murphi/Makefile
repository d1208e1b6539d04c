# Protocol models, checked with rumur
BUILD ?= ../../build/model
THREADS ?= 4
RUN := BUILD=$(BUILD) THREADS=$(THREADS) ./run_model.sh

MESSAGES := hre_messages.m
PIPELINE := hre_pipeline.m
QUADS := hre_quads.m

OWNER := request delivered to a slice that does not own the line
PASSING := request passes an earlier parked or waiting request to its set
COMPLETES := epoch 1 is reached, idle and empty
SERIAL := one request per set between grant and output
WAITING := request passes an earlier waiting request to its set
DOWNSTREAM := rehome sent while a same-set request waits downstream
NO_WALK := request parks on a set that no walk holds
DEADLOCK := deadlock

.PHONY: model rumur messages pipeline quads

model: messages pipeline quads

rumur:
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }

messages: rumur
	$(RUN) messages $(MESSAGES) pass
	$(RUN) messages_continuous $(MESSAGES) pass CONTINUOUS=true
	$(RUN) messages_rehome_early $(MESSAGES) "$(OWNER)" REHOME_EARLY=true
	$(RUN) messages_complete_on_drain $(MESSAGES) "$(COMPLETES)" COMPLETE_ON_DRAIN=true CONTINUOUS=true
	$(RUN) messages_no_straggler_check $(MESSAGES) "$(OWNER)" NO_STRAGGLER_CHECK=true
	$(RUN) messages_early_mover $(MESSAGES) "$(OWNER)" EARLY_MOVER=true
	$(RUN) messages_park_own_only $(MESSAGES) "$(PASSING)" PARK_OWN_ONLY=true LINES=4

# The pipeline model ends once its requests have left, so deadlock is checked
# by its liveness property instead of rumur's stuttering test.
pipeline: rumur
	RUMUR_FLAGS="--deadlock-detection off" $(RUN) pipeline $(PIPELINE) pass
	RUMUR_FLAGS="--deadlock-detection off" $(RUN) pipeline_one_allocation $(PIPELINE) "$(SERIAL)" ONE_ALLOCATION=true
	RUMUR_FLAGS="--deadlock-detection off" $(RUN) pipeline_tie_by_turn $(PIPELINE) "$(WAITING)" TIE_BY_TURN=true
	RUMUR_FLAGS="--deadlock-detection off" $(RUN) pipeline_no_walk_correction $(PIPELINE) "$(DOWNSTREAM)" NO_WALK_CORRECTION=true
	RUMUR_FLAGS="--deadlock-detection off" $(RUN) pipeline_no_free_bypass $(PIPELINE) "$(NO_WALK)" NO_FREE_BYPASS=true

quads: rumur
	$(RUN) quads $(QUADS) pass
	$(RUN) quads_two_entries $(QUADS) pass REDIRECT_ENTRIES=2 REGION=2 DELIVERY_ROOM=2 QUEUE_DEPTH=4
	$(RUN) quads_redirect_skips_walk $(QUADS) pass REDIRECT_SKIPS_WALK=true
	$(RUN) quads_one_class $(QUADS) "$(DEADLOCK)" ONE_CLASS=true
	$(RUN) quads_redirect_waits_tracker $(QUADS) "$(DEADLOCK)" REDIRECT_WAITS_TRACKER=true
	$(RUN) quads_redirect_waits_replay $(QUADS) "$(DEADLOCK)" REDIRECT_WAITS_REPLAY=true
	$(RUN) quads_redirect_waits_any_walk $(QUADS) "$(DEADLOCK)" REDIRECT_WAITS_ANY_WALK=true
