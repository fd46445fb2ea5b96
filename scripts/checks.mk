# Project checks of the specification targets

CHECKS ?= $(BUILD)/checks
CHECK_PYTHON = cd $(CURDIR) && $(PYTHON) scripts

# Netlists and parasitics of each level
CHECK_NETLIST ?= final
SLICE_NETLIST = $(BUILD)/eq_slice/$(CHECK_NETLIST).v
# The top's last netlist, like the slice's, is its power recovery's.
TOP_STAGE = $(CHECK_NETLIST)
TOP_RESULTS ?= $(BUILD)/mindoro_eq
TOP_DESIGN ?= mindoro_eq
TOP_NETLIST = $(TOP_RESULTS)/$(TOP_STAGE).v
SLICE_SPEF ?= $(BUILD)/eq_slice/eco.spef
TOP_SPEF ?= $(TOP_RESULTS)/eco.spef
MACRO_MODELS = rtl/macros/fakeregfile_64x64.v rtl/macros/fakeram_256x128.v

# Stop when the tools' make include lacks a command
require = @test -n '$(strip $($(1)))' || { echo "$(1) is not set in tools/tools.mk"; exit 1; }

.PHONY: checks checks-damaged check-slvt check-scan-eq_slice check-scan-mindoro_eq check-xcheck \
	check-idle-power check-clock-eq_slice check-clock-targets check-flat-timing

checks: check-slvt check-scan-eq_slice check-scan-mindoro_eq check-xcheck check-idle-power \
	check-clock-targets check-flat-timing

# SLVT share of each level and of the block
check-slvt:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON)/slvt_share.py --slice $(SLICE_NETLIST) --top $(TOP_NETLIST) \
	    2>&1 | tee $(CHECKS)/slvt_share.log

# Scan shift through the slice's chains, after placement and after routing
check-scan-eq_slice:
	$(call require,SIM)
	@mkdir -p $(CHECKS)
	for stage in place final; do \
	    $(CHECK_PYTHON)/scan_shift.py --netlist $(BUILD)/eq_slice/$$stage.v --top eq_slice \
	        --clock clk --set scan_en=1 --set rst_n=1 --platform $(PLATFORM_DIR) \
	        --simulator '$(SIM)' --netlist-options='$(SIM_NETLIST)' --work $(CHECKS)/scan_eq_slice_$$stage \
	        2>&1 | tee $(CHECKS)/scan_eq_slice_$$stage.log; \
	done

# Scan shift through the top's chains, which pass through the slices
check-scan-mindoro_eq:
	$(call require,SIM)
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON)/scan_shift.py --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST) \
	    $(addprefix --model ,$(MACRO_MODELS)) --top mindoro_eq --clock scan_clk \
	    --set scan_mode=1 --set scan_en=1 --set dsp_rst_n=1 --set adc_rst_n=1 --set cfg_rst_n=1 \
	    --platform $(PLATFORM_DIR) --simulator '$(SIM)' --netlist-options='$(SIM_NETLIST)' \
	    --work $(CHECKS)/scan_mindoro_eq 2>&1 | tee $(CHECKS)/scan_mindoro_eq.log

# Control outputs known after the resets, in four states
check-xcheck:
	$(call require,SIM)
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON)/xcheck.py --design $(TOP_DESIGN) --simulator '$(SIM)' --work $(CHECKS)/xcheck 2>&1 | tee $(CHECKS)/xcheck.log

# Gated-idle power against full load
# With CHECK_NETLIST=synth the parasitics are left out and the figures are estimates.
# The netlist's flops start at random (SIM_RANDOM_START), since the scan flops have no reset.
POWER_PARASITICS = $(if $(filter final,$(CHECK_NETLIST)),--top-spef $(TOP_SPEF) --slice-spef $(SLICE_SPEF))
check-idle-power:
	$(call require,SIM)
	$(call require,SIM_ACTIVITY)
	$(call require,SIM_RANDOM_START)
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON)/idle_power.py --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	    $(POWER_PARASITICS) --simulator '$(SIM)' --netlist-options='$(SIM_NETLIST)' \
	    --random-start='$(SIM_RANDOM_START)' --design $(TOP_DESIGN) \
	    --activity-options='$(SIM_ACTIVITY)' --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) \
	    --work $(CHECKS)/idle_power 2>&1 | tee $(CHECKS)/idle_power.log

# Slice clock tree alone
check-clock-eq_slice:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON)/clock_targets.py --slice-netlist $(SLICE_NETLIST) --slice-spef $(SLICE_SPEF) \
	    --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) --work $(CHECKS)/clock_eq_slice \
	    2>&1 | tee $(CHECKS)/clock_eq_slice.log

# Insertion, skew and the trunk plan of the whole block
check-clock-targets:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON)/clock_targets.py --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	    --top-spef $(TOP_SPEF) --slice-spef $(SLICE_SPEF) --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) \
	    --plan $(CHECKS)/trunk_plan.txt --work $(CHECKS)/clock_targets 2>&1 | tee $(CHECKS)/clock_targets.log

