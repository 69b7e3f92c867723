# Model checks of the slice protocol and pipeline, and the Python reference model

MODEL_OUT := $(BUILD)/model
MODEL_CHECK := bash model/check_model.sh $(MODEL_OUT)
PROTOCOL := model/slice_protocol.m
PIPELINE := model/slice_pipeline.m

# Nested holding with a window of 2 in 4 positions
NESTED := 's/NESTED_HOLD : false/NESTED_HOLD : true/' \
	's/WINDOW : 3/WINDOW : 2/' 's/POSITION_COUNT : 6/POSITION_COUNT : 4/'

.PHONY: model model-protocol model-pipeline model-python

model: model-protocol model-pipeline

model-protocol:
	$(MODEL_CHECK) protocol $(PROTOCOL) stuck pass
	$(MODEL_CHECK) protocol_one_entry $(PROTOCOL) stuck pass \
		's/ENTRY_COUNT : 2/ENTRY_COUNT : 1/'
	$(MODEL_CHECK) protocol_atomic_three_cores $(PROTOCOL) stuck pass \
		's/CORE_COUNT : 2/CORE_COUNT : 3/' 's/KIND_MIX : 0/KIND_MIX : 1/'
	$(MODEL_CHECK) protocol_ordered_three_cores $(PROTOCOL) stuck pass \
		's/CORE_COUNT : 2/CORE_COUNT : 3/' 's/FLOW_COUNT : 2/FLOW_COUNT : 1/' 's/KIND_MIX : 0/KIND_MIX : 2/'
	$(MODEL_CHECK) protocol_nested $(PROTOCOL) off pass $(NESTED) \
		's/WAIT_CYCLE_ALLOWED : false/WAIT_CYCLE_ALLOWED : true/'
# Each check seen to fail once
	$(MODEL_CHECK) protocol_nested_wait_cycle $(PROTOCOL) off \
		'liveness property "every request can be answered" violated' $(NESTED)
	$(MODEL_CHECK) protocol_mutant_ownership $(PROTOCOL) stuck \
		'invariant "atomic holder exclusive" failed' \
		's/^    waiters\[c\]\.switch_valid := true;/    respond(c, TAG_SWITCH, GRANTED, 0);\n    return;/'
	$(MODEL_CHECK) protocol_mutant_order $(PROTOCOL) stuck \
		'release granted while an older position is out' \
		's/^  elsif p = table\[e\]\.oldest then/  elsif true then/'
	$(MODEL_CHECK) protocol_mutant_second_response $(PROTOCOL) stuck \
		'second response to one' \
		's/^      respond(c, r\.op, GRANTED, 0);/      respond(c, r.op, GRANTED, 0);\n      respond(c, r.op, GRANTED, 0);/'
	$(MODEL_CHECK) protocol_mutant_lost_response $(PROTOCOL) stuck \
		'deadlock' \
		's/^    respond(h, TAG_SWITCH, GRANTED, 0);//'
	$(MODEL_CHECK) protocol_mutant_holder_kept $(PROTOCOL) stuck \
		'error response to a core that keeps the rules' \
		's/^    table\[e\]\.holder := h;//'

model-pipeline:
	$(MODEL_CHECK) pipeline $(PIPELINE) stuttering pass
	$(MODEL_CHECK) pipeline_atomic_three_cores $(PIPELINE) stuttering pass \
		's/CORE_COUNT : 2/CORE_COUNT : 3/' 's/KIND_MIX : 3/KIND_MIX : 1/'
	$(MODEL_CHECK) pipeline_ordered $(PIPELINE) stuttering pass \
		's/KIND_MIX : 3/KIND_MIX : 2/' 's/FOREIGN_TRAFFIC : true/FOREIGN_TRAFFIC : false/'
	$(MODEL_CHECK) pipeline_replay_chain $(PIPELINE) stuttering pass \
		's/CORE_COUNT : 2/CORE_COUNT : 3/' 's/FLOW_COUNT : 2/FLOW_COUNT : 1/' \
		's/KIND_MIX : 3/KIND_MIX : 2/' 's/FOREIGN_TRAFFIC : true/FOREIGN_TRAFFIC : false/'
# Each check seen to fail once
	$(MODEL_CHECK) pipeline_mutant_no_bypass $(PIPELINE) stuttering \
		'registered match differs from the table' \
		's/LOOKUP_BYPASS : true/LOOKUP_BYPASS : false/'
	$(MODEL_CHECK) pipeline_mutant_one_credit $(PIPELINE) stuttering \
		'grant queue overflow' \
		's/CREDITS_PER_REQUEST : 2/CREDITS_PER_REQUEST : 1/'
	$(MODEL_CHECK) pipeline_mutant_ready_ignores_replay $(PIPELINE) stuttering \
		'input register overflow' \
		's/ready := room & !(input\.valid & replay_request\.valid);/ready := room;/'
	$(MODEL_CHECK) pipeline_mutant_replay_lost $(PIPELINE) stuttering \
		'deadlock' \
		's/KIND_MIX : 3/KIND_MIX : 2/' 's/FOREIGN_TRAFFIC : true/FOREIGN_TRAFFIC : false/' \
		's/if !taken & table\[i\]\.valid & table\[i\]\.replay then/if !taken \& i = 0 \& table[i].valid \& table[i].replay then/'

model-python:
	python3 model/tsa_model.py --out $(MODEL_OUT)
