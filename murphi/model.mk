# Merge protocol models, checked with rumur

MODEL_DIR     := build/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

MODEL_RUNS := merge_messages merge_messages_window3 merge_pipeline \
              merge_pipeline_three merge_pipeline_bound merge_pipeline_three_bound

# Tail rule: the faults put into the models, and the two findings against
# the premise that the specification gives for order across a quiet period
MODEL_TAIL_RUNS := merge_messages_wait_quiet merge_messages_quiet_join \
                   merge_messages_quiet_head merge_messages_no_empty_end \
                   merge_pipeline_quiet_head \
                   merge_messages_resume_near_limit merge_messages_tail_queued
MODEL_RUNS += $(MODEL_TAIL_RUNS)

# Speed grade 2's pick on registered order bits, with its stall for a new head
MODEL_GRADE2_RUNS := merge_pipeline_grade2 merge_pipeline_grade2_no_quiet \
                     merge_pipeline_grade2_three \
                     merge_pipeline_grade2_bound merge_pipeline_grade2_three_bound \
                     merge_pipeline_grade2_stale merge_pipeline_grade2_no_stall \
                     merge_pipeline_grade2_stale_after_pop \
                     merge_pipeline_grade2_quiet_head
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

# Each fault put into the Tail rule must be found: the merge waiting for a
# quiet channel, a quiet channel out of step that joins when quiet ends, a
# channel with a head going quiet, and quiet ended only by a quiet channel's
# record.
MODEL_EXPECT_merge_messages_wait_quiet        := "the tail is merged once the links stop" violated
MODEL_EXPECT_merge_messages_quiet_join        := record lost after a quiet period
MODEL_EXPECT_merge_messages_quiet_head        := "a quiet channel has no head" failed
MODEL_EXPECT_merge_messages_no_empty_end      := merged out of order
MODEL_EXPECT_merge_pipeline_quiet_head        := "a quiet channel has no head" failed
MODEL_EXPECT_merge_pipeline_grade2_quiet_head := "a quiet channel has no head" failed

# Order across a quiet period fails within the specification's premise when
# the links resume as the count runs out, or while a tail is still queued.
# These runs stand until the rule or its premise changes.
MODEL_EXPECT_merge_messages_resume_near_limit := merged out of order
MODEL_EXPECT_merge_messages_tail_queued       := merged out of order

MODEL_SET = -e 's/^  $(1) *:.*;/  $(1) : $(2);/'
MODEL_HAS = grep -q '^  $(1) : $(2);' $@.tmp

# The three-channel sizes keep every channel out of quiet, which would take
# them past the time limit.
MODEL_THREE := $(call MODEL_SET,NCHAN,3) $(call MODEL_SET,WINDOW,2) \
               $(call MODEL_SET,PICK_BITS,2) $(call MODEL_SET,FULL_BITS,3) \
               $(call MODEL_SET,QUIET_CHANNELS,false)

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR):
	mkdir -p $@

# Model sources at each size
$(MODEL_DIR)/merge_messages.m: murphi/merge_messages.m | $(MODEL_DIR)
	cp $< $@

