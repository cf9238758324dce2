# Equivalence of the tile's placed netlist against its RTL: gatesyn writes the reference, laypnr the
# netlist, eqcheck proves them equal with scan held off. Included by the main Makefile after flow.mk.
# The synthesis stages guide the search. They instantiate the process monitor, which no stage
# defines, so the black box of the reference is appended to each copy; without it eqcheck read no
# stage and ran out of its budget. A register that no reset sets may hold, after the reset, any value
# that serves (unset_registers: chosen_after_reset); the pass line names this.

EQ_WORK      = $(realpath $(TILE_WORK))/equiv
EQ_IN        = $(EQ_WORK)/in
EQ_STAGE     ?= 6_final
EQ_TILE_RTL  = $(filter-out %/posm_top.sv %/posm_apb_decode.sv %/posm_timebase.sv %/posm_top_regs.sv %/posm_xconnect.sv,$(TILE_RTL))
EQ_LIB_NAMES = $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,LVT RVT SLVT,asap7sc7p5t_$(group)_$(vt)_SS)) \
               $(foreach vt,LVT RVT SLVT,asap7sc7p5t_SEQ_$(vt)_SS)
EQCHECK      ?= $(shell command -v eqcheck)

.PHONY: tile-equiv

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with every input one folder below.
tile-equiv: $(TILE_RESULTS)/$(EQ_STAGE).odb
	test -x "$(EQCHECK)" || { echo "tile-equiv: eqcheck is not installed"; exit 1; }
	rm -rf $(EQ_WORK) && mkdir -p $(EQ_IN)
	for name in $(EQ_LIB_NAMES); do \
	  lib=$$(ls $(ASAP7_LIBS)/$${name}_nldm_*.lib* | head -1); \
	  case $$lib in *.gz) zcat $$lib > $(EQ_IN)/$$name.lib ;; *) cp $$lib $(EQ_IN)/$$name.lib ;; esac; \
	done
	$(GATESYN) ref --top posm_tile $(foreach name,$(EQ_LIB_NAMES),--lib $(EQ_IN)/$(name).lib) \
	  --blackbox posm_procmon --remove-port scan_out -o $(EQ_IN)/ref.v --findings $(EQ_IN)/ref.findings \
	  $(EQ_TILE_RTL) > $(EQ_WORK)/ref.log 2>&1 || { tail -20 $(EQ_WORK)/ref.log; exit 1; }
	cd $(TILE_RESULTS) && TILE_DB=$(EQ_STAGE).odb TILE_NETLIST_OUT=$(EQ_WORK)/placed.v \
	  $(LAYPNR) -exit $(FLOW_TOOLS_DIR)/odb_to_verilog.tcl > $(EQ_WORK)/netlist.log 2>&1
	python3 $(TILE_ROOT)/scripts/strip_ports.py $(EQ_WORK)/placed.v $(EQ_IN)/net.v --top posm_tile --port scan_out
	cp -r $(TILE_WORK)/synth/stages $(EQ_IN)/stages
	for stage in $(EQ_IN)/stages/*.v; do cat $(EQ_IN)/ref.v.boxes >> $$stage; done
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'posm_tile'"; \
	  echo "verilog_design2_top: 'posm_tile'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach name,$(EQ_LIB_NAMES),'in/$(name).lib'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'apb_clk']"; \
	  echo "reset: {core_rst_n: 0, apb_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_WORK)/job.yaml
	cd $(EQ_WORK) && $(EQCHECK) --config job.yaml > $(EQ_WORK)/eqcheck.out 2>&1; \
	  status=$$?; grep -E "Verdict|verdict" $(EQ_WORK)/eqcheck.out | tail -3; \
	  if [ $$status -ne 0 ]; then echo "tile-equiv: eqcheck exit $$status, not proved"; exit 1; fi

comma := ,

# TOP
# The top's own logic against its RTL, with the eight tiles as black boxes compared at their pins.
# Together with the tile proof, this shows that with scan enable low nothing but scan_out depends
# on scan_in, which the functional and capture constraints of the top rely on.
EQ_TOP_WORK  = $(realpath $(TOP_BUILD))/equiv
EQ_TOP_IN    = $(EQ_TOP_WORK)/in
EQ_TOP_STAGE ?= 6_final

.PHONY: top-equiv
top-equiv: $(TOP_RESULTS)/$(EQ_TOP_STAGE).odb
	test -x "$(EQCHECK)" || { echo "top-equiv: eqcheck is not installed"; exit 1; }
	rm -rf $(EQ_TOP_WORK) && mkdir -p $(EQ_TOP_IN)
	for name in $(EQ_LIB_NAMES); do \
	  lib=$$(ls $(ASAP7_LIBS)/$${name}_nldm_*.lib* | head -1); \
	  case $$lib in *.gz) zcat $$lib > $(EQ_TOP_IN)/$$name.lib ;; *) cp $$lib $(EQ_TOP_IN)/$$name.lib ;; esac; \
	done
	$(GATESYN) ref --top posm_top $(foreach name,$(EQ_LIB_NAMES),--lib $(EQ_TOP_IN)/$(name).lib) \
	  --blackbox posm_tile --remove-port scan_out -o $(EQ_TOP_IN)/ref.v --findings $(EQ_TOP_IN)/ref.findings \
	  $(TILE_ROOT)/rtl/posm_front_pkg.sv $(addprefix $(TILE_ROOT)/,$(TOP_RTL)) $(TILE_ROOT)/rtl/posm_tile.sv \
	  > $(EQ_TOP_WORK)/ref.log 2>&1 || \
	  { tail -20 $(EQ_TOP_WORK)/ref.log; exit 1; }
	cd $(TOP_RESULTS) && TILE_DB=$(EQ_TOP_STAGE).odb TILE_NETLIST_OUT=$(EQ_TOP_WORK)/routed.v \
	  $(LAYPNR) -exit $(FLOW_TOOLS_DIR)/odb_to_verilog.tcl > $(EQ_TOP_WORK)/netlist.log 2>&1
	python3 $(TILE_ROOT)/scripts/strip_ports.py $(EQ_TOP_WORK)/routed.v $(EQ_TOP_IN)/net.v --top posm_top --port scan_out
	cp -r $(TOP_BUILD)/synth/stages $(EQ_TOP_IN)/stages
	for stage in $(EQ_TOP_IN)/stages/*.v; do cat $(EQ_TOP_IN)/ref.v.boxes >> $$stage; done
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'posm_top'"; \
	  echo "verilog_design2_top: 'posm_top'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach name,$(EQ_LIB_NAMES),'in/$(name).lib'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'apb_clk']"; \
	  echo "reset: {core_rst_n: 0, apb_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_TOP_WORK)/job.yaml
	cd $(EQ_TOP_WORK) && $(EQCHECK) --config job.yaml > $(EQ_TOP_WORK)/eqcheck.out 2>&1; \
	  status=$$?; grep -E "Verdict|verdict" $(EQ_TOP_WORK)/eqcheck.out | tail -3; \
	  if [ $$status -ne 0 ]; then echo "top-equiv: eqcheck exit $$status, not proved"; exit 1; fi
