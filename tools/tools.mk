# Tool commands and options

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Versions, which every stage digest includes
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# Synthesis
SYNTH_THREADS = 8
SYNTH = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# Synthesis of a small patch module of a functional ECO, in RVT at the slow corner and for
# area, since it has no clock. $(1) top module, $(2) netlist, $(3) sources.
PATCH_LIBS = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))
synth_patch = gatesyn --top $(1) $(addprefix --lib ,$(PATCH_LIBS)) --dont-use '*x1p*' --dont-use '*xp*' --same-polarity -o $(2) $(3)

# Place and route, one stage script a run
PNR_THREADS = 8
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# Clock tree options that OpenROAD lacks: a bound on the tree's skew, under the 80 ps that
# a slice may have, so that the builder spends none on data paths.
CTS_OPTIONS = -max_skew 50

# Settings of the place-and-route tool that a level's scripts source on the
# opened design (TOOL_HOOKS)
PNR_HOOKS = tools/layout_hooks.tcl

# Timer settings of the place-and-route tool for the project's flat timing check, so that
# it times gate inputs as the sign-off timer does
PNR_TIMING_HOOKS = tools/timing_hooks.tcl

# Checks of a placed or routed level
PNR_CHECK = laypnr -no_init -no_splash -threads 1 -exit

# Simulation
# The check scripts fill the fields in braces: {top} and {files} (a file list) in SIM,
# and the activity file, scope and window in ticks of 1 ps in SIM_ACTIVITY.
SIM_THREADS = 4
SIM = poppy sim --threads $(SIM_THREADS) --top {top} -f {files}
SIM_NETLIST = -nospecify
SIM_ACTIVITY = --activity {saif} --activity-scope {scope} --activity-from {start} -timeout {end}
# Random start of a netlist's registers, for benches whose design has registers without a
# reset (scan flops): every sequential table (the kit's flops and latches) starts at a
# random 0 or 1 drawn from {seed}, while the nets, the bench and the macros' memories stay
# four-state. The scripts also fill {module} (the design's top) and {scope} (its instance),
# for a simulator that bounds the start by those; with this one the bench has no tables.
# The simulator's trial two-state run of the design alone gives the same figures but leaves
# no X in the design and runs on one thread (the power check took 22 min against 2.5 min):
#   --two-state=random:{seed} --two-state-module {module}
SIM_RANDOM_START = -initreg random:{seed}

# Equivalence of a level's netlist with its RTL
# scan_en is held low and the scan outputs leave both sides, so the proof covers the
# functional logic and the chains are left to the scan shift simulation. The checker
# refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below. $(1) level, $(2) netlist.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(filter-out %_FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
equiv_folder = $(realpath $(BUILD))/$(1)/equiv
define equiv_command
rm -rf $(call equiv_folder,$(1)) && mkdir -p $(call equiv_folder,$(1))/in && \
gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
    -o $(call equiv_folder,$(1))/in/ref.v $($(1)_RTL) && \
cp -r $(BUILD)/$(1)/synth_stages $(call equiv_folder,$(1))/in/stages && \
$(PYTHON) flow/common/drop_ports.py $(2) $(call equiv_folder,$(1))/in/net.v scan_out && \
cd $(call equiv_folder,$(1)) && \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 900"; \
  echo "report_json: report.json"; } > job.yaml && \
eqcheck --config job.yaml
endef
comma = ,
