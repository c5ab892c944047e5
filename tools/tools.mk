# TOOLS
# Other makefiles reach the tools only through the variables and procedures below.
SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

# SYNTHESIS
# tools/synth.tcl takes its design, libraries and outputs from the SYNTH_* variables of the environment.
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl
# The log lines that give cells, area, the slack by the synthesis estimate and the self-check's verdict.
SYNTH_SUMMARY = grep -E "FLOW-040|PROOF-001"

# $(call synth_reference,TOP,OUTPUT,REMOVED OUTPUT PORTS,SOURCES,LIBERTY): the RTL as word-level cells for
# the equivalence check, with the macros and kit cells as boxes listed in OUTPUT.boxes.
synth_reference = $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(5)) \
	$(addprefix --remove-port ,$(3)) --findings $(2).findings -o $(2) $(4)

# LAYOUT
# The flow scripts run in the layout tool in place of OpenROAD; standalone scripts run in it too.
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE)
LAYOUT_RUN = $(LAYOUT_EXE) -exit -no_splash -threads $(LANE_THREADS)

# EQUIVALENCE
# $(call equiv_job,FOLDER,TOP,CLOCKS,CONSTANTS,LIBERTY): the job that proves FOLDER/inputs/net.v equal to the reference
# FOLDER/inputs/ref.v, guided by the synthesis stages in FOLDER/inputs/stages. CONSTANTS is a map such as
# {scan_en: 0}. The checker refuses links and inputs in its own folder, so it runs in the real FOLDER.
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	  "  - ['inputs/net.v', 'inputs/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(5),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(3)]" \
	  "constants: $(4)" \
	  "hints: ['inputs/stages']" \
	  "threads: $(LANE_THREADS)" \
	  "budget_wall_s: 600" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(1)/job.yaml
endef
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_RUN = $(EQUIV_EXE) --config job.yaml
