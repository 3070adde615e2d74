# Estimator lockstep against release 1.2

# Threads and folders
BUILD ?= build
LOCKSTEP_THREADS ?= 2
LOCKSTEP_BUILD = $(BUILD)/estimator_lockstep
LOCKSTEP_BAD = $(BUILD)/estimator_lockstep_bad

# Seeds and cycles
# Each seed runs six directed searches, then LOCKSTEP_CYCLES cycles of random events. The design review's size is
# LOCKSTEP_SEEDS=11 LOCKSTEP_CYCLES=5000000.
LOCKSTEP_SEEDS ?= 4
LOCKSTEP_FIRST_SEED ?= 1
LOCKSTEP_CYCLES ?= 2000000

# Release 1.2's commit, as the releases guide names it
LOCKSTEP_RELEASE ?= 3ec2a18
LOCKSTEP_MODELS = tb/sg13g2_slgcp_1.sv $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call lockstep,RTL,FOLDER,SEEDS,FIRST_SEED,CYCLES)
lockstep = python3 scripts/estimator_lockstep.py --release $(LOCKSTEP_RELEASE) --rtl $(1) \
	--bench tests/estimator/estimator_lockstep_tb.sv --models $(LOCKSTEP_MODELS) --build $(2) \
	--file-list $(2)/files.f --seeds $(3) --first-seed $(4) --cycles $(5) --jobs $(LOCKSTEP_THREADS) \
	--simulate '$(call simulate_one_thread,$(2)/files.f,estimator_lockstep_tb)'

.PHONY: estimator-lockstep estimator-lockstep-bad

estimator-lockstep:
	@rm -rf $(LOCKSTEP_BUILD)
	@mkdir -p $(LOCKSTEP_BUILD)
	$(call lockstep,rtl,$(LOCKSTEP_BUILD),$(LOCKSTEP_SEEDS),$(LOCKSTEP_FIRST_SEED),$(LOCKSTEP_CYCLES))

# Faults planted in copies of the RTL
# restart leaves the even lags' partial sums standing at a block's first slot, so sums differ below the limit.
# limit saturates the fold one below the positive limit, which only the block rule at the limit shows.
LOCKSTEP_BAD_SEED ?= 1
LOCKSTEP_BAD_CYCLES ?= 200000
LOCKSTEP_FAULTS = restart limit
lockstep_fault_restart = s/started_even = token2_block_first ? 34'd0 : partial_even\[token2_pair\];/started_even = partial_even[token2_pair];/
lockstep_fault_limit = s/fold = total\[24\] ? 24'h800000 : 24'h7fffff;/fold = total[24] ? 24'h800000 : 24'h7ffffe;/
lockstep_reason_restart = [1-9][0-9]* below the limit, [0-9]* off the block rule, 0 off the slot rule, 0 at the peak tracker's input, [0-9]* outputs, 0 unknown, 0 bench errors
lockstep_reason_limit = 0 below the limit, [1-9][0-9]* off the block rule, 0 off the slot rule, 0 at the peak tracker's input, 0 outputs, 0 unknown, 0 bench errors
lockstep_line_restart = differs below the 24-bit limit from release 1.2's
lockstep_line_limit = differs from the block rule -*[0-9]* at the 24-bit limit$$

estimator-lockstep-bad:
	@rm -rf $(LOCKSTEP_BAD)
	@for fault in $(LOCKSTEP_FAULTS); do mkdir -p $(LOCKSTEP_BAD)/$$fault/rtl && cp rtl/*.sv $(LOCKSTEP_BAD)/$$fault/rtl/; done
	@$(foreach fault,$(LOCKSTEP_FAULTS), \
		sed -i "$(lockstep_fault_$(fault))" $(LOCKSTEP_BAD)/$(fault)/rtl/correlator.sv && \
		[ $$(diff rtl/correlator.sv $(LOCKSTEP_BAD)/$(fault)/rtl/correlator.sv | grep -c '^>') -eq 1 ] \
		|| { echo "estimator-lockstep-bad: the $(fault) fault was not planted"; exit 1; }; \
		echo "estimator-lockstep-bad: $(fault) fault planted in $(LOCKSTEP_BAD)/$(fault)/rtl/correlator.sv"; \
		if $(call lockstep,$(LOCKSTEP_BAD)/$(fault)/rtl,$(LOCKSTEP_BAD)/$(fault),1,$(LOCKSTEP_BAD_SEED),$(LOCKSTEP_BAD_CYCLES)) \
			> $(LOCKSTEP_BAD)/$(fault).log 2>&1; then \
			cat $(LOCKSTEP_BAD)/$(fault).log; echo "estimator-lockstep-bad: the lockstep passed the $(fault) fault"; exit 1; fi; \
		grep -q "^LOCKSTEP FAIL seed $(LOCKSTEP_BAD_SEED): $(lockstep_reason_$(fault))$$" $(LOCKSTEP_BAD)/$(fault).log \
			&& grep -q "^LOCKSTEP FAIL cycle .*$(lockstep_line_$(fault))" $(LOCKSTEP_BAD)/$(fault).log \
			|| { cat $(LOCKSTEP_BAD)/$(fault).log; echo "estimator-lockstep-bad: the $(fault) fault failed for another reason"; exit 1; }; \
		grep "^LOCKSTEP FAIL" $(LOCKSTEP_BAD)/$(fault).log | head -2; \
		echo "estimator-lockstep-bad: the lockstep rejects the $(fault) fault";)