# Trunk plan as a hand-off document
# It is written from the arrivals that check-clock-targets timed. LAYOUT_ID names the
# layout's commit in the document, git describe by default.
LAYOUT_ID ?=
.PHONY: trunk-plan
trunk-plan: check-clock-targets
	$(CHECK_PYTHON)/trunk_plan.py --arrivals $(CHECKS)/clock_targets --layout '$(LAYOUT_ID)' \
	    --layout-file $(TOP_RESULTS)/$(TOP_STAGE).def \
	    --inputs "the top's $(notdir $(TOP_NETLIST)) and $(notdir $(TOP_SPEF)), the slice's $(notdir $(SLICE_NETLIST)) and $(notdir $(SLICE_SPEF))" \
	    --out doc/trunk_plan.rst 2>&1 | tee $(CHECKS)/trunk_plan.log

# Flat timing of the top with its slices
# The timer settings make the place-and-route tool time gate inputs as sign-off does.
check-flat-timing:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON)/flat_timing.py --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	    --top-spef $(TOP_SPEF) --slice-spef $(SLICE_SPEF) --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) \
	    --hooks $(PNR_TIMING_HOOKS) --work $(CHECKS)/flat_timing 2>&1 | tee $(CHECKS)/flat_timing.log

# Each check on a damaged input
# Each run must fail, and on the item that the damage aims at; a run that passes, or
# fails on something else (a missing file, say), is an error.
expect_failure = if $(1) > $(CHECKS)/damaged/$(2).log 2>&1; then \
	    echo "$(2): passed on a damaged input"; failed=$$((failed + 1)); \
	elif grep -q '^FAIL $(3)' $(CHECKS)/damaged/$(2).log; then \
	    echo "$(2): failed as it should: $$(grep -m1 '^FAIL $(3)' $(CHECKS)/damaged/$(2).log)"; \
	else \
	    echo "$(2): failed, but not on $(3)"; failed=$$((failed + 1)); \
	fi;
SCAN_DAMAGE = $(CHECK_PYTHON)/scan_shift.py --netlist $(BUILD)/eq_slice/place.v --top eq_slice --clock clk \
	--set scan_en=1 --set rst_n=1 --platform $(PLATFORM_DIR) --simulator '$(SIM)' --netlist-options='$(SIM_NETLIST)'
checks-damaged:
	$(call require,SIM)
	$(call require,SIM_ACTIVITY)
	@mkdir -p $(CHECKS)/damaged
	@failed=0; \
	$(call expect_failure,$(CHECK_PYTHON)/slvt_share.py --slice tests/cases/checks/slvt_over_limit.v,slvt_share,eq_slice SLVT share) \
	$(call expect_failure,$(SCAN_DAMAGE) --work $(CHECKS)/damaged/scan_cut --damage cut,scan_shift_cut,chain 0 traced) \
	$(call expect_failure,$(SCAN_DAMAGE) --work $(CHECKS)/damaged/scan_enable --damage enable,scan_shift_enable,chain 0 shifts) \
	$(call expect_failure,$(SCAN_DAMAGE) --work $(CHECKS)/damaged/scan_spare --damage spare_clock,scan_shift_spare_clock,every flop on a chain) \
	$(call expect_failure,$(CHECK_PYTHON)/xcheck.py --simulator '$(SIM)' --work $(CHECKS)/damaged/xcheck --damage,xcheck,power-up cfg_out_valid known) \
	$(call expect_failure,$(CHECK_PYTHON)/idle_power.py --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	    $(POWER_PARASITICS) --simulator '$(SIM)' --netlist-options='$(SIM_NETLIST)' \
	    --random-start='$(SIM_RANDOM_START)' \
	    --activity-options='$(SIM_ACTIVITY)' --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) \
	    --work $(CHECKS)/damaged/idle_power --damage,idle_power,gated idle against full load) \
	$(call expect_failure,$(CHECK_PYTHON)/clock_targets.py --slice-netlist $(SLICE_NETLIST) \
	    --slice-spef $(SLICE_SPEF) --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) \
	    --work $(CHECKS)/damaged/clock_leaf --damage leaf,clock_targets_leaf,SS skew in eq_slice) \
	$(call expect_failure,$(CHECK_PYTHON)/clock_targets.py --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	    --top-spef $(TOP_SPEF) --slice-spef $(SLICE_SPEF) --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) \
	    --work $(CHECKS)/damaged/clock_trunk --damage trunk,clock_targets_trunk,SS trunk arrivals) \
	$(call expect_failure,$(CHECK_PYTHON)/flat_timing.py --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	    --top-spef $(TOP_SPEF) --slice-spef $(SLICE_SPEF) --pnr '$(PNR_CHECK)' --platform $(PLATFORM_DIR) \
	    --hooks $(PNR_TIMING_HOOKS) --work $(CHECKS)/damaged/flat_timing --damage,flat_timing,func SS setup) \
	$(call expect_failure,LEVEL=mindoro_eq RESULTS=$(TOP_RESULTS) SLICE_VIEWS=$(BUILD)/eq_slice TOOL_HOOKS=$(PNR_HOOKS) \
	    $(PNR_CHECK) scripts/crossing_bound_damaged.tcl,crossing_bound,crossing bound) \
	test $$failed -eq 0
