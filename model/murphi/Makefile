# Murphi models

RUN := ./run_model.sh
CASES := ../../tests/cases

.NOTPARALLEL:
.PHONY: model model-good model-bad host_protocol host_protocol_w2 avg_pipeline register_bus clean

model: model-good model-bad

model-good: host_protocol host_protocol_w2 avg_pipeline register_bus

# The host model ends in a finished state, so only a state with no move at
# all counts as a deadlock there.
host_protocol:
	$(RUN) --deadlock stuck host_protocol.m

host_protocol_w2:
	$(RUN) --deadlock stuck --name host_protocol_w2 --set WINDOW=2 host_protocol.m

avg_pipeline:
	$(RUN) avg_pipeline.m

register_bus:
	$(RUN) register_bus.m

# Broken variants must fail, each on its own property
model-bad:
	$(RUN) --deadlock stuck --expect-error "command executed twice or out of order" \
		$(CASES)/murphi_bad_host_duplicate.m
	$(RUN) --deadlock stuck --expect-error "command of another session executed" \
		$(CASES)/murphi_bad_host_session.m
	$(RUN) --deadlock stuck --expect-error 'invariant "a live session never goes back" failed' \
		$(CASES)/murphi_bad_host_reset.m
	$(RUN) --expect-error "read overtakes a pending write of the same word" \
		$(CASES)/murphi_bad_avg_spacing.m
	$(RUN) --expect-error "host reads a buffer it does not hold" \
		$(CASES)/murphi_bad_avg_release.m
	$(RUN) --expect-error 'invariant "buffer roles are distinct" failed' \
		$(CASES)/murphi_bad_avg_hold.m
	$(RUN) --expect-error 'invariant "finished averages match their headers" failed' \
		$(CASES)/murphi_bad_avg_maxhold_end.m
	$(RUN) --expect-error "request decoded twice" \
		$(CASES)/murphi_bad_bus_done.m
	$(RUN) --expect-error 'invariant "a remembered slave owes its ready" failed' \
		$(CASES)/murphi_bad_bus_absorb.m
	$(RUN) --expect-error "ready with no access outstanding" \
		$(CASES)/murphi_bad_bus_quiet.m
	$(RUN) --expect-error 'invariant "every pending ready is accounted for" failed' \
		$(CASES)/murphi_bad_bus_forget.m

clean:
	rm -rf ../../build/murphi
