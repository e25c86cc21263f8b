# Top-level testbench, reference model and directed cases

BENCH_DIR := build/bench
BENCH_PACKAGES := $(sort $(wildcard rtl/kps_*pkg.sv))
BENCH_RTL := $(BENCH_PACKAGES) rtl/kps_clock_gate.sv rtl/kps_sram.sv rtl/kps_fifo.sv \
             $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/kps_lane*.sv) $(wildcard rtl/kps_top*.sv)))
BENCH_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv
BENCH_TB := tb/kps_tb_stream.sv tb/kps_tb_model.sv tb/kps_tb.sv
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module kps_tb \
  +define+KPS_BENCH_PROBES

# One run per entry; commas separate the plusargs of a run.
BENCH_RUNS := test=workload test=rate test=lengths test=ties test=groups \
              test=backpressure test=indices test=truncation \
              test=reset,verilator+rand+reset+2,verilator+seed+7 test=cases \
              test=random,seed=1 test=random,seed=2 test=random,seed=3 \
              test=staging_rate test=staging_rate,key_bytes=81,key_spread=4,nulls=0 test=queue_rate \
              test=drain
BENCH_LANES_RUNS := test=groups test=lengths test=cases test=random,seed=1 test=workload test=rate \
                    test=queue_rate
BENCH_PERIOD_NS := 1

