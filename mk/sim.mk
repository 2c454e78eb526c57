# SIMULATION
# The bench in Verilator, built as the sign-off command builds it, run once for each entry of the bench
# plusargs of SIM_DESCRIPTION (design.json), the runs that sign-off makes, in its order (scripts/bench_runs.py);
# SIM_RUNS set names other runs instead (plusargs joined by commas, without their '+'). make sim fails when the
# description gives no runs. And the four-state run of the same bench, whose simulator command SIM4 is defined
# in tools/.
# SIM_OPT=-O0 compiles the bench's C++ without optimization, in build/tb_fast: about a minute to build
# instead of about twenty (one large file dominates), and runs about seven times slower; sign-off builds it
# optimized
SIM_OPT ?=
SIM_OPT_FLAGS = $(if $(SIM_OPT),-MAKEFLAGS "OPT_FAST=$(SIM_OPT) OPT_SLOW=$(SIM_OPT) OPT_GLOBAL=$(SIM_OPT)")
SIM_DIR := build/tb$(if $(SIM_OPT),_fast)
SIM_TOP := revelry_sce_tb
SIM_BENCH := tb/sce_tb_model_pkg.sv tb/revelry_sce_tb.sv
SIM_DESIGN = $(sort $(wildcard models/*.sv)) $(filter-out rtl/revelry_sce.sv,$(sort $(wildcard rtl/*.sv))) rtl/revelry_sce.sv
SIM_PERIOD := 1.176
SIM_THREADS ?= 2
SIM_DESCRIPTION ?= design.json
SIM_RUNS ?=
SIM_BINARY := $(SIM_DIR)/obj/V$(SIM_TOP)

# A run passes when its last line before the simulator's own report is BENCH PASS and nothing failed.
define sim_verdict
verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $(1) | tail -n 1); \
if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1); then \
  echo "PASS $(2) ($$(grep -o 'cpu [0-9.]* s' $(1) | head -n 1))"; \
else \
  echo "FAIL $(2): $$verdict"; grep -m 3 'BENCH ERROR' $(1); fail=1; \
fi
endef

.PHONY: sim sim-build four-state

$(SIM_BINARY): $(SIM_BENCH) $(SIM_DESIGN)
	@mkdir -p $(SIM_DIR)
	$(SIM2) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(SIM_THREADS) $(SIM_OPT_FLAGS) \
	  --top-module $(SIM_TOP) --Mdir $(SIM_DIR)/obj $(SIM_DESIGN) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(SIM_DIR)/build.log; exit 1; }

sim-build: $(SIM_BINARY)

sim: $(SIM_BINARY)
	@runs="$(SIM_RUNS)"; \
	if [ -z "$$runs" ]; then \
	  runs=$$(python3 scripts/bench_runs.py $(SIM_DESCRIPTION)) \
	    || { echo "FAIL sim: no runs from $(SIM_DESCRIPTION) (the reason is printed above)"; exit 1; }; \
	fi; \
	fail=0; \
	for run in $$runs; do \
	  log=$(SIM_DIR)/$$run.log; \
	  $(SIM_BINARY) +verilator+seed+1 $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  $(call sim_verdict,$$log,$$run); \
	done; \
	if printf '%s\n' $$runs | grep -qx 'test=workload'; then grep -h '^FIGURE' $(SIM_DIR)/test=workload.log; fi; \
	exit $$fail

# Four-state run: no valid or ready output is unknown from the fourth cfg_clk cycle of reset on
four-state: $(SIM_BENCH) $(SIM_DESIGN)
	@test -n "$(SIM4)" || { echo "SIM4 (the four-state simulator command) is not defined in tools/"; exit 1; }
	@mkdir -p $(SIM_DIR)/four_state
	@printf '%s\n' $(SIM_DESIGN) $(SIM_BENCH) > $(SIM_DIR)/four_state/files.f
	@fail=0; \
	log=$(SIM_DIR)/four_state/xcheck.log; \
	$(SIM4) -f $(SIM_DIR)/four_state/files.f --top $(SIM_TOP) --seed 1 +test=xcheck +period_ns=$(SIM_PERIOD) > $$log 2>&1 || fail=1; \
	$(call sim_verdict,$$log,xcheck); \
	exit $$fail
