# Merge protocol models, checked with rumur

MODEL_DIR     := build/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

MODEL_RUNS := merge_messages merge_messages_window3 merge_messages_three \
              merge_pipeline merge_pipeline_tail merge_pipeline_three \
              merge_pipeline_bound merge_pipeline_three_bound

# Tail rule: the stop with tags apart, and the cases found against the rules
# before it, each run with its scenario and then with a fault that the
# scenario must reach
MODEL_TAIL_RUNS := merge_messages_tags_apart \
                   merge_messages_tags_apart_previous_rule \
                   merge_messages_resume_at_limit \
                   merge_messages_resume_at_limit_backlog_only \
                   merge_messages_tail_behind_full_ring \
                   merge_messages_tail_behind_full_ring_past_silent \
                   merge_messages_three_past_silent
MODEL_RUNS += $(MODEL_TAIL_RUNS)

# Faults put into the Tail rule, and the drain allowance one cycle short
MODEL_FAULT_RUNS := merge_messages_backlog_only merge_messages_no_silent_run \
                    merge_messages_no_margin merge_messages_past_silent \
                    merge_messages_no_tail_rule merge_messages_drain_bound \
                    merge_messages_no_enable_rise merge_pipeline_past_silent
MODEL_RUNS += $(MODEL_FAULT_RUNS)

# Speed grade 2's pick on registered order bits, with its stall for a new head
MODEL_GRADE2_RUNS := merge_pipeline_grade2 merge_pipeline_grade2_tail \
                     merge_pipeline_grade2_three \
                     merge_pipeline_grade2_bound merge_pipeline_grade2_three_bound \
                     merge_pipeline_grade2_stale merge_pipeline_grade2_no_stall \
                     merge_pipeline_grade2_stale_after_pop \
                     merge_pipeline_grade2_past_silent
MODEL_RUNS += $(MODEL_GRADE2_RUNS)

# The bound runs widen the tag window one past the exact range of the pick,
# and pass only when the checker finds the wrong pick.
MODEL_EXPECT_merge_pipeline_bound       := pick differs from the tag order
MODEL_EXPECT_merge_pipeline_three_bound := pick differs from the tag order

# The grade 2 model is also run with its order bits a cycle stale, without the
# stall, or stale after a pop, and passes only when the checker finds the
# wrong pick in each.
MODEL_EXPECT_merge_pipeline_grade2_bound           := pick differs from the tag order
MODEL_EXPECT_merge_pipeline_grade2_three_bound     := pick differs from the tag order
MODEL_EXPECT_merge_pipeline_grade2_stale           := pick differs from the tag order
MODEL_EXPECT_merge_pipeline_grade2_no_stall        := pick differs from the tag order
MODEL_EXPECT_merge_pipeline_grade2_stale_after_pop := pick differs from the tag order

# Each scenario fails once its fault is put in: the tail held back by the
# pushes that restart the quiet count, frames that come back as the quiet
# time runs out left uncounted, and a head that is not a tail record popped
# past a silent channel.
MODEL_DRAIN_FAILED := "the block drains within the bound after the last frame" failed
MODEL_EXPECT_merge_messages_tags_apart_previous_rule          := $(MODEL_DRAIN_FAILED)
MODEL_EXPECT_merge_messages_resume_at_limit_backlog_only      := merged out of order
MODEL_EXPECT_merge_messages_tail_behind_full_ring_past_silent := merged out of order
MODEL_EXPECT_merge_messages_three_past_silent                 := merged out of order

# Each fault put into the Tail rule must be found.
MODEL_EXPECT_merge_messages_backlog_only      := merged out of order
MODEL_EXPECT_merge_messages_no_silent_run     := merged out of order
MODEL_EXPECT_merge_messages_no_margin         := merged out of order
MODEL_EXPECT_merge_messages_past_silent       := merged out of order
MODEL_EXPECT_merge_messages_no_tail_rule      := $(MODEL_DRAIN_FAILED)
MODEL_EXPECT_merge_messages_drain_bound       := $(MODEL_DRAIN_FAILED)
MODEL_EXPECT_merge_messages_no_enable_rise    := merged out of order
MODEL_EXPECT_merge_pipeline_past_silent       := merged out of order
MODEL_EXPECT_merge_pipeline_grade2_past_silent := merged out of order

MODEL_SET = -e 's/^  $(1) *:.*;/  $(1) : $(2);/'
MODEL_HAS = grep -q '^  $(1) : $(2);' $@.tmp

# Without tail records a silent channel holds every pop as a channel without
# a head does, so the silent run changes nothing and is left out to keep the
# state count down.
MODEL_NO_TAIL := $(call MODEL_SET,TAIL_RECORDS,false) $(call MODEL_SET,SILENT_RUN,0)