# Runs each entry of $(2) on the binary $(1), logs to $(3), and prints a
# summary; fails when any run lacks BENCH PASS as its last line.
define bench_run_all
	@mkdir -p $(3)
	@failures=0; total_start=$$(date +%s%N); \
	for run in $(2); do \
	  name=$${run//,/_}; args="+$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS)"; \
	  start=$$(date +%s%N); \
	  ./$(1) $$args > $(3)/$$name.log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(3)/$$name.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(3)/$$name.log; then \
	    result=PASS; \
	  else \
	    result=FAIL; failures=$$((failures + 1)); \
	  fi; \
	  printf '%-62s %s %4d.%03d s  %s\n' "$$args" $$result $$((milliseconds / 1000)) $$((milliseconds % 1000)) \
	    "$$(grep -m 1 -e '^FAIL' -e '%Error' $(3)/$$name.log)"; \
	done; \
	milliseconds=$$(( ($$(date +%s%N) - total_start) / 1000000 )); \
	printf 'total %d.%03d s, %d failed\n' $$((milliseconds / 1000)) $$((milliseconds % 1000)) $$failures; \
	test $$failures -eq 0
endef

$(BENCH_DIR)/kps_top/Vkps_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@test -f rtl/kps_top.sv || { echo "bench: rtl/kps_top.sv is missing"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/kps_top $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/kps_top.build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/kps_top.build.log; exit 1; }

bench: $(BENCH_DIR)/kps_top/Vkps_tb
	$(call bench_run_all,$<,$(BENCH_RUNS),$(BENCH_DIR)/logs)

# LANES = 7 and 8 from a copy of the top with its default changed
$(BENCH_DIR)/lanes%/kps_top.sv: rtl/kps_top.sv
	@mkdir -p $(@D)
	sed -E 's/(parameter +(int +)?LANES *= *)6\b/\1$*/' $< > $@
	@! cmp -s $< $@ || { echo "bench-lanes: no LANES default found in $<"; exit 1; }

$(BENCH_DIR)/lanes%/Vkps_tb: $(BENCH_DIR)/lanes%/kps_top.sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	$(BENCH_VERILATOR) +define+KPS_LANES=$* -Mdir $(@D) $(BENCH_MODELS) \
	  $(filter-out rtl/kps_top.sv,$(BENCH_RTL)) $(BENCH_DIR)/lanes$*/kps_top.sv $(BENCH_TB) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

bench-lanes: bench-lanes7 bench-lanes8

bench-lanes8: $(BENCH_DIR)/lanes8/Vkps_tb
	@echo "LANES = 8"
	$(call bench_run_all,$<,$(BENCH_LANES_RUNS),$(BENCH_DIR)/lanes8/logs)

bench-lanes7: $(BENCH_DIR)/lanes7/Vkps_tb
	@echo "LANES = 7"
	$(call bench_run_all,$<,$(BENCH_LANES_RUNS),$(BENCH_DIR)/lanes7/logs)

# The checker must fail on one corrupted expected word.
bench-checker: $(BENCH_DIR)/kps_top/Vkps_tb
	@mkdir -p $(BENCH_DIR)/logs
	@./$< +test=cases +corrupt=100 +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/checker.log 2>&1; \
	grep -m 1 '^FAIL' $(BENCH_DIR)/logs/checker.log; \
	if [ "$$(grep -v '^- ' $(BENCH_DIR)/logs/checker.log | tail -n 1)" = "BENCH FAIL" ] \
	   && grep -q 'corrupted on purpose' $(BENCH_DIR)/logs/checker.log \
	   && grep -q '^FAIL at cycle [0-9]*: word 100 is' $(BENCH_DIR)/logs/checker.log; then \
	  echo "bench-checker: PASS, the corrupted word was caught"; \
	else \
	  echo "bench-checker: FAIL, the corrupted word was not caught"; exit 1; \
	fi

# The spine probe must fail on a copy of the spine that selects again the
# chunk it has just sent.
PROBE_FAILS_DIR := $(BENCH_DIR)/probe_fails

$(PROBE_FAILS_DIR)/kps_top_spine.sv: rtl/kps_top_spine.sv
	@mkdir -p $(@D)
	sed 's/mask_next & ~(sent | pick)/mask_next \& ~sent/' $< > $@
	@! cmp -s $< $@ || { rm -f $@; echo "bench-probe-fails: no 'mask_next & ~(sent | pick)' found in $<"; exit 1; }

$(PROBE_FAILS_DIR)/Vkps_tb: $(PROBE_FAILS_DIR)/kps_top_spine.sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	$(BENCH_VERILATOR) -Mdir $(@D) $(BENCH_MODELS) \
	  $(filter-out rtl/kps_top_spine.sv,$(BENCH_RTL)) $(PROBE_FAILS_DIR)/kps_top_spine.sv $(BENCH_TB) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

bench-probe-fails: $(PROBE_FAILS_DIR)/Vkps_tb
	@mkdir -p $(PROBE_FAILS_DIR)/logs
	@./$< +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(PROBE_FAILS_DIR)/logs/workload.log 2>&1; \
	grep -m 1 '^FAIL' $(PROBE_FAILS_DIR)/logs/workload.log; \
	if [ "$$(grep -v '^- ' $(PROBE_FAILS_DIR)/logs/workload.log | tail -n 1)" = "BENCH FAIL" ] \
	   && grep -q '^FAIL at cycle [0-9]*: lane [0-9]*: chunk_select is' $(PROBE_FAILS_DIR)/logs/workload.log; then \
	  echo "bench-probe-fails: PASS, the faulty spine was caught"; \
	else \
	  echo "bench-probe-fails: FAIL, the faulty spine was not caught"; exit 1; \
	fi

# The workload's bound check must fail on the earlier window, which ends at
# the last beat taken and so counts the fill of the buffers as rate.
RATE_BOUND_FAILS_DIR := $(BENCH_DIR)/rate_bound_fails

$(RATE_BOUND_FAILS_DIR)/Vkps_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) +define+KPS_BENCH_FILL_WINDOW -Mdir $(@D) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

bench-rate-bound-fails: $(RATE_BOUND_FAILS_DIR)/Vkps_tb
	@mkdir -p $(RATE_BOUND_FAILS_DIR)/logs
	@./$< +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(RATE_BOUND_FAILS_DIR)/logs/workload.log 2>&1; \
	grep -m 1 '^FAIL' $(RATE_BOUND_FAILS_DIR)/logs/workload.log; \
	if [ "$$(grep -v '^- ' $(RATE_BOUND_FAILS_DIR)/logs/workload.log | tail -n 1)" = "BENCH FAIL" ] \
	   && grep -q '^FAIL at cycle [0-9]*: workload: [0-9.]* GB/s .* is above the' $(RATE_BOUND_FAILS_DIR)/logs/workload.log \
	   && ! grep -q '^FIGURE ingress_gbps' $(RATE_BOUND_FAILS_DIR)/logs/workload.log; then \
	  echo "bench-rate-bound-fails: PASS, the window that counts the buffers' fill was caught"; \
	else \
	  echo "bench-rate-bound-fails: FAIL, the window that counts the buffers' fill was not caught"; exit 1; \
	fi

# The drain check must fail when out_ready toggles during the drains, which
# halves the rate of the groups of two records.
DRAIN_FAILS_DIR := $(BENCH_DIR)/drain_fails

