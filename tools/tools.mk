# Synthesis, layout and equivalence tools of the flow, with their own options
#
# The Makefile names the steps; the commands that run them stand here.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
PNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# Synthesis: tools/synth.tcl reads the settings from the environment
SYNTH = $(GATESYN) tools/synth.tcl

# Layout: one OpenROAD script a session
PNR = $(LAYPNR) -exit

# Repair on the routed database, sourced by flow/eco.tcl
export ECO_REPAIR_TCL := tools/hooks/eco_repair.tcl

# Layers of the metal fix's new wire, sourced by metal/route_fix.tcl
export FIX_NET_LAYERS_TCL := tools/hooks/fix_net_layers.tcl

# Text of the first line of every file that the layout tool writes, which
# names its build
PNR_HEADER = generated-by: $(LAYPNR)

# Layout log lines that mean a constraint matched nothing
PNR_UNMATCHED = STA-0349|STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0471

# Equivalence of the placed netlist with the RTL, in functional mode
#
# The reference is the RTL without scan_out, which it ties low; the netlist
# copy drops the port too. The stages of the synthesis run guide the
# search. The check runs in the real folder, with its inputs one folder
# below, since eqcheck refuses a path through a link.
# $(1): folder, $(2): netlist, $(3): RTL files, $(4): synthesis stages
define run_equiv
	rm -rf $(1) && mkdir -p $(1)/reference $(1)/netlist
	cp -r $(4) $(1)/stages
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach file,$(SLOW_LIB_FILES) $(ADDITIONAL_LIBS),--lib $(file)) \
	  --remove-port scan_out --findings $(1)/reference/findings.txt \
	  -o $(1)/reference/reference.v $(3) > $(1)/reference.log 2>&1
	python3 scripts/drop_ports.py $(2) $(DESIGN_NAME) $(1)/netlist/$(DESIGN_NAME).v scan_out
	{ echo "input_paths:"; \
	  echo "  - ['reference/reference.v', 'reference/reference.v.boxes']"; \
	  echo "  - ['netlist/$(DESIGN_NAME).v', 'reference/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach file,$(SLOW_LIB_FILES) $(ADDITIONAL_LIBS),'$(file)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_cfg, scan_clk]"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: [stages]"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -1 run.log; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
