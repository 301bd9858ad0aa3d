MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
RUMUR ?= rumur
MODEL_CC ?= cc -O2 -mcx16

# The message model runs twice: I/O traffic, and admin traffic with
# Asynchronous Event Requests.
MODEL_RUNS := messages_io messages_admin pipeline
MODEL_ADMIN_EDITS := -e 's/^  ADMIN_COMMANDS: 0;/  ADMIN_COMMANDS: 1;/' \
	-e 's/^  AER_COMMANDS: 0;/  AER_COMMANDS: 1;/' \
	-e 's/^  IO_COMMANDS: 1;/  IO_COMMANDS: 0;/'

.PHONY: model model-faults

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/messages_io.m: model/murphi/nqe_messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/messages_admin.m: model/murphi/nqe_messages.m
	mkdir -p $(MODEL_BUILD)
	sed $(MODEL_ADMIN_EDITS) $< > $@
	test $$(grep -c -e '^  ADMIN_COMMANDS: 1;' -e '^  AER_COMMANDS: 1;' -e '^  IO_COMMANDS: 0;' $@) -eq 3

$(MODEL_BUILD)/pipeline.m: model/murphi/nqe_pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# a run passes only on the verifier's own verdict, with every cover hit
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	! grep -q 'not hit' $@.part
	mv $@.part $@
	grep -A2 'State Space Explored' $@

# each seeded fault must be caught with the message named in its patch
MODEL_FAULTS := $(sort $(wildcard tests/cases/model/*.patch))

model-faults:
	@for patch in $(MODEL_FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(MODEL_BUILD)/faults/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/model/murphi; \
	  cp model/murphi/*.m $$dir/model/murphi/; \
	  patch --quiet -d $$dir -p1 < $$patch || exit 1; \
	  run=$$(sed -n 's/^run: //p' $$patch); \
	  expect=$$(sed -n 's/^expect: //p' $$patch); \
	  case $$run in \
	    messages_io) cp $$dir/model/murphi/nqe_messages.m $$dir/run.m ;; \
	    messages_admin) sed $(MODEL_ADMIN_EDITS) $$dir/model/murphi/nqe_messages.m > $$dir/run.m ;; \
	    pipeline) cp $$dir/model/murphi/nqe_pipeline.m $$dir/run.m ;; \
	    *) echo "$$name: unknown run '$$run'"; exit 1 ;; \
	  esac; \
	  $(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --output $$dir/run.c $$dir/run.m || exit 1; \
	  $(MODEL_CC) -o $$dir/run $$dir/run.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$dir/run > $$dir/run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error trace for' $$dir/run.log || ! grep -qF "$$expect" $$dir/run.log; then \
	    echo "$$name: NOT CAUGHT (exit $$status), expected '$$expect'"; exit 1; \
	  fi; \
	  echo "$$name: caught, $$expect"; \
	done