bench-drain-fails: $(BENCH_DIR)/kps_top/Vkps_tb
	@mkdir -p $(DRAIN_FAILS_DIR)
	@./$< +test=drain +drain_toggle +period_ns=$(BENCH_PERIOD_NS) > $(DRAIN_FAILS_DIR)/drain.log 2>&1; \
	grep -m 1 '^FAIL' $(DRAIN_FAILS_DIR)/drain.log; \
	if [ "$$(grep -v '^- ' $(DRAIN_FAILS_DIR)/drain.log | tail -n 1)" = "BENCH FAIL" ] \
	   && grep -q 'toggles during the drains on purpose' $(DRAIN_FAILS_DIR)/drain.log \
	   && grep -q '^FAIL at cycle [0-9]*: drain: groups of 2 records: [0-9.]* word per cycle is outside' $(DRAIN_FAILS_DIR)/drain.log \
	   && ! grep -q '^FIGURE drain_' $(DRAIN_FAILS_DIR)/drain.log; then \
	  echo "bench-drain-fails: PASS, the drain with out_ready toggling was caught"; \
	else \
	  echo "bench-drain-fails: FAIL, the drain with out_ready toggling was not caught"; exit 1; \
	fi

# The drain's credit stretch must fail on copies of the lane and the top
# with RES_DEPTH = 8, whose credits no longer pace the words of one lane.
DRAIN_CREDITS_DIR := $(BENCH_DIR)/drain_credits

$(DRAIN_CREDITS_DIR)/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam +int +RES_DEPTH *= *)4;/\18;/' $< > $@
	@! cmp -s $< $@ || { rm -f $@; echo "bench-drain-credits-fails: no RES_DEPTH = 4 found in $<"; exit 1; }

$(DRAIN_CREDITS_DIR)/Vkps_tb: $(DRAIN_CREDITS_DIR)/kps_lane.sv $(DRAIN_CREDITS_DIR)/kps_top.sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	$(BENCH_VERILATOR) -Mdir $(@D) $(BENCH_MODELS) \
	  $(filter-out rtl/kps_lane.sv rtl/kps_top.sv,$(BENCH_RTL)) $(DRAIN_CREDITS_DIR)/kps_lane.sv $(DRAIN_CREDITS_DIR)/kps_top.sv \
	  $(BENCH_TB) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

bench-drain-credits-fails: $(DRAIN_CREDITS_DIR)/Vkps_tb
	@mkdir -p $(DRAIN_CREDITS_DIR)/logs
	@./$< +test=drain +period_ns=$(BENCH_PERIOD_NS) > $(DRAIN_CREDITS_DIR)/logs/drain.log 2>&1; \
	grep -m 1 '^FAIL' $(DRAIN_CREDITS_DIR)/logs/drain.log; \
	if [ "$$(grep -v '^- ' $(DRAIN_CREDITS_DIR)/logs/drain.log | tail -n 1)" = "BENCH FAIL" ] \
	   && grep -q "^FAIL at cycle [0-9]*: drain: lane 0's result table empties at [0-9.]* word per cycle, above" $(DRAIN_CREDITS_DIR)/logs/drain.log \
	   && ! grep -q '^FIGURE drain_' $(DRAIN_CREDITS_DIR)/logs/drain.log; then \
	  echo "bench-drain-credits-fails: PASS, the lane with eight result credits was caught"; \
	else \
	  echo "bench-drain-credits-fails: FAIL, the lane with eight result credits was not caught"; exit 1; \
	fi

# Steady-state rates at the lane ports
# Staging: records whose chunks at each lane span three beats, with the
# lanes at their bound and the ingress at or under it. Write queues: every
# block size from one to eight records per lane and every tie depth of
# 64-byte keys. A case fails under 0.985 of its bound.
RATE_DIR := $(BENCH_DIR)/rate
RATE_TIES := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
RATE_QUEUE_RUNS := $(foreach records,1 2 3 4 5 6 7 8,$(foreach ties,$(RATE_TIES),test=queue_rate,run_records=$(records),ties=$(ties)))

RATE_RUNS_6 := test=staging_rate,key_bytes=64,nulls=5 test=staging_rate,key_bytes=81,key_spread=4,nulls=0 \
               $(RATE_QUEUE_RUNS)
