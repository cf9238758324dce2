# Survivors of the sign-off mutant run, proved not to change the design. Included by the main
# Makefile after equiv.mk.
#
# mutant-equiv: a mutant of the injector (MUTANT_PATCH, applied to a copy of the RTL) against the
# RTL as it is. eqcheck takes a library netlist as the candidate, so gatesyn synthesizes the
# mutant, and two proofs make the chain: the RTL's reference against the mutant's netlist, and the
# mutant's own reference against the same netlist. Both must end with exit 0.
#
# eqcheck also ran on the bridge survivor (request_edge), as the bridge and register file of one
# tile against the mutant's netlist, and gave no answer in its 600-second search (no relation
# between the registers found). That proof runs in the formal tools instead (mutant-formal in the
# main Makefile).

MUTANT_PATCH ?= tests/mutants/19.patch
MUTANT_TOP   ?= posm_injector
MUTANT_RTL   ?= rtl/posm_pkg.sv rtl/posm_front_pkg.sv rtl/posm_injector.sv
MUTANT_WORK   = $(shell mkdir -p build && realpath build)/mutants/$(basename $(notdir $(MUTANT_PATCH)))
MUTANT_IN     = $(MUTANT_WORK)/in

.PHONY: mutant-equiv

mutant-equiv:
	test -x "$(EQCHECK)" || { echo "mutant-equiv: eqcheck is not installed"; exit 1; }
	test -f $(MUTANT_PATCH) || { echo "mutant-equiv: $(MUTANT_PATCH) not found"; exit 1; }
	rm -rf $(MUTANT_WORK) && mkdir -p $(MUTANT_IN) $(MUTANT_WORK)/mutant/rtl
	cp rtl/*.sv $(MUTANT_WORK)/mutant/rtl/
	patch -d $(MUTANT_WORK)/mutant -p1 --no-backup-if-mismatch < $(MUTANT_PATCH)
	for name in $(EQ_LIB_NAMES); do \
	  lib=$$(ls $(ASAP7_LIBS)/$${name}_nldm_*.lib* | head -1); \
	  case $$lib in *.gz) zcat $$lib > $(MUTANT_IN)/$$name.lib ;; *) cp $$lib $(MUTANT_IN)/$$name.lib ;; esac; \
	done
	$(GATESYN) ref --top $(MUTANT_TOP) $(foreach name,$(EQ_LIB_NAMES),--lib $(MUTANT_IN)/$(name).lib) \
	  -o $(MUTANT_IN)/rtl_ref.v --findings $(MUTANT_IN)/rtl_ref.findings $(MUTANT_RTL) \
	  > $(MUTANT_WORK)/rtl_ref.log 2>&1 || { tail -20 $(MUTANT_WORK)/rtl_ref.log; exit 1; }
	cd $(MUTANT_WORK)/mutant && $(GATESYN) ref --top $(MUTANT_TOP) \
	  $(foreach name,$(EQ_LIB_NAMES),--lib $(MUTANT_IN)/$(name).lib) \
	  -o $(MUTANT_IN)/mutant_ref.v --findings $(MUTANT_IN)/mutant_ref.findings $(MUTANT_RTL) \
	  > $(MUTANT_WORK)/mutant_ref.log 2>&1 || { tail -20 $(MUTANT_WORK)/mutant_ref.log; exit 1; }
	cd $(MUTANT_WORK)/mutant && $(GATESYN) --top $(MUTANT_TOP) \
	  $(foreach name,$(EQ_LIB_NAMES),--lib $(MUTANT_IN)/$(name).lib) \
	  --threads 4 --same-polarity --dont-use 'DFFHQx4*' --dont-use 'DFFLQx4*' \
	  -o $(MUTANT_IN)/mutant_net.v $(MUTANT_RTL) > $(MUTANT_WORK)/mutant_net.log 2>&1 || \
	  { tail -20 $(MUTANT_WORK)/mutant_net.log; exit 1; }
	status=0; \
	for golden in rtl_ref mutant_ref; do \
	  { echo "input_paths:"; \
	    echo "  - ['in/$$golden.v', 'in/$$golden.v.boxes']"; \
	    echo "  - ['in/mutant_net.v']"; \
	    echo "verilog_design1_top: '$(MUTANT_TOP)'"; \
	    echo "verilog_design2_top: '$(MUTANT_TOP)'"; \
	    echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach name,$(EQ_LIB_NAMES),'in/$(name).lib'))]"; \
	    echo "mode: replace"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "clock: ['clk']"; \
	    echo "reset: {rst_n: 0}"; \
	    echo "reset_cycles: 4"; \
	    echo "unset_registers: chosen_after_reset"; \
	    echo "budget_wall_s: 600"; \
	    echo "report_json: 'eq_$$golden.json'"; \
	    echo "log_file: 'eq_$$golden.log'"; } > $(MUTANT_WORK)/eq_$$golden.yaml; \
	  (cd $(MUTANT_WORK) && $(EQCHECK) --config eq_$$golden.yaml > eq_$$golden.out 2>&1); code=$$?; \
	  echo "mutant-equiv: $(notdir $(MUTANT_PATCH)), $$golden against the mutant's netlist: eqcheck exit $$code"; \
	  grep -h "Verdict" $(MUTANT_WORK)/eq_$$golden.out | tail -1 | cut -c1-160; \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status
