# ============================================================================
# formal.mk
# Murphi models of the link protocol and tracker
# ============================================================================

FORMAL_BUILD   := $(BUILD)/formal
FORMAL_RUMUR   := --quiet --threads 2 --value-type int16_t
FORMAL_TIMEOUT := 300

FORMAL_LINK    := formal/link.m
FORMAL_TRACKER := formal/tracker.m

# Deadlock modes
# The link model reaches a state with no enabled rule only when it is stuck.
# Every tracker state has a next cycle, so there a deadlock is a state that
# no cycle changes.
FORMAL_LINK_OPTIONS    := --deadlock-detection stuck
FORMAL_TRACKER_OPTIONS := --deadlock-detection stuttering

# Checker build and run: name, model, rumur options, faults to plant
define formal_run
	@mkdir -p $(FORMAL_BUILD)
	$(if $(4),sed $(foreach f,$(4),-e 's/^\(  FAULT_$(f) *\): false;/\1: true;/') $(2),cat $(2)) > $(FORMAL_BUILD)/$(1).m
	$(foreach f,$(4),grep -q '^  FAULT_$(f) *: true;' $(FORMAL_BUILD)/$(1).m;)
	rumur $(FORMAL_RUMUR) $(3) --output $(FORMAL_BUILD)/$(1).c $(FORMAL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(FORMAL_BUILD)/$(1) $(FORMAL_BUILD)/$(1).c -lpthread
	status=0; timeout $(FORMAL_TIMEOUT) $(FORMAL_BUILD)/$(1) > $(FORMAL_BUILD)/$(1).log 2>&1 || status=$$?; \
	  echo $$status > $(FORMAL_BUILD)/$(1).status
	@grep -E 'states, [0-9]+ rules fired|cover .* hit|error\(s\) found' $(FORMAL_BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1): /'
endef

# Pass only on a clean finish
define formal_pass
	test "$$(cat $(FORMAL_BUILD)/$(1).status)" = 0
	grep -q 'No error found' $(FORMAL_BUILD)/$(1).log
	! grep -q 'not hit' $(FORMAL_BUILD)/$(1).log
	@echo "$(1): pass"
endef

# Pass only if the checker stops on the expected error
define formal_catch
	test "$$(cat $(FORMAL_BUILD)/$(1).status)" = 1
	grep -qF '$(2)' $(FORMAL_BUILD)/$(1).log
	@echo "$(1): planted fault caught ($(2))"
endef

.PHONY: model formal-link formal-tracker formal-link-planted formal-tracker-planted formal-tracker-ahead

model: formal-link formal-tracker formal-link-planted formal-tracker-planted

FULL_RUNS += model

# The two reordering models each take one direction of the link
FORMAL_LINK_JOBS    := formal/link_jobs.m
FORMAL_LINK_RESULTS := formal/link_results.m

formal-link:
	$(call formal_run,link,$(FORMAL_LINK),$(FORMAL_LINK_OPTIONS),)
	$(call formal_pass,link)
	$(call formal_run,link_jobs,$(FORMAL_LINK_JOBS),$(FORMAL_LINK_OPTIONS),)
	$(call formal_pass,link_jobs)
	$(call formal_run,link_results,$(FORMAL_LINK_RESULTS),$(FORMAL_LINK_OPTIONS),)
	$(call formal_pass,link_results)

# The clean tracker takes four threads, because the record length of the RTL
# doubled its states
formal-tracker:
	$(call formal_run,tracker,$(FORMAL_TRACKER),$(FORMAL_TRACKER_OPTIONS) --threads 4,)
	$(call formal_pass,tracker)

formal-link-planted:
	$(call formal_run,link_credit,$(FORMAL_LINK),$(FORMAL_LINK_OPTIONS),CREDIT_WITHOUT_RING)
	$(call formal_catch,link_credit,ring overflow over unacknowledged units)
	$(call formal_run,link_replay,$(FORMAL_LINK),$(FORMAL_LINK_OPTIONS),NO_REPLAY_ON_GAP NO_REPLAY_TIMEOUT)
	$(call formal_catch,link_replay,liveness property "every result reaches the host" violated)
	$(call formal_run,link_skipped,$(FORMAL_LINK_JOBS),$(FORMAL_LINK_OPTIONS),SKIPPED_SEQUENCE)
	$(call formal_catch,link_skipped,job accepted out of order or twice)
	$(call formal_run,link_stale_ack,$(FORMAL_LINK_RESULTS),$(FORMAL_LINK_OPTIONS),STALE_ACK)
	$(call formal_catch,link_stale_ack,invariant "every unacknowledged unit is held in the ring" failed)
	$(call formal_run,link_resume,$(FORMAL_LINK_RESULTS),$(FORMAL_LINK_OPTIONS),RESUME_AFTER_OLDEST)
	$(call formal_catch,link_resume,liveness property "every record reaches the host once and in ring order" violated)
	$(call formal_run,link_ack,$(FORMAL_LINK_RESULTS),$(FORMAL_LINK_OPTIONS),ACK_ON_PROGRESS)
	$(call formal_catch,link_ack,liveness property "every record reaches the host once and in ring order" violated)

# Tracker plants run on one thread, so that the first error found is the
# same on every run
FORMAL_TRACKER_PLANT := $(FORMAL_TRACKER_OPTIONS) --threads 1

formal-tracker-planted: formal-tracker-ahead
	$(call formal_run,tracker_order,$(FORMAL_TRACKER),$(FORMAL_TRACKER_PLANT),LOADED_JOB_BEFORE_RETRY)
	$(call formal_catch,tracker_order,deadlock)
	$(call formal_run,tracker_fifo,$(FORMAL_TRACKER),$(FORMAL_TRACKER_PLANT),FIFO_FREED_AT_DONE)
	$(call formal_catch,tracker_fifo,invariant "a FIFO half belongs to one entry" failed)
	$(call formal_run,tracker_pending,$(FORMAL_TRACKER),$(FORMAL_TRACKER_PLANT),ONE_PENDING_JOB)
	$(call formal_catch,tracker_pending,deadlock)
	$(call formal_run,tracker_write_half,$(FORMAL_TRACKER),$(FORMAL_TRACKER_PLANT),HALF_FREE_FROM_WRITE_HALF)
	$(call formal_catch,tracker_write_half,FIFO half owned twice)
	$(call formal_run,tracker_parity,$(FORMAL_TRACKER),$(FORMAL_TRACKER_PLANT),PARITY_VERDICT_RETRIES)
	$(call formal_catch,tracker_parity,a job with an error outcome is queued for a retry)
	$(call formal_run,tracker_record,$(FORMAL_TRACKER),$(FORMAL_TRACKER_PLANT),FREED_AT_RECORD_START)
	$(call formal_catch,tracker_record,record read from a FIFO half or slot after its release)

# A dispatcher that loads a job ahead of a pending retry only delays the
# retry, so no deadlock follows. It is caught by the rule that a waiting retry
# is loaded in the first cycle an engine can take it.
formal-tracker-ahead:
	$(call formal_run,tracker_ahead,$(FORMAL_TRACKER),$(FORMAL_TRACKER_PLANT),DISPATCHER_AHEAD_OF_RETRY)
	$(call formal_catch,tracker_ahead,a retry held back while an engine can take it)

# ----------------------------------------------------------------------------
# Reader 1's share, proved against the rule of Interfaces, table 4.1
# ----------------------------------------------------------------------------

.PHONY: formal-read-share formal-read-share-plant

CI_TESTS += formal-read-share formal-read-share-plant

FORMAL_SHARE_RTL   := rtl/core/read_share.sv
FORMAL_SHARE_CHECK := formal/read_share_rule.sv

# SymbiYosys run: name, read_share source, tasks. Both tasks are written:
# prove by k-induction, and cover, which must reach every cover statement.
define share_run
	@rm -rf $(FORMAL_BUILD)/$(1)
	@mkdir -p $(FORMAL_BUILD)/$(1)
	printf '%s\n' '[tasks]' prove cover '[options]' 'prove: mode prove' 'prove: depth 4' \
	  'cover: mode cover' 'cover: depth 12' '[engines]' 'smtbmc yices' '[script]' \
	  'read_slang $(abspath $(2)) $(abspath $(FORMAL_SHARE_CHECK)) --top read_share_rule' \
	  'prep -top read_share_rule' > $(FORMAL_BUILD)/$(1)/check.sby
	status=0; (cd $(FORMAL_BUILD)/$(1) && timeout $(FORMAL_TIMEOUT) sby -f check.sby $(3)) > $(FORMAL_BUILD)/$(1).log 2>&1 || \
	  status=$$?; echo $$status > $(FORMAL_BUILD)/$(1).status
	@grep -E 'DONE|Assert failed|reached cover' $(FORMAL_BUILD)/$(1).log | sed 's/^SBY *[0-9:]* */$(1): /'
endef

formal-read-share: $(FORMAL_SHARE_RTL) $(FORMAL_SHARE_CHECK)
	$(call share_run,read_share,$(FORMAL_SHARE_RTL),prove cover)
	test "$$(cat $(FORMAL_BUILD)/read_share.status)" = 0
	grep -qF '[check_prove] DONE (PASS, rc=0)' $(FORMAL_BUILD)/read_share.log
	grep -qF 'successful proof by k-induction' $(FORMAL_BUILD)/read_share.log
	grep -qF '[check_cover] DONE (PASS, rc=0)' $(FORMAL_BUILD)/read_share.log
	test "$$(grep -c 'summary: *reached cover statement' $(FORMAL_BUILD)/read_share.log)" = \
	  "$$(grep -cE '^ *[a-z_]+: +cover ' $(FORMAL_SHARE_CHECK))"
	@echo "formal-read-share: pass"

# Planted fault: with no read in flight the stored block is served before a
# waiting retry feed
formal-read-share-plant: $(FORMAL_SHARE_RTL) $(FORMAL_SHARE_CHECK)
	@mkdir -p $(FORMAL_BUILD)
	sed 's/switch_allowed ? !feed_request : owner_block/switch_allowed ? block_request : owner_block/' \
	  $(FORMAL_SHARE_RTL) > $(FORMAL_BUILD)/read_share_block_first.sv
	grep -qF 'switch_allowed ? block_request : owner_block' $(FORMAL_BUILD)/read_share_block_first.sv
	$(call share_run,read_share_plant,$(FORMAL_BUILD)/read_share_block_first.sv,prove)
	test "$$(cat $(FORMAL_BUILD)/read_share_plant.status)" = 2
	grep -qE 'basecase: .*Assert failed in read_share_rule: served_side' $(FORMAL_BUILD)/read_share_plant.log
	@echo "formal-read-share-plant: planted fault caught (served_side)"
