# FUNCTION FIXES
# Releases 1.6, 2.3 and 2.4 take the same four fixes into the block line, the
# derivative and its speed grade: the lookup decision answers miss for a tag
# outside the window's track, APB ends a transfer at once with an error while
# the core is in reset, a pclk reset leaves the held request as written, and
# no rewrite enters the format queue between a band's P and Q. The grade's
# decision is its own rewrite, so it takes its own form of the first fix.
# The bench patch adds a run for each fix, and the model's decision with the
# window's track, to every line's bench.
FIXES_PATCHES := fixes/rtl.patch fixes/decision.patch fixes/bench.patch
FIXES_GRADE_PATCHES := fixes/rtl.patch fixes/decision_grade.patch fixes/bench.patch

# SEEN TO FAIL ON THE RELEASED RTL
# The fix runs in a copy of a level's sources with its RTL fixes taken out
# again, last first, so that the copy holds the released RTL beside the new
# bench. Each run must fail with its own check's message and its CHECK line,
# and a run that never started fails the self-test as well.
FIXES_RTL_PATCHES := $(filter-out fixes/bench.patch,$(FIXES_PATCHES))
FIXES_GRADE_RTL_PATCHES := $(filter-out fixes/bench.patch,$(FIXES_GRADE_PATCHES))

FIXES_CHECK_outside_window := outside_window lookup_and_rewrite_miss
FIXES_CHECK_core_reset_apb := core_reset_apb refused_in_reset
FIXES_CHECK_held_request := held_request as_written
FIXES_CHECK_format_pair := format_pair rewrite_outside_pair
FIXES_FAIL_outside_window := outside_window: (lookup|rewrite) of 2101 outside the window in a[-+][0-9]+ was not a plain miss
FIXES_FAIL_core_reset_apb := core_reset_apb: (write|read) of 0x[0-9a-f]+ with its setup phase at pclk edge [0-9]+ of the core reset
FIXES_FAIL_held_request := held_request: registers changed by a write of IRQ_ENABLE cut by presetn
FIXES_FAIL_format_pair := format_pair: formatter order [DPQ]+ with word 511
FIXES_FAIL_PAIR := formatter transfer kind 0 tag [0-9a-f]+ between the P and the Q of band

reversed = $(if $1,$(call reversed,$(wordlist 2,$(words $1),$1)) $(firstword $1))

# Arguments: the level, the run, the copy's folder.
define fixes_run_fails
	@if $($1_PERIOD_ENV) $(MAKE) --no-print-directory -C $3/src BUILD=$(abspath $3) THREADS=$(THREADS) bench-$2 \
		> $3/$2.log 2>&1; then echo "fixes-bench-selftest-$1: the $2 run passed on the released RTL"; exit 1; fi
	@test -s $3/tb/$2.log && grep -q '^BENCH run $2 ' $3/tb/$2.log \
		|| { tail -n 20 $3/$2.log; echo "fixes-bench-selftest-$1: the $2 run did not run"; exit 1; }
	@grep -qE '^BENCH FAIL cycle [0-9]+: $(FIXES_FAIL_$2)' $3/tb/$2.log \
		&& grep -qx 'BENCH FAIL cycle [0-9]*: CHECK $(FIXES_CHECK_$2) failed' $3/tb/$2.log \
		|| { grep -m 8 'BENCH FAIL' $3/tb/$2.log; \
			echo "fixes-bench-selftest-$1: $2 failed without its own message, see $3/tb/$2.log"; exit 1; }
	@grep -m 2 -hE '^BENCH FAIL cycle [0-9]+: ($(FIXES_FAIL_$2)|CHECK )' $3/tb/$2.log
endef

# Arguments: the level, the RTL patches of its fixes in the order applied.
define fixes_released_runs
	rm -rf $($1_DIR)/released_rtl
	mkdir -p $($1_DIR)/released_rtl
	cp -r $($1_SOURCES) $($1_DIR)/released_rtl/src
	for patch in $(call reversed,$2); do \
		patch -R -s -p1 -F 0 --no-backup-if-mismatch -d $($1_DIR)/released_rtl/src < $$patch || exit 1; done
	$(call fixes_run_fails,$1,outside_window,$($1_DIR)/released_rtl)
	$(call fixes_run_fails,$1,core_reset_apb,$($1_DIR)/released_rtl)
	$(call fixes_run_fails,$1,held_request,$($1_DIR)/released_rtl)
	$(call fixes_run_fails,$1,format_pair,$($1_DIR)/released_rtl)
	@grep -qE '^BENCH FAIL cycle [0-9]+: $(FIXES_FAIL_PAIR)' $($1_DIR)/released_rtl/tb/format_pair.log \
		|| { echo "fixes-bench-selftest-$1: no rewrite was seen between a P and its Q"; exit 1; }
	@grep -m 1 -hE '^BENCH FAIL cycle [0-9]+: $(FIXES_FAIL_PAIR)' $($1_DIR)/released_rtl/tb/format_pair.log
	@echo "fixes-bench-selftest-$1: the four fix runs fail on the released RTL"
endef

.PHONY: fixes-bench-selftest fixes-bench-selftest-lowpower fixes-bench-selftest-compact fixes-bench-selftest-fast

fixes-bench-selftest: fixes-bench-selftest-lowpower fixes-bench-selftest-compact fixes-bench-selftest-fast

fixes-bench-selftest-lowpower: lowpower-sources
	$(call fixes_released_runs,lowpower,$(FIXES_RTL_PATCHES))

fixes-bench-selftest-compact: compact-sources
	$(call fixes_released_runs,compact,$(FIXES_RTL_PATCHES))

fixes-bench-selftest-fast: fast-sources
	$(call fixes_released_runs,fast,$(FIXES_GRADE_RTL_PATCHES))