RATE_RUNS_7 := test=staging_rate,key_bytes=64,nulls=1 test=staging_rate,key_bytes=64,nulls=2 \
               test=staging_rate,key_bytes=65,key_spread=4,nulls=0 test=staging_rate,key_bytes=69,key_spread=4,nulls=0 \
               $(RATE_QUEUE_RUNS)
RATE_RUNS_8 := test=staging_rate,key_bytes=60,nulls=0 test=staging_rate,key_bytes=57,key_spread=4,nulls=0 \
               test=staging_rate,key_bytes=52,nulls=0 \
               $(RATE_QUEUE_RUNS)

# Runs each case of $(2) on the binary $(1) at $(3) lanes, logs to
# $(RATE_DIR)/lanes$(3), and adds its RATE figures to $(RATE_DIR)/rate.csv.
# A case passes only with BENCH PASS as its last line and a RATE line that
# says PASS.
define bench_rate_lanes
	@mkdir -p $(RATE_DIR)/lanes$(3)
	@failures=0; total_start=$$(date +%s%N); \
	for run in $(2); do \
	  name=$${run//,/_}; args="+$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS)"; log=$(RATE_DIR)/lanes$(3)/$$name.log; \
	  start=$$(date +%s%N); \
	  ./$(1) $$args > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  rate=$$(grep -m 1 '^RATE ' $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log \
	     && [ "$${rate##* }" = "PASS" ]; then \
	    result=PASS; \
	  else \
	    result=FAIL; failures=$$((failures + 1)); \
	  fi; \
	  field() { echo "$$rate" | tr ' ' '\n' | sed -n "s/^$$1=//p"; }; \
	  test=$${run%%,*}; parameters=$${run#$$test}; parameters=$${parameters#,}; \
	  echo "$(3),$${test#test=},$${parameters//,/ },$$(field bound),$$(field lane_bound),$$(field ingress_bound),$$(field measured),$$(field share),$$result" \
	    >> $(RATE_DIR)/rate.csv; \
	  printf '%d  %-52s %s %3d.%03d s  bound %s measured %s share %s\n' $(3) "$$run" $$result \
	    $$((milliseconds / 1000)) $$((milliseconds % 1000)) "$$(field bound)" "$$(field measured)" "$$(field share)"; \
	done; \
	milliseconds=$$(( ($$(date +%s%N) - total_start) / 1000000 )); \
	printf 'LANES = %d: %d cases in %d.%03d s, %d failed\n' $(3) $(words $(2)) \
	  $$((milliseconds / 1000)) $$((milliseconds % 1000)) $$failures \
	  | tee -a $(RATE_DIR)/summary.txt
endef

bench-rate: $(BENCH_DIR)/kps_top/Vkps_tb $(BENCH_DIR)/lanes7/Vkps_tb $(BENCH_DIR)/lanes8/Vkps_tb
	@mkdir -p $(RATE_DIR)
	@echo "lanes,test,case,bound,lane_bound,ingress_bound,measured,share,result" > $(RATE_DIR)/rate.csv
	@rm -f $(RATE_DIR)/summary.txt
	$(call bench_rate_lanes,$(BENCH_DIR)/kps_top/Vkps_tb,$(RATE_RUNS_6),6)
	$(call bench_rate_lanes,$(BENCH_DIR)/lanes7/Vkps_tb,$(RATE_RUNS_7),7)
	$(call bench_rate_lanes,$(BENCH_DIR)/lanes8/Vkps_tb,$(RATE_RUNS_8),8)
	@failed=$$(grep -c ',FAIL$$' $(RATE_DIR)/rate.csv); cases=$$(( $$(wc -l < $(RATE_DIR)/rate.csv) - 1 )); \
	if [ $$cases -ne $(words $(RATE_RUNS_6) $(RATE_RUNS_7) $(RATE_RUNS_8)) ]; then \
	  echo "bench-rate: FAIL, $$cases of $(words $(RATE_RUNS_6) $(RATE_RUNS_7) $(RATE_RUNS_8)) cases recorded"; exit 1; \
	fi; \
	echo "bench-rate: $$cases cases, $$failed failed, figures in $(RATE_DIR)/rate.csv"; \
	test $$failed -eq 0

# Groups that mix 4-byte keys ahead of tied 64-byte keys give every lane the
# same chunks, but dealing in record order puts the lanes' long records far
# apart in the stream. The cases run at six and at eight lanes. They are
# listed misses: the target fails while any of them is under 0.985 of its
# bound.
RATE_MIXED_RUNS := $(foreach records,4 6 8,$(foreach shorts,$(shell seq 1 $$(( $(records) - 1 ))),$(foreach ties,8 15,test=queue_rate,run_records=$(records),short_records=$(shorts),ties=$(ties))))

bench-rate-mixed: $(BENCH_DIR)/kps_top/Vkps_tb $(BENCH_DIR)/lanes8/Vkps_tb
	@mkdir -p $(RATE_DIR)
	@echo "lanes,test,case,bound,lane_bound,ingress_bound,measured,share,result" > $(RATE_DIR)/rate.csv
	@rm -f $(RATE_DIR)/summary.txt
	$(call bench_rate_lanes,$(BENCH_DIR)/kps_top/Vkps_tb,$(RATE_MIXED_RUNS),6)
	$(call bench_rate_lanes,$(BENCH_DIR)/lanes8/Vkps_tb,$(RATE_MIXED_RUNS),8)
	@failed=$$(grep -c ',FAIL$$' $(RATE_DIR)/rate.csv); cases=$$(( $$(wc -l < $(RATE_DIR)/rate.csv) - 1 )); \
	echo "bench-rate-mixed: $$cases cases, $$failed failed, figures in $(RATE_DIR)/rate.csv"; \
	test $$cases -eq $$(( 2 * $(words $(RATE_MIXED_RUNS)) )) && test $$failed -eq 0

# Four-state reset check in Icarus Verilog. Icarus says "sorry" for constant
# selects in always_comb, where it only widens the sensitivity, so those lines
# are left out of the build log summary.
XCHECK_DIR := $(BENCH_DIR)/xcheck

$(XCHECK_DIR)/kps_xcheck.vvp: $(BENCH_RTL) $(BENCH_MODELS) tb/kps_xcheck_tb.sv
	@command -v iverilog > /dev/null && command -v vvp > /dev/null || { echo "XCHECK FAIL: iverilog or vvp not found"; exit 1; }
	@mkdir -p $(@D)
	iverilog -g2012 -s kps_xcheck_tb -o $@ $(BENCH_MODELS) $(BENCH_RTL) tb/kps_xcheck_tb.sv > $(@D)/build.log 2>&1 \
	  || { grep -v 'constant selects in always_' $(@D)/build.log | tail -n 30; echo "XCHECK FAIL: the build failed"; exit 1; }

xcheck: $(XCHECK_DIR)/kps_xcheck.vvp
	@vvp -n $< > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	grep -e '^kps_xcheck_tb:' -e '^FAIL' -e '^XCHECK' $(XCHECK_DIR)/xcheck.log; \
	if [ $$status -ne 0 ] || [ "$$(grep '^XCHECK' $(XCHECK_DIR)/xcheck.log | tail -n 1)" != "XCHECK PASS" ]; then \
	  grep -q '^XCHECK' $(XCHECK_DIR)/xcheck.log || echo "XCHECK FAIL: no verdict from vvp (exit status $$status)"; \
	  exit 1; \
	fi

# The check must fail when the reset is left out.
xcheck-fails: $(XCHECK_DIR)/kps_xcheck.vvp
	@vvp -n $< +skip_reset > $(XCHECK_DIR)/xcheck-fails.log 2>&1; \
	grep -e '^FAIL' -e '^XCHECK' $(XCHECK_DIR)/xcheck-fails.log; \
	if [ "$$(grep '^XCHECK' $(XCHECK_DIR)/xcheck-fails.log | tail -n 1)" = "XCHECK FAIL" ] \
	   && grep -q '^FAIL at cycle [0-9]*: unknown control output' $(XCHECK_DIR)/xcheck-fails.log; then \
	  echo "xcheck-fails: PASS, the run without reset was caught"; \
	else \
	  echo "xcheck-fails: FAIL, the run without reset was not caught"; exit 1; \
	fi

cases:
	PYTHONDONTWRITEBYTECODE=1 python3 model/kps_cases.py tests/cases

model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s model -v

.PRECIOUS: $(BENCH_DIR)/lanes%/kps_top.sv

.PHONY: bench bench-lanes bench-lanes7 bench-lanes8 bench-checker bench-probe-fails bench-rate-bound-fails bench-drain-fails bench-drain-credits-fails bench-rate bench-rate-mixed xcheck xcheck-fails cases model-test
