BUILD ?= $(abspath ../../build/model/protocol)
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR ?= rumur
RUMURFLAGS = --quiet --threads $(THREADS) --deadlock-detection off
CC ?= cc
CFLAGS = -std=gnu11 -O2 -mcx16
LDLIBS = -lpthread

# VARIANTS
# A variant is a model with some constants changed. Variants listed in PASS must find no error,
# and variants listed in FAIL must stop with the message given in their expect variable.

messages.set =
messages_read.set = SECOND_READ=true
messages_large.set = SLOTS=8 BEATS=4 QUEUE_DEPTH=4 REQUEST_CREDITS=4 BEAT_CREDITS=8 ITERATIONS=12
messages_unreserved.set = WHOLE_LINE_RESERVED=false
messages_unreserved.expect = fill overwrites unread data
messages_fill_last.set = FILL_FIRST=false
messages_fill_last.expect = fill register overrun
messages_short.set = WRITE_LINES=4
messages_short.expect = liveness property "END retires" violated

pipeline.set =
pipeline_no_stall.set = STALL_MATCH=0
pipeline_no_stall.expect = read returned a stale word
pipeline_no_stall_no_hold.set = STALL_MATCH=0 HOLD_RUN=0
pipeline_no_stall_no_hold.expect = read returned a stale word
pipeline_word_stall.set = STALL_MATCH=1
pipeline_word_stall.expect = read returned a stale word
pipeline_read_first.set = COMMIT_FIRST=false
pipeline_read_first.expect = read held by pending commits too long
pipeline_space_late.set = SPACE_FIRST=false
pipeline_space_late.expect = read held by pending commits too long

PASS = messages messages_read messages_large pipeline
FAIL = messages_unreserved messages_fill_last messages_short \
       pipeline_no_stall pipeline_no_stall_no_hold pipeline_word_stall \
       pipeline_read_first pipeline_space_late

source = $(if $(filter messages%,$1),stream_messages.m,commit_pipeline.m)
setting = -e 's/^\(  $(word 1,$(subst =, ,$1))\): [^;]*;/\1: $(word 2,$(subst =, ,$1));/'

# RULES
.PHONY: all clean
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:
.NOTPARALLEL:

all: $(PASS:%=$(BUILD)/%.pass) $(FAIL:%=$(BUILD)/%.fail)
	@grep -H "states, " $(foreach v,$(PASS) $(FAIL),$(BUILD)/$v.log)

$(BUILD)/%.m: $$(call source,$$*) Makefile
	@mkdir -p $(BUILD)
	sed -e '' $(foreach s,$($*.set),$(call setting,$s)) $< > $@
	@for s in $($*.set); do grep -q "^  $${s%%=*}: $${s#*=};" $@ || { echo "$*: $$s not applied"; exit 1; }; done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 60 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	! grep -q ' 0 rules fired' $(BUILD)/$*.log
	touch $@

# A broken variant must fail, and for the intended reason.
$(BUILD)/%.fail: $(BUILD)/%.bin
	! timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q '$($*.expect)' $(BUILD)/$*.log || { tail -n 60 $(BUILD)/$*.log; exit 1; }
	touch $@

clean:
	rm -rf $(BUILD)