# The pipeline models' three-channel sizes have no tail records, which would
# take them past the time limit.
MODEL_THREE := $(call MODEL_SET,NCHAN,3) $(call MODEL_SET,WINDOW,2) \
               $(call MODEL_SET,PICK_BITS,2) $(call MODEL_SET,FULL_BITS,3) \
               $(MODEL_NO_TAIL)

# The pipeline models' tail records fit at a window of 3, one short of the
# pick's exact distance, which the runs without them cover.
MODEL_TAIL := $(call MODEL_SET,WINDOW,3) $(call MODEL_SET,TAIL_RECORDS,true)

# The message model at a window of 3 holds three records of a channel.
# Locks and CHAN_EN are held, and the pulse comes one cycle after the pins,
# to keep it within the time limit.
MODEL_PULSE_FIXED := $(call MODEL_SET,PULSE_MAX,1)
MODEL_MESSAGES_WINDOW3 := $(call MODEL_SET,WINDOW,3) $(call MODEL_SET,FIXED_LINKS,true) \
                          $(MODEL_PULSE_FIXED) $(call MODEL_SET,DRAIN_ALLOWANCE,4)

# The message model's case of three channels, with locks, CHAN_EN and the
# ring held and the pulse fixed. Its liveness proof takes it past the time
# limit.
MODEL_MESSAGES_THREE := $(call MODEL_SET,NCHAN,3) $(call MODEL_SET,FIXED_LINKS,true) \
                        $(call MODEL_SET,RING_EVENTS,false) $(MODEL_PULSE_FIXED) \
                        $(call MODEL_SET,PROGRESS_CHECK,false) \
                        $(call MODEL_SET,DRAIN_ALLOWANCE,5)

# Tags apart: a low channel and two channels of three records each, the
# second above the first. Seven tags, so the pick needs 4 bits to be exact.
MODEL_TAGS_APART := $(call MODEL_SET,SCENARIO,TAGS_APART) $(call MODEL_SET,NCHAN,3) \
                    $(call MODEL_SET,WINDOW,7) $(call MODEL_SET,PICK_BITS,4) \
                    $(call MODEL_SET,FULL_BITS,5) $(call MODEL_SET,FIXED_LINKS,true) \
                    $(call MODEL_SET,RING_EVENTS,false) \
                    $(call MODEL_SET,DRAIN_ALLOWANCE,10)

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR):
	mkdir -p $@

# The message model with every event holds the ring free, since ring events
# on top of the compressor's late read take it past the time limit. The ring
# is filled in the run with a tail record behind a full ring.
MODEL_RING_FREE := $(call MODEL_SET,RING_EVENTS,false)

