# the revision's bench in the simulator, on its own RTL and on release 1.1's

ECO1_BENCH_DIR = $(ECO1_DIR)/bench
ECO1_BENCH_BAD_DIR = $(ECO1_DIR)/bench_bad
ECO1_BENCH = $(addprefix $(ECO1_SRC)/tb/,uwbrx_model.sv uwbrx_tb_pkg.sv tb_uwbrx.sv)
ECO1_KIT_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO1_SRAM_MODELS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
	RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
ECO1_KIT_MODELS = $(ECO1_KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(ECO1_KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(ECO1_KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v $(foreach model,$(ECO1_SRAM_MODELS),$(ECO1_KIT_VIEWS)/sg13g2_sram/verilog/$(model).v)

.PHONY: eco1-bench-runs eco1-bench-bad

# every run of the revision's design file, each passing on its last line
eco1-bench-runs: eco1-sources
	rm -rf $(ECO1_BENCH_DIR)
	mkdir -p $(ECO1_BENCH_DIR)
	echo +define+FUNCTIONAL -nospecify $(ECO1_KIT_MODELS) $(ECO1_RTL) $(ECO1_BENCH) | tr ' ' '\n' > $(ECO1_BENCH_DIR)/files.f
	grep -o '"+test=[a-z]* +seed=[0-9]*"' eco/design.json | tr -d '"' > $(ECO1_BENCH_DIR)/runs.txt
	failed=0; \
	while read -r run; do \
		log=$(ECO1_BENCH_DIR)/$$(echo $$run | tr -d '+' | tr ' ' ',').log; \
		start=$$(date +%s); status=0; \
		timeout 300 $(SIM) -f $(ECO1_BENCH_DIR)/files.f --top tb_uwbrx $$run > $$log 2>&1 || status=$$?; \
		verdict=$$(tail -1 $$log); \
		echo "$$run: status $$status, $$verdict, $$(( $$(date +%s) - start )) s"; \
		if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done < $(ECO1_BENCH_DIR)/runs.txt; \
	[ -s $(ECO1_BENCH_DIR)/runs.txt ] && [ $$failed -eq 0 ]

# one run as the revision's design file lists it, which must end in a failed verdict that names both reset values
define eco1_bench_bad_run
	grep -q '"+test=$(1) +seed=$(2)"' eco/design.json
	timeout 300 $(SIM) -f $(ECO1_BENCH_BAD_DIR)/files.f --top tb_uwbrx +test=$(1) +seed=$(2) \
		> $(ECO1_BENCH_BAD_DIR)/$(1).log 2>&1 || true
	tail -1 $(ECO1_BENCH_BAD_DIR)/$(1).log | grep '^BENCH FAIL [0-9]* of [0-9]* checks$$'
	grep '^BENCH FAIL .* reset value: register 0x04 reads 0x08201830, expected 0x08203030$$' $(ECO1_BENCH_BAD_DIR)/$(1).log
	grep '^BENCH FAIL .* reset value: register 0x0a reads 0x00000040, expected 0x00000200$$' $(ECO1_BENCH_BAD_DIR)/$(1).log
endef

# in the defaults run the frame with the weak first path is lost at 24 and the loop steps at 64
eco1-bench-bad: eco1-sources
	rm -rf $(ECO1_BENCH_BAD_DIR)
	mkdir -p $(ECO1_BENCH_BAD_DIR)
	echo +define+FUNCTIONAL -nospecify $(ECO1_KIT_MODELS) $(RTL) $(ECO1_BENCH) | tr ' ' '\n' > $(ECO1_BENCH_BAD_DIR)/files.f
	$(call eco1_bench_bad_run,config,8)
	$(call eco1_bench_bad_run,defaults,9)
	grep '^BENCH FAIL .* first path of 0.07 [0-9]* samples ahead: no report$$' $(ECO1_BENCH_BAD_DIR)/defaults.log
	grep '^BENCH FAIL .* second path one sample behind: loop offset went through' $(ECO1_BENCH_BAD_DIR)/defaults.log
	@echo "PASS: the revision's bench failed on release 1.1's reset values"
