# Murphi models of the sequencing rules, run with rumur (not part of CI)

BUILD := ../build/model
RUN := BUILD=$(BUILD) LIMIT=300 THREADS=4 bash run.sh
# One thread gives the same, shortest counterexample on every run
REPLAY := BUILD=$(BUILD) LIMIT=300 THREADS=1 bash run.sh
SEQUENCING := usr_sequencing.m
PIPELINE := usr_window_pipeline.m

.PHONY: all sequencing replays checks pipeline-proposed pipeline

all: sequencing replays checks pipeline-proposed pipeline

sequencing:
	$(RUN) sequencing $(SEQUENCING) stuck pass

# Counterexamples to the rules as first written. Each must still fail.
replays:
	$(REPLAY) cancel_on_in_order $(SEQUENCING) stuck "held segments and dropped ones keep the timer armed" CANCEL_ON_IN_ORDER=true RELATIVE_SEQ=false
	$(REPLAY) unsync_on_idle $(SEQUENCING) stuck "in an undisturbed flow" UNSYNC_ON_IDLE=true RELATIVE_SEQ=false
	$(REPLAY) ingress_frees_ct $(SEQUENCING) stuck "every cell has exactly one owner" INGRESS_FREES_CT=true RELATIVE_SEQ=false
	$(REPLAY) ct_fail_by_release $(SEQUENCING) stuck "deadlock" CT_FAIL_BY_RELEASE=true RELATIVE_SEQ=false
	$(REPLAY) grant_without_cell $(SEQUENCING) stuck "without a head cell" GRANT_WITHOUT_CELL=true RELATIVE_SEQ=false
	$(REPLAY) grant_by_channel $(SEQUENCING) stuck "every cell has exactly one owner" GRANT_BY_CHANNEL=true RELATIVE_SEQ=false
	$(REPLAY) keep_drop_at_skip $(SEQUENCING) stuck "held segments and dropped ones keep the timer armed" KEEP_DROP_AT_SKIP=true RELATIVE_SEQ=false
	$(REPLAY) strict_pin $(PIPELINE) off "open found no cache entry to pin" STRICT_PIN=true DONE_CARRIES_PIN=true

# Each check of the models is seen to fail once on a rule or a pipeline
# that is known to be wrong
checks:
	$(REPLAY) no_late_arm $(SEQUENCING) stuck "keep the timer armed" ARM_ON_LATE=false
	$(REPLAY) no_partial_arm $(SEQUENCING) stuck "deadlock" ARM_ON_PARTIAL=false
	$(REPLAY) no_forwarding $(PIPELINE) off "stale flow state" DONE_CARRIES_PIN=true \
	  's/^    read_forward := update_entry = read_entry;/    read_forward := false;/'
	$(REPLAY) no_watch $(PIPELINE) off "expiry applied to a changed flow state" DONE_CARRIES_PIN=true \
	  's/^  expire_ok := (expire_pending | expire_taken) & expire_watch & !touched(expire_flow);/  expire_ok := expire_pending | expire_taken;/'
	$(REPLAY) no_cancel $(PIPELINE) off "run started during a run" DONE_CARRIES_PIN=true \
	  's/^  commit := writes_cache & !(run_active & update_kind != KIND_OPEN);/  commit := writes_cache;/'
	$(REPLAY) no_writeback $(PIPELINE) off "a done waits forever" DONE_CARRIES_PIN=true \
	  's/^  writeback_taken := !state_fill & writeback_valid;/  writeback_taken := false;/'

pipeline-proposed:
	$(RUN) pipeline_proposed $(PIPELINE) off pass DONE_CARRIES_PIN=true

# The window manager as its RTL stands
pipeline:
	$(REPLAY) pipeline $(PIPELINE) off pass