# Model sources at each size
$(MODEL_DIR)/merge_messages.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(MODEL_RING_FREE) $< > $@.tmp
	$(call MODEL_HAS,RING_EVENTS,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_window3.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(MODEL_MESSAGES_WINDOW3) $< > $@.tmp
	$(call MODEL_HAS,WINDOW,3)
	$(call MODEL_HAS,FIXED_LINKS,true)
	$(call MODEL_HAS,PULSE_MAX,1)
	$(call MODEL_HAS,DRAIN_ALLOWANCE,4)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_three.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(MODEL_MESSAGES_THREE) $< > $@.tmp
	$(call MODEL_HAS,NCHAN,3)
	$(call MODEL_HAS,FIXED_LINKS,true)
	$(call MODEL_HAS,RING_EVENTS,false)
	$(call MODEL_HAS,PULSE_MAX,1)
	$(call MODEL_HAS,DRAIN_ALLOWANCE,5)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_three_past_silent.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(MODEL_MESSAGES_THREE) $(call MODEL_SET,PAST_SILENT,true) $< > $@.tmp
	$(call MODEL_HAS,NCHAN,3)
	$(call MODEL_HAS,PAST_SILENT,true)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_tags_apart.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(MODEL_TAGS_APART) $< > $@.tmp
	$(call MODEL_HAS,SCENARIO,TAGS_APART)
	$(call MODEL_HAS,WINDOW,7)
	$(call MODEL_HAS,PICK_BITS,4)
	$(call MODEL_HAS,DRAIN_ALLOWANCE,10)
	mv $@.tmp $@

# The rule before: pushes make a cycle active and frame pulses do not.
$(MODEL_DIR)/merge_messages_tags_apart_previous_rule.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(MODEL_TAGS_APART) $(call MODEL_SET,ACTIVITY,RECORDS_AT_QUEUE) \
	  $(call MODEL_SET,PROGRESS_CHECK,false) $< > $@.tmp
	$(call MODEL_HAS,SCENARIO,TAGS_APART)
	$(call MODEL_HAS,ACTIVITY,RECORDS_AT_QUEUE)
	$(call MODEL_HAS,DRAIN_ALLOWANCE,10)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_drain_bound.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(MODEL_TAGS_APART) $(call MODEL_SET,DRAIN_ALLOWANCE,9) \
	  $(call MODEL_SET,PROGRESS_CHECK,false) $< > $@.tmp
	$(call MODEL_HAS,SCENARIO,TAGS_APART)
	$(call MODEL_HAS,DRAIN_ALLOWANCE,9)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_resume_at_limit.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,SCENARIO,RESUME_AT_LIMIT) $(call MODEL_SET,FIXED_LINKS,true) \
	  $(call MODEL_SET,RING_EVENTS,false) $< > $@.tmp
	$(call MODEL_HAS,SCENARIO,RESUME_AT_LIMIT)
	$(call MODEL_HAS,FIXED_LINKS,true)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_resume_at_limit_backlog_only.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,SCENARIO,RESUME_AT_LIMIT) $(call MODEL_SET,FIXED_LINKS,true) \
	  $(call MODEL_SET,RING_EVENTS,false) $(call MODEL_SET,ACTIVITY,BACKLOG_ONLY) $< > $@.tmp
	$(call MODEL_HAS,SCENARIO,RESUME_AT_LIMIT)
	$(call MODEL_HAS,ACTIVITY,BACKLOG_ONLY)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_tail_behind_full_ring.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,SCENARIO,RESUME_RING_FULL) $(call MODEL_SET,FIXED_LINKS,true) $< > $@.tmp
	$(call MODEL_HAS,SCENARIO,RESUME_RING_FULL)
	$(call MODEL_HAS,FIXED_LINKS,true)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_tail_behind_full_ring_past_silent.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,SCENARIO,RESUME_RING_FULL) $(call MODEL_SET,FIXED_LINKS,true) \
	  $(call MODEL_SET,PAST_SILENT,true) $< > $@.tmp
	$(call MODEL_HAS,SCENARIO,RESUME_RING_FULL)
	$(call MODEL_HAS,PAST_SILENT,true)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_backlog_only.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,ACTIVITY,BACKLOG_ONLY) $< > $@.tmp
	$(call MODEL_HAS,ACTIVITY,BACKLOG_ONLY)
	mv $@.tmp $@

# A channel that only just emptied its queue can still hold a record behind
# a two-record backlog, which takes three tags of one link.
$(MODEL_DIR)/merge_messages_no_silent_run.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(MODEL_MESSAGES_WINDOW3) $(call MODEL_SET,SILENT_RUN,0) $< > $@.tmp
	$(call MODEL_HAS,SILENT_RUN,0)
	$(call MODEL_HAS,WINDOW,3)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_no_margin.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,MARGIN,0) $< > $@.tmp
	$(call MODEL_HAS,MARGIN,0)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_past_silent.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,PAST_SILENT,true) $< > $@.tmp
	$(call MODEL_HAS,PAST_SILENT,true)
	mv $@.tmp $@

