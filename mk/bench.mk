ifndef bench_settings
bench_settings := mk/bench.mk
include mk/synth.mk

# The top-level testbench of both parts is a copy of the locked tb/ers_tb.sv with the patches of
# tests/bench applied in this order: the event flags' test, then the port tests. The derivative
# has no EVENT_FLAGS and never runs that test.
BENCH_DIR = $(BUILD)/bench
BENCH_COPY = $(BENCH_DIR)/ers_tb.sv
BENCH_PATCHES = tests/bench/event_flags_tb.patch $(wildcard tests/bench/ers_tb_ports.patch)


# the four-state check of both parts also reads EVENT_FLAGS after reset
XCHECK_COPY = $(BENCH_DIR)/xcheck_tb.sv
XCHECK_PATCHES = tests/bench/event_flags_xcheck.patch

.PHONY: testbench
testbench: $(BENCH_COPY) $(XCHECK_COPY)

# $(call patch_copy,LOCKED FILE,PATCHES) writes the target as a copy of the locked file with each
# patch applied exactly, in order
define patch_copy
	@mkdir -p $(@D)
	cp $(1) $@.new
	for patch in $(2); do \
	  patch --fuzz=0 --no-backup-if-mismatch --quiet $@.new < $$patch || { echo "$$patch does not apply"; rm -f $@.new; exit 1; }; \
	done
	mv $@.new $@
endef

$(BENCH_DIR)/ers_tb.sha256: FORCE
	$(call content_stamp,tb/ers_tb.sv $(BENCH_PATCHES),)

$(BENCH_COPY): $(BENCH_DIR)/ers_tb.sha256
	$(call patch_copy,tb/ers_tb.sv,$(BENCH_PATCHES))

$(BENCH_DIR)/xcheck_tb.sha256: FORCE
	$(call content_stamp,tb/xcheck_tb.sv $(XCHECK_PATCHES),)

$(XCHECK_COPY): $(BENCH_DIR)/xcheck_tb.sha256
	$(call patch_copy,tb/xcheck_tb.sv,$(XCHECK_PATCHES))

endif
