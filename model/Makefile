# Murphi models of the sequencing rules, run with rumur (not part of CI)

BUILD := ../build/model
RUN := BUILD=$(BUILD) LIMIT=300 THREADS=4 bash run.sh
# One thread gives the same, shortest counterexample on every run
REPLAY := BUILD=$(BUILD) LIMIT=300 THREADS=1 bash run.sh
SEQUENCING := usr_sequencing.m
PIPELINE := usr_window_pipeline.m

.PHONY: all sequencing replays checks pipeline

all: sequencing replays checks pipeline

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
	$(REPLAY) victim_skip $(PIPELINE) off "although an entry was free" VICTIM_SKIP=true
	$(REPLAY) unpin_on_hit $(PIPELINE) off "keeps its flow's entry" UNPIN_ON_HIT=true VICTIM_SKIP=true CHECK_FREE_VICTIM=false

# Each check of the models is seen to fail once on a rule or a pipeline
# that is known to be wrong
checks:
	$(REPLAY) no_late_arm $(SEQUENCING) stuck "keep the timer armed" ARM_ON_LATE=false
	$(REPLAY) no_partial_arm $(SEQUENCING) stuck "deadlock" ARM_ON_PARTIAL=false
	$(REPLAY) no_forwarding $(PIPELINE) off "stale flow state" \
	  's/^    read_forward := update_entry = read_entry;/    read_forward := false;/'
	$(REPLAY) no_write_forwarding $(PIPELINE) off "stale flow state" \
	  's/^    read_forward_write := write_entry = read_entry;/    read_forward_write := false;/'
	$(REPLAY) no_watch $(PIPELINE) off "expiry applied to a changed flow state" \
	  's/^  expire_ok := (expire_pending | expire_taken) & expire_watch & !touched(expire_flow);/  expire_ok := expire_pending | expire_taken;/'
	$(REPLAY) no_cancel $(PIPELINE) off "run started during a run" \
	  's/^  commit := writes_cache & !(run_active & update_kind != KIND_OPEN);/  commit := writes_cache;/'
	$(REPLAY) no_writeback $(PIPELINE) off "a done waits forever" \
	  's/^  writeback_start := writeback_valid & !issue & !writeback_stage;/  writeback_start := false;/'

# The window manager as its RTL stands
pipeline:
	$(RUN) pipeline $(PIPELINE) off pass
