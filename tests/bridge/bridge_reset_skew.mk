# Register bridge against skewed reset clears

# Folders and settings
BUILD ?= build
SKEW_BUILD = $(BUILD)/bridge_reset_skew
SKEW_BAD = $(BUILD)/bridge_reset_skew_bad
SKEW_PLUSARGS ?= +seed=1 +skew_ps=30 +step_ps=10 +flag_late_ps=5000
SKEW_CONFIGURATIONS = 19
SKEW_SKEWED = 18

# Configurations that skew the current bridge's active flags, which release 1.4's bridge does not have
SKEW_FLAG_DEFINES = $(call simulator_define,BRIDGE_ACTIVE_FLAGS)
SKEW_FLAG_CONFIGURATIONS = 6

# Release 1.4's commit, as the releases guide names it. Its bridge clears both sides on either reset.
SKEW_RELEASE ?= b9e1ff1
skew_files = $(1) tb/ring_host.sv tests/bridge/bridge_reset_skew_tb.sv $(BENCH_MODELS)

# Run the bench on a file list into a folder, its log shown as it runs
# The simulator's exit status is written to the log, because a pipe through tee would hide it.
# $(call skew_run,FOLDER,DEFINES)
skew_run = { $(call simulate_one_thread,$(1)/files.f,bridge_reset_skew_tb) $(2) $(SKEW_PLUSARGS); echo "exit $$?"; } 2>&1 \
	| tee $(1)/run.log | grep --line-buffered -E "^(\[|ERROR|SKEW|exit)"

# Lines that the release 1.4 bridge must give, and the only errors allowed on it
skew_bad_repeat = ^ERROR .*: ring reset, request_seen late, [0-9]* ps after a core edge: 2 register accesses for 1 accepted write$$
skew_bad_repeat_count = COUNT ring reset, request_seen late: [0-9]* writes accepted, [0-9]* accesses, [1-9][0-9]* repeated
skew_bad_fetch = ^ERROR .*: fetch, [a-z_.]* (early|late), core reset -?[0-9]* ps from the deciding edge: read_return with data [0-9a-f]*, the read gave
skew_bad_fetch_count = COUNT fetch, .*, [1-9][0-9]* inconsistent
skew_bad_lost = ^ERROR .*: write, core reset .* accepted write completed 0 times before the reset and 0 after$$
skew_bad_errors = 2 register accesses for 1 accepted write$$|read_return with data|found no read waiting$$|accepted write completed 0 times

.PHONY: bridge-reset-skew bridge-reset-skew-bad

bridge-reset-skew:
	@rm -rf $(SKEW_BUILD)
	@mkdir -p $(SKEW_BUILD)
	@printf '%s\n' $(call skew_files,$(TOP_FILES)) > $(SKEW_BUILD)/files.f
	@echo "bridge-reset-skew: run $(SKEW_PLUSARGS) on the RTL, active flags skewed"
	@$(call skew_run,$(SKEW_BUILD),$(SKEW_FLAG_DEFINES))
	@grep -q "^exit 0$$" $(SKEW_BUILD)/run.log && grep -q "^SKEW PASS$$" $(SKEW_BUILD)/run.log \
		&& ! grep -q "^ERROR" $(SKEW_BUILD)/run.log \
		&& grep -q "active flags skewed$$" $(SKEW_BUILD)/run.log \
		&& test "$$(grep -c "\] COUNT " $(SKEW_BUILD)/run.log)" -eq $$(($(SKEW_CONFIGURATIONS) + $(SKEW_FLAG_CONFIGURATIONS))) \
		&& test "$$(grep -c "\] COUNT .* late by [0-9]* ps: " $(SKEW_BUILD)/run.log)" -eq $(SKEW_FLAG_CONFIGURATIONS) \
		|| { tail -20 $(SKEW_BUILD)/run.log; echo "bridge-reset-skew: FAILED"; exit 1; }
	@echo "bridge-reset-skew: $$(($(SKEW_CONFIGURATIONS) + $(SKEW_FLAG_CONFIGURATIONS))) configurations passed;" \
		"$$(grep -v " late by [0-9]* ps: " $(SKEW_BUILD)/run.log | grep -c "\] COUNT .*, 0 clears held$$") of the" \
		"$(SKEW_SKEWED) skewed ones without the active flags held no clear, and the $(SKEW_FLAG_CONFIGURATIONS)" \
		"with them held one clear a reset"

