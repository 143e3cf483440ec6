# Readout unit: lint, and out-of-context timing outside CI
READOUT_BUILD := $(BUILD)/readout
READOUT_RTL := rtl/reset_sync.sv rtl/readout_pkg.sv rtl/readout_pipeline.sv rtl/readout_fifo.sv \
               rtl/readout_builder.sv rtl/readout_unit.sv
READOUT_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
READOUT_SEEDS ?= 1 2 3

.PHONY: readout-lint readout-ooc readout-ooc-selftest
TEST_TARGETS += readout-lint readout-ooc-selftest

# Icarus must compile the files too, for the four-state run of the top level,
# and takes the block RAM model. The second half lints a copy with a planted
# width error, which must be refused.
readout-lint:
	@mkdir -p $(READOUT_BUILD)/planted
	verilator --lint-only -Wall --top-module readout_unit $(READOUT_RTL)
	rm -f $(READOUT_BUILD)/readout_lint.vvp
	iverilog -g2012 -o $(READOUT_BUILD)/readout_lint.vvp $(READOUT_RTL) sim/primitives/DP16KD.v 2>&1 \
	  | { grep -v "sorry: constant selects" || true; }
	test -s $(READOUT_BUILD)/readout_lint.vvp
	yosys -q -l $(READOUT_BUILD)/elaborate.log -p "read_slang --empty-blackboxes -v $(READOUT_CELLS) \
	  $(READOUT_RTL) --top readout_unit; hierarchy -check -top readout_unit"
	@if grep -E "warning:" $(READOUT_BUILD)/elaborate.log; then echo "readout-lint: read_slang warned"; exit 1; fi
	@sed 's/queue_write <= queue_write + 5.d1/queue_write <= queue_write + 6'"'"'d1/' rtl/readout_unit.sv > $(READOUT_BUILD)/planted/readout_unit.sv
	@if cmp -s rtl/readout_unit.sv $(READOUT_BUILD)/planted/readout_unit.sv; then \
	  echo "readout-lint: the planted error found no line to change"; exit 1; fi
	@if verilator --lint-only -Wall --top-module readout_unit $(filter-out rtl/readout_unit.sv,$(READOUT_RTL)) \
	  $(READOUT_BUILD)/planted/readout_unit.sv >$(READOUT_BUILD)/planted/lint.log 2>&1; then \
	  echo "readout-lint: Verilator passed the planted width error"; exit 1; fi
	@grep -q "WIDTH" $(READOUT_BUILD)/planted/lint.log || { echo "readout-lint: planted run failed for another reason"; \
	  cat $(READOUT_BUILD)/planted/lint.log; exit 1; }
	@echo "readout-lint: Verilator, Icarus and read_slang accept the readout files and refuse the planted width error"

