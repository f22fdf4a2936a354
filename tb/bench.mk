.PHONY: bench bench-build bench-cases

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/bench
BENCH_PERIOD_NS := 8.696
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# a frame of 4,096 columns is too large to commit, so the model writes its case here
BENCH_CASES := $(BENCH_DIR)/cases
BENCH_GENERATED := $(BENCH_CASES)/frame_4096.in.hex

BENCH_SOURCES := $(wildcard rtl/*.sv) tb/noddy_clu_tb.sv

# the package shared with the bench, then the own macro models, which take read faults from +memory_fault
BENCH_MODELS := \
	tb/clu_memory_watch.sv \
	tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv \
	tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv \
	tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv

BENCH_LIBRARIES := \
	-v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	-v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

BENCH_RUNS := \
	"+test=workload" \
	"+test=scenes +seed=1" \
	"+test=scenes +seed=2" \
	"+test=backpressure" \
	"+test=config" \
	"+test=reset" \
	"+test=mbist" \
	"+test=mbist +tck_phase_ns=8" \
	"+test=mbist +tck_phase_ns=16" \
	"+test=mbist +tck_phase_ns=24" \
	"+test=mbist +tck_phase_ns=32" \
	"+test=mbist_fault +memory_fault=u_bank6:a:45:17:0,u_flag1:a:165:9:1,u_flag2:b:20:3:0,u_mask:a:300:30:1,u_parent:b:511:0:0" \
	"+test=exhaustion" \
	"+test=malformed" \
	"+test=sparse" \
	"+test=wall" \
	"+test=bist_reset_status +memory_fault=u_bank9:a:45:21:0,u_flag1:b:222:0:1,u_flag2:b:104:6:1" \
	"+test=bist_busy" \
	"+test=frame_4096 +cases=$(BENCH_CASES)"

# Verilator turns the cells' specify blocks into plain assignments of their delayed signals, so the clock gate
# and clock mux simulate as logic.
$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_MODELS) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--x-initial unique --x-assign unique --top-module noddy_clu_tb \
		--Mdir $(BENCH_DIR)/obj -o bench $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_LIBRARIES)

bench-build: $(BENCH_BIN)

$(BENCH_GENERATED): $(wildcard model/*.py)
	python3 model/make_frame_case.py --out $(BENCH_CASES)

bench-cases: $(BENCH_GENERATED)

# a run passes when its last line before $finish is BENCH PASS and nothing failed on the way
bench: $(BENCH_BIN) $(BENCH_GENERATED)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | sed 's/+//g; s/ /,/g; s/\//_/g'); \
		log=$(BENCH_DIR)/run.$$name.log; \
		start=$$(date +%s.%N); \
		timeout 300 $(BENCH_BIN) $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(awk '/^- .*: Verilog \$$finish|^- S i m u l a t i o n/ {exit} {print}' $$log \
			| grep -v -e '^FIGURE ' -e '^[[:space:]]*$$' | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] \
			&& ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
			passed=$$((passed + 1)); \
			printf '%-24s pass  %6.2f s\n' $$name $$seconds; \
		else \
			failed=$$((failed + 1)); \
			printf '%-24s FAIL  %6.2f s  %s\n' $$name $$seconds "$$verdict"; \
		fi; \
		grep '^FIGURE ' $$log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
