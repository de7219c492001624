# Protocol models, reference model tests and drain sizing. Run outside CI.

MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD ?= build/model
MODEL_CHECK := $(MODEL_DIR)check_model.sh
READ_MESSAGES := $(MODEL_DIR)read_messages.m
PIPELINE := $(MODEL_DIR)admit_match_pipeline.m

.PHONY: model model-messages model-pipeline model-test model-drain

model: model-messages model-pipeline model-test model-drain

model-messages:
	$(MODEL_CHECK) $(READ_MESSAGES) $(MODEL_BUILD) read_messages
	$(MODEL_CHECK) $(READ_MESSAGES) $(MODEL_BUILD) messages_strict_opcode RELAXED_OPCODE false 'liveness property "every read drains and frees" violated'
	$(MODEL_CHECK) $(READ_MESSAGES) $(MODEL_BUILD) messages_claim_kept RELEASE_CLAIM false 'liveness property "every read drains and frees" violated'
	$(MODEL_CHECK) $(READ_MESSAGES) $(MODEL_BUILD) messages_extra_written SUPPRESS_EXTRA false 'drained beat never landed'

model-pipeline:
	$(MODEL_CHECK) $(PIPELINE) $(MODEL_BUILD) admit_match_pipeline
	$(MODEL_CHECK) $(PIPELINE) $(MODEL_BUILD) pipeline_live_at_read LIVE_AT_READ true 'drained beat holds another PSN'
	$(MODEL_CHECK) $(PIPELINE) $(MODEL_BUILD) pipeline_no_publish_bypass PUBLISH_BYPASS false 'a live read has its own QP slot entry'
	$(MODEL_CHECK) $(PIPELINE) $(MODEL_BUILD) pipeline_no_claim_bypass CLAIM_BYPASS false 'duplicate placed'
	$(MODEL_CHECK) $(PIPELINE) $(MODEL_BUILD) pipeline_busy_at_publish BUSY_AT_GRANT false 'one read per busy slot'
	$(MODEL_CHECK) $(PIPELINE) $(MODEL_BUILD) pipeline_extra_written SUPPRESS_EXTRA false 'drained beat never landed'

model-test:
	python3 -B -m pytest -q -p no:cacheprovider $(MODEL_DIR)../tests/model

model-drain:
	cd $(MODEL_DIR) && python3 -B drain_sizing.py