# Wrapper that registers every input and output in its own clock domain
define READOUT_OOC_WRAPPER
// Out-of-context wrapper of readout_unit, inputs and outputs registered
module readout_unit_ooc (
  input  logic              clk,
  input  logic              rst,
  input  logic              read_strobe,
  input  logic [63:0][5:0]  raw,
  input  logic [31:0]       lane_error,
  input  logic              timing_error,
  input  logic [3:0]        command,
  input  logic              timing_flag,
  input  logic [11:0]       bunch_counter,
  input  logic              error_result,
  input  logic [31:0]       error_count,
  input  logic              shaped_strobe,
  input  logic [63:0][9:0]  shaped,
  input  logic              record_strobe,
  input  logic [15:0][31:0] record,
  input  logic [5:0]        record_total,
  input  logic              reg_strobe,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  output logic              reg_ack,
  output logic              reg_error,
  input  logic              eth_clk,
  input  logic              eth_rst,
  output logic [31:0]       record_data,
  output logic              record_valid,
  output logic              record_last,
  input  logic              record_ready
);

  logic              rst_q, read_strobe_q, timing_error_q, timing_flag_q, error_result_q;
  logic              shaped_strobe_q, record_strobe_q, reg_strobe_q, reg_write_q;
  logic [63:0][5:0]  raw_q;
  logic [31:0]       lane_error_q, error_count_q, reg_wdata_q;
  logic [3:0]        command_q;
  logic [11:0]       bunch_counter_q;
  logic [63:0][9:0]  shaped_q;
  logic [15:0][31:0] record_q;
  logic [5:0]        record_total_q;
  logic [15:0]       reg_addr_q;
  logic [31:0]       reg_rdata_d, record_data_d;
  logic              reg_ack_d, reg_error_d, record_valid_d, record_last_d;
  logic              eth_rst_q, record_ready_q;

  always_ff @(posedge clk) begin
    rst_q <= rst; read_strobe_q <= read_strobe; raw_q <= raw; lane_error_q <= lane_error;
    timing_error_q <= timing_error; command_q <= command; timing_flag_q <= timing_flag;
    bunch_counter_q <= bunch_counter; error_result_q <= error_result; error_count_q <= error_count;
    shaped_strobe_q <= shaped_strobe; shaped_q <= shaped; record_strobe_q <= record_strobe;
    record_q <= record; record_total_q <= record_total; reg_strobe_q <= reg_strobe;
    reg_write_q <= reg_write; reg_addr_q <= reg_addr; reg_wdata_q <= reg_wdata;
    reg_rdata <= reg_rdata_d; reg_ack <= reg_ack_d; reg_error <= reg_error_d;
  end

  always_ff @(posedge eth_clk) begin
    eth_rst_q <= eth_rst; record_ready_q <= record_ready;
    record_data <= record_data_d; record_valid <= record_valid_d; record_last <= record_last_d;
  end

  readout_unit unit (
    .clk, .rst(rst_q), .read_strobe(read_strobe_q), .raw(raw_q), .lane_error(lane_error_q),
    .timing_error(timing_error_q), .command(command_q), .timing_flag(timing_flag_q),
    .bunch_counter(bunch_counter_q), .error_result(error_result_q), .error_count(error_count_q),
    .shaped_strobe(shaped_strobe_q), .shaped(shaped_q), .record_strobe(record_strobe_q),
    .record(record_q), .record_total(record_total_q), .reg_strobe(reg_strobe_q),
    .reg_write(reg_write_q), .reg_addr(reg_addr_q), .reg_wdata(reg_wdata_q), .reg_rdata(reg_rdata_d),
    .reg_ack(reg_ack_d), .reg_error(reg_error_d), .eth_clk, .eth_rst(eth_rst_q),
    .record_data(record_data_d), .record_valid(record_valid_d), .record_last(record_last_d),
    .record_ready(record_ready_q)
  );

endmodule
endef

$(READOUT_BUILD)/readout_unit_ooc.sv: mk/readout_unit.mk
	@mkdir -p $(@D)
	$(file >$@,$(READOUT_OOC_WRAPPER))

