BENCH_TOP_DIR := build/bench/top
BENCH_TOP_JSON_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_TOP_LISTED := $(shell cat rtl/READY_LANE rtl/READY_TOP 2>/dev/null)
BENCH_TOP_RTL ?= $(if $(BENCH_TOP_JSON_FILES),$(BENCH_TOP_JSON_FILES),$(BENCH_TOP_LISTED))
BENCH_TOP_FAKERAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
BENCH_TOP_TB := tb/shg_top_tb_pkg.sv tb/shg_top_tb_proc.sv tb/shg_top_tb.sv
BENCH_TOP_RUNS := test=workload test=latency test=route test=fabric_reset test=core_reset \
  test=dma_reset test=ahb_errors test=disable_route test=stress,seed=1 test=stress,seed=2 test=tall \
  test=link_rate
BENCH_TOP_VECTORS := $(addprefix tests/cases/top_,chain.hex short.hex pair.hex stress1.hex stress2.hex)

.PHONY: bench-top bench-top-build bench-top-vectors

bench-top-build: $(BENCH_TOP_DIR)/Vshg_top_tb

# The kit's model ORs each write into the old word, so the bench uses a copy
# that stores the written word.
$(BENCH_TOP_DIR)/fakeram_256x64.v: $(BENCH_TOP_FAKERAM)
	mkdir -p $(BENCH_TOP_DIR)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

$(BENCH_TOP_DIR)/Vshg_top_tb: $(BENCH_TOP_RTL) $(BENCH_TOP_TB) $(BENCH_TOP_DIR)/fakeram_256x64.v
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module shg_top_tb -Mdir $(BENCH_TOP_DIR)/obj -o ../Vshg_top_tb -j 4 \
	  $(BENCH_TOP_DIR)/fakeram_256x64.v $(BENCH_TOP_RTL) $(BENCH_TOP_TB) > $(BENCH_TOP_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_TOP_DIR)/build.log; exit 1; }

# Every run goes on after a failure, so one report shows them all.
bench-top: $(BENCH_TOP_DIR)/Vshg_top_tb $(BENCH_TOP_VECTORS)
	@status=0; total=0; \
	for run in $(BENCH_TOP_RUNS); do \
	  arguments=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_TOP_DIR)/Vshg_top_tb $$arguments +period_ns=0.909 > $(BENCH_TOP_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_TOP_DIR)/$$run.log | tail -n 1); \
	  printf '%-20s %-12s %6.1f s\n' $$run "$$(echo "$$last" | cut -c1-12)" $$seconds; \
	  grep '^FIGURE' $(BENCH_TOP_DIR)/$$run.log || true; \
	  grep -h '^ERROR' $(BENCH_TOP_DIR)/$$run.log | head -n 5; \
	  grep -q 'BENCH FAIL' $(BENCH_TOP_DIR)/$$run.log && status=1; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	printf 'all runs %6.1f s\n' $$total; \
	exit $$status

bench-top-vectors:
	rm -rf $(BENCH_TOP_DIR)/vectors
	mkdir -p $(BENCH_TOP_DIR)/vectors
	python3 model/gen_top_vectors.py --out $(BENCH_TOP_DIR)/vectors
	for file in $(BENCH_TOP_VECTORS); do \
	  cmp $(BENCH_TOP_DIR)/vectors/$$(basename $$file) $$file || { echo "$$file is not what model/gen_top_vectors.py writes"; exit 1; }; \
	done