# A frame that pulses while its channel is disabled and is read after
# CHAN_EN rises is kept, and without the rise nothing restarts the quiet
# count for it.
$(MODEL_DIR)/merge_messages_no_enable_rise.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(MODEL_RING_FREE) $(call MODEL_SET,ENABLE_RISE,false) $< > $@.tmp
	$(call MODEL_HAS,RING_EVENTS,false)
	$(call MODEL_HAS,ENABLE_RISE,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_no_tail_rule.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,TAIL_RULE,false) $< > $@.tmp
	$(call MODEL_HAS,TAIL_RULE,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline.m: murphi/merge_pipeline.m | $(MODEL_DIR)
	sed $(MODEL_NO_TAIL) $< > $@.tmp
	$(call MODEL_HAS,TAIL_RECORDS,false)
	$(call MODEL_HAS,SILENT_RUN,0)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_tail.m: murphi/merge_pipeline.m | $(MODEL_DIR)
	sed $(MODEL_TAIL) $< > $@.tmp
	$(call MODEL_HAS,WINDOW,3)
	$(call MODEL_HAS,TAIL_RECORDS,true)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_past_silent.m: murphi/merge_pipeline.m | $(MODEL_DIR)
	sed $(MODEL_TAIL) $(call MODEL_SET,PAST_SILENT,true) $< > $@.tmp
	$(call MODEL_HAS,WINDOW,3)
	$(call MODEL_HAS,PAST_SILENT,true)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_three.m: murphi/merge_pipeline.m | $(MODEL_DIR)
	sed $(MODEL_THREE) $< > $@.tmp
	$(call MODEL_HAS,NCHAN,3)
	$(call MODEL_HAS,WINDOW,2)
	$(call MODEL_HAS,PICK_BITS,2)
	$(call MODEL_HAS,FULL_BITS,3)
	$(call MODEL_HAS,TAIL_RECORDS,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_bound.m: murphi/merge_pipeline.m | $(MODEL_DIR)
	sed $(call MODEL_SET,WINDOW,5) $(MODEL_NO_TAIL) $< > $@.tmp
	$(call MODEL_HAS,WINDOW,5)
	$(call MODEL_HAS,TAIL_RECORDS,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_three_bound.m: murphi/merge_pipeline.m | $(MODEL_DIR)
	sed $(MODEL_THREE) $(call MODEL_SET,WINDOW,3) $< > $@.tmp
	$(call MODEL_HAS,NCHAN,3)
	$(call MODEL_HAS,WINDOW,3)
	$(call MODEL_HAS,TAIL_RECORDS,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_grade2.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(MODEL_NO_TAIL) $< > $@.tmp
	$(call MODEL_HAS,TAIL_RECORDS,false)
	$(call MODEL_HAS,SILENT_RUN,0)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_grade2_tail.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(MODEL_TAIL) $< > $@.tmp
	$(call MODEL_HAS,WINDOW,3)
	$(call MODEL_HAS,TAIL_RECORDS,true)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_grade2_past_silent.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(MODEL_TAIL) $(call MODEL_SET,PAST_SILENT,true) $< > $@.tmp
	$(call MODEL_HAS,WINDOW,3)
	$(call MODEL_HAS,PAST_SILENT,true)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_grade2_three.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(MODEL_THREE) $< > $@.tmp
	$(call MODEL_HAS,NCHAN,3)
	$(call MODEL_HAS,WINDOW,2)
	$(call MODEL_HAS,PICK_BITS,2)
	$(call MODEL_HAS,FULL_BITS,3)
	$(call MODEL_HAS,TAIL_RECORDS,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_grade2_bound.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(call MODEL_SET,WINDOW,5) $(MODEL_NO_TAIL) $< > $@.tmp
	$(call MODEL_HAS,WINDOW,5)
	$(call MODEL_HAS,TAIL_RECORDS,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_grade2_three_bound.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(MODEL_THREE) $(call MODEL_SET,WINDOW,3) $< > $@.tmp
	$(call MODEL_HAS,NCHAN,3)
	$(call MODEL_HAS,WINDOW,3)
	$(call MODEL_HAS,TAIL_RECORDS,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_grade2_stale.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(call MODEL_SET,LOOK_AHEAD,false) $(call MODEL_SET,STALL_NEW,false) \
	  $(call MODEL_SET,GARBAGE_CHOICES,2) $< > $@.tmp
	$(call MODEL_HAS,LOOK_AHEAD,false)
	$(call MODEL_HAS,STALL_NEW,false)
	$(call MODEL_HAS,GARBAGE_CHOICES,2)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_grade2_no_stall.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(call MODEL_SET,STALL_NEW,false) $(call MODEL_SET,GARBAGE_CHOICES,2) $< > $@.tmp
	$(call MODEL_HAS,STALL_NEW,false)
	$(call MODEL_HAS,GARBAGE_CHOICES,2)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_grade2_stale_after_pop.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(call MODEL_SET,LOOK_AHEAD,false) $< > $@.tmp
	$(call MODEL_HAS,LOOK_AHEAD,false)
	mv $@.tmp $@

# Checker build
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

# The message model stands still once its links have stopped and its queues
# are empty, which rumur would report as a stuttering deadlock. Its liveness
# properties check progress instead, so it is only checked for states with
# no rule left.
MODEL_DEADLOCK := stuttering
$(MODEL_DIR)/merge_messages.c $(MODEL_DIR)/merge_messages_%.c: MODEL_DEADLOCK := stuck

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Checker run. A time-out, a crash or a missing summary fails.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@status=0; \
	timeout $(MODEL_LIMIT) $(abspath $<) > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_DIR)/$*.log \
	  | sed 's/^[[:space:]]*//; s/\.$$//'); \
	expect='$(MODEL_EXPECT_$*)'; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, ran past $(MODEL_LIMIT) s"; exit 1; \
	elif [ -z "$$summary" ]; then \
	  echo "$*: FAIL, exit $$status without a summary"; exit 1; \
	elif [ -n "$$expect" ]; then \
	  if [ $$status -eq 1 ] && grep -qF "$$expect" $(MODEL_DIR)/$*.log; then \
	    echo "$*: pass, found as expected: $$expect ($$summary)"; \
	  else \
	    echo "$*: FAIL, expected: $$expect (exit $$status)"; exit 1; \
	  fi; \
	elif [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  echo "$*: pass ($$summary)"; \
	else \
	  echo "$*: FAIL, exit $$status, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi
	@touch $@