# $(call readout_eth_check,LOG) fails unless LOG is of a finished run and gives
# the routed Ethernet clock at 167 MHz or more
readout_eth_check = grep -q "Program finished normally" $(1) || { echo "readout-ooc: $(1) is not of a finished run"; exit 1; }; \
  eth=$$(grep -E "Max frequency for clock +'eth_clk'" $(1) | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/'); \
  if [ -z "$$eth" ]; then echo "readout-ooc: no eth_clk figure in $(1)"; exit 1; fi; \
  if awk "BEGIN { exit !($$eth < 167) }"; then echo "readout-ooc: eth_clk $$eth MHz misses 167 MHz"; exit 1; fi; \
  echo "readout-ooc: eth_clk $$eth MHz meets 167 MHz"

# Out of context at 160 MHz on both clocks, one make job per seed (make -j3
# runs them side by side). scripts/ooc.sh is not used because the block RAMs
# need the ECP5 cell library. A seed fails on a pipeline clock below 160 MHz,
# on an Ethernet clock below 167 MHz and on a run that did not finish.
READOUT_OOC := $(READOUT_BUILD)/ooc
READOUT_OOC_LOGS := $(foreach seed,$(READOUT_SEEDS),$(READOUT_OOC)/pnr_seed$(seed).log)

# Synthesis as in scripts/synth.sh, with the project's carry mapping
$(READOUT_OOC)/readout_unit_ooc.json: $(READOUT_RTL) $(READOUT_BUILD)/readout_unit_ooc.sv scripts/carry_map.v \
  scripts/carry_trim.py
	@mkdir -p $(READOUT_OOC)
	yosys -q -l $(READOUT_OOC)/synth.log -p "read_slang --empty-blackboxes -v $(READOUT_CELLS) $(READOUT_RTL) \
	  $(READOUT_BUILD)/readout_unit_ooc.sv --top readout_unit_ooc; hierarchy -top readout_unit_ooc; \
	  synth_ecp5 -top readout_unit_ooc -nowidelut -run begin:map_gates; techmap -map scripts/carry_map.v; \
	  synth_ecp5 -top readout_unit_ooc -nowidelut -run map_gates: -json $(READOUT_OOC)/readout_unit_ooc_mapped.json; \
	  tee -q -o $(READOUT_OOC)/stat.txt stat"
	python3 scripts/carry_trim.py $(READOUT_OOC)/readout_unit_ooc_mapped.json $@ readout_unit_ooc

$(READOUT_OOC)/pnr_seed%.log: $(READOUT_OOC)/readout_unit_ooc.json
	-nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 --placer static \
	  --seed $* --json $< --report $(READOUT_OOC)/report_seed$*.json -l $@ --quiet

readout-ooc: $(READOUT_OOC_LOGS)
	@status=0; for log in $(READOUT_OOC_LOGS); do \
	  line=$$(grep -E "Max frequency for clock +'clk'" $$log | tail -1); \
	  echo "$$log: $$line"; \
	  echo "$$line" | grep -q "PASS at 160" || status=1; \
	  ( $(call readout_eth_check,$$log) ) || status=1; \
	done; \
	grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$" $(READOUT_OOC)/stat.txt || status=1; \
	exit $$status

# The Ethernet clock check must refuse a slow figure, a missing one and a run
# that stopped before the end
readout-ooc-selftest:
	@mkdir -p $(READOUT_BUILD)/selftest
	@printf "Info: Max frequency for clock 'eth_clk': 150.00 MHz (PASS at 125.00 MHz)\nInfo: Program finished normally.\n" \
	  > $(READOUT_BUILD)/selftest/slow.log
	@printf "Info: Max frequency for clock     'clk': 170.00 MHz (PASS at 160.00 MHz)\nInfo: Program finished normally.\n" \
	  > $(READOUT_BUILD)/selftest/missing.log
	@printf "Info: Max frequency for clock 'eth_clk': 180.00 MHz (PASS at 160.00 MHz)\n" > $(READOUT_BUILD)/selftest/stopped.log
	@printf "Info: Max frequency for clock 'eth_clk': 180.00 MHz (PASS at 160.00 MHz)\nInfo: Program finished normally.\n" \
	  > $(READOUT_BUILD)/selftest/good.log
	@if ( $(call readout_eth_check,$(READOUT_BUILD)/selftest/slow.log) ); then \
	  echo "readout-ooc-selftest: 150 MHz was accepted"; exit 1; fi
	@if ( $(call readout_eth_check,$(READOUT_BUILD)/selftest/missing.log) ); then \
	  echo "readout-ooc-selftest: a log without eth_clk was accepted"; exit 1; fi
	@if ( $(call readout_eth_check,$(READOUT_BUILD)/selftest/stopped.log) ); then \
	  echo "readout-ooc-selftest: an unfinished run was accepted"; exit 1; fi
	@( $(call readout_eth_check,$(READOUT_BUILD)/selftest/good.log) )
	@echo "readout-ooc-selftest: the Ethernet clock check refuses 150 MHz, a missing figure and an unfinished run"