# Without quiet channels the message model has room for a window of 3, and
# its liveness properties, which need quiet to drain, are left out.
$(MODEL_DIR)/merge_messages_window3.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,WINDOW,3) $(call MODEL_SET,QUIET_CHANNELS,false) \
	  $(call MODEL_SET,PROGRESS_CHECK,false) $< > $@.tmp
	$(call MODEL_HAS,WINDOW,3)
	$(call MODEL_HAS,QUIET_CHANNELS,false)
	$(call MODEL_HAS,PROGRESS_CHECK,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_wait_quiet.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,WAIT_QUIET,true) $< > $@.tmp
	$(call MODEL_HAS,WAIT_QUIET,true)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_quiet_join.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,QUIET_JOIN,true) $< > $@.tmp
	$(call MODEL_HAS,QUIET_JOIN,true)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_quiet_head.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,QUIET_HEAD,true) $< > $@.tmp
	$(call MODEL_HAS,QUIET_HEAD,true)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_no_empty_end.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,EMPTY_END,false) $< > $@.tmp
	$(call MODEL_HAS,EMPTY_END,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_resume_near_limit.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,RESUME_CLEAR,false) $< > $@.tmp
	$(call MODEL_HAS,RESUME_CLEAR,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_messages_tail_queued.m: murphi/merge_messages.m | $(MODEL_DIR)
	sed $(call MODEL_SET,TAIL_MERGED,false) $< > $@.tmp
	$(call MODEL_HAS,TAIL_MERGED,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline.m: murphi/merge_pipeline.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/merge_pipeline_quiet_head.m: murphi/merge_pipeline.m | $(MODEL_DIR)
	sed $(call MODEL_SET,QUIET_HEAD,true) $< > $@.tmp
	$(call MODEL_HAS,QUIET_HEAD,true)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_three.m: murphi/merge_pipeline.m | $(MODEL_DIR)
	sed $(MODEL_THREE) $< > $@.tmp
	$(call MODEL_HAS,NCHAN,3)
	$(call MODEL_HAS,WINDOW,2)
	$(call MODEL_HAS,PICK_BITS,2)
	$(call MODEL_HAS,FULL_BITS,3)
	$(call MODEL_HAS,QUIET_CHANNELS,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_bound.m: murphi/merge_pipeline.m | $(MODEL_DIR)
	sed $(call MODEL_SET,WINDOW,5) $< > $@.tmp
	$(call MODEL_HAS,WINDOW,5)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_three_bound.m: murphi/merge_pipeline.m | $(MODEL_DIR)
	sed $(MODEL_THREE) $(call MODEL_SET,WINDOW,3) $< > $@.tmp
	$(call MODEL_HAS,NCHAN,3)
	$(call MODEL_HAS,WINDOW,3)
	$(call MODEL_HAS,QUIET_CHANNELS,false)
	mv $@.tmp $@

# With quiet channels the grade 2 model's liveness proof takes it too close
# to the time limit, so its progress is checked without them.
$(MODEL_DIR)/merge_pipeline_grade2.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(call MODEL_SET,PROGRESS_CHECK,false) $< > $@.tmp
	$(call MODEL_HAS,PROGRESS_CHECK,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_grade2_no_quiet.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(call MODEL_SET,QUIET_CHANNELS,false) $< > $@.tmp
	$(call MODEL_HAS,QUIET_CHANNELS,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_grade2_three.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(MODEL_THREE) $< > $@.tmp
	$(call MODEL_HAS,NCHAN,3)
	$(call MODEL_HAS,WINDOW,2)
	$(call MODEL_HAS,PICK_BITS,2)
	$(call MODEL_HAS,FULL_BITS,3)
	$(call MODEL_HAS,QUIET_CHANNELS,false)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_grade2_bound.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(call MODEL_SET,WINDOW,5) $< > $@.tmp
	$(call MODEL_HAS,WINDOW,5)
	mv $@.tmp $@

$(MODEL_DIR)/merge_pipeline_grade2_three_bound.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(MODEL_THREE) $(call MODEL_SET,WINDOW,3) $< > $@.tmp
	$(call MODEL_HAS,NCHAN,3)
	$(call MODEL_HAS,WINDOW,3)
	$(call MODEL_HAS,QUIET_CHANNELS,false)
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

$(MODEL_DIR)/merge_pipeline_grade2_quiet_head.m: murphi/merge_pipeline_grade2.m | $(MODEL_DIR)
	sed $(call MODEL_SET,QUIET_HEAD,true) $< > $@.tmp
	$(call MODEL_HAS,QUIET_HEAD,true)
	mv $@.tmp $@

# Checker build
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Checker run. A time-out, a crash or a missing summary fails.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@status=0; \
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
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