# Release 1.4's bridge on a copy of the RTL
# Its port list still has test_mode, which the current top no longer connects, so the copy takes release 1.4's top
# too. The target checks first that the two tops differ by that connection alone.
bridge-reset-skew-bad:
	@rm -rf $(SKEW_BAD)
	@mkdir -p $(SKEW_BAD)/rtl
	@cp rtl/*.sv $(SKEW_BAD)/rtl/
	@git show $(SKEW_RELEASE):rtl/register_bridge.sv > $(SKEW_BAD)/rtl/register_bridge.sv
	@git show $(SKEW_RELEASE):rtl/echo_canceller.sv > $(SKEW_BAD)/rtl/echo_canceller.sv
	@diff rtl/echo_canceller.sv $(SKEW_BAD)/rtl/echo_canceller.sv > $(SKEW_BAD)/top.diff; \
	test "$$(grep -c '^[<>]' $(SKEW_BAD)/top.diff)" -eq 1 && grep -q '^> *\.test_mode *(test_mode),$$' $(SKEW_BAD)/top.diff \
		&& ! cmp -s rtl/register_bridge.sv $(SKEW_BAD)/rtl/register_bridge.sv \
		|| { cat $(SKEW_BAD)/top.diff; echo "bridge-reset-skew-bad: release 1.4's top differs in more than the bridge's test_mode"; exit 1; }
	@printf '%s\n' $(call skew_files,$(patsubst rtl/%,$(SKEW_BAD)/rtl/%,$(TOP_FILES))) > $(SKEW_BAD)/files.f
	@echo "bridge-reset-skew-bad: run $(SKEW_PLUSARGS) on release 1.4's bridge and top"
	@$(call skew_run,$(SKEW_BAD),)
	@if grep -q "^SKEW PASS$$" $(SKEW_BAD)/run.log || ! grep -q "^SKEW FAIL$$" $(SKEW_BAD)/run.log; then \
		tail -20 $(SKEW_BAD)/run.log; echo "bridge-reset-skew-bad: the bench did not fail on release 1.4's bridge"; exit 1; fi
	@grep -q -E "$(skew_bad_repeat)" $(SKEW_BAD)/run.log \
		&& grep -q -E "$(skew_bad_repeat_count)" $(SKEW_BAD)/run.log \
		&& grep -q -E "$(skew_bad_fetch)" $(SKEW_BAD)/run.log \
		&& grep -q -E "$(skew_bad_fetch_count)" $(SKEW_BAD)/run.log \
		&& grep -q -E "$(skew_bad_lost)" $(SKEW_BAD)/run.log \
		&& grep -q "active flags not compiled$$" $(SKEW_BAD)/run.log \
		&& test "$$(grep -c "\] COUNT " $(SKEW_BAD)/run.log)" -eq $(SKEW_CONFIGURATIONS) \
		&& grep -q "^\[.*\] [0-9]* bench errors, 0 ring errors" $(SKEW_BAD)/run.log \
		&& ! grep "^ERROR" $(SKEW_BAD)/run.log | grep -q -v -E "$(skew_bad_errors)" \
		|| { tail -20 $(SKEW_BAD)/run.log; echo "bridge-reset-skew-bad: failed for another reason"; exit 1; }
	@echo "bridge-reset-skew-bad: release 1.4's bridge repeats the last access with request_seen late, returns a fetch" \
		"inconsistent with its status and loses accepted writes, as the bench reports"
