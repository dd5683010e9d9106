# Equivalence of a netlist with two asynchronous clocks, as run_equivalence but with the
# checker's rule on clock control off, which it needs for more than one clock. Glitches and
# crossings are left to the sign-off command's crossing check and to the testbench.
#   $(1) to $(7) as for run_equivalence, $(8) "differ" where the designs must differ
#
# The checker exits 0 for equivalent, 1 for not equivalent and 2 to 5 for no answer or a
# refused input. Only 0 passes a proof, and only 1 passes a proof that must fail, so that
# a time-out or a crash never stands for either verdict.
define run_equivalence_clocks
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(2) --lib $(firstword $(FLOW_LIBS_SLOW)) \
	  $(foreach lib,$(wordlist 2,999,$(FLOW_LIBS_SLOW)),--lib $(lib)) \
	  $(foreach port,$(7),--remove-port $(port)) $(foreach parameter,$(SYNTH_PARAMETERS),-G $(parameter)) \
	  $(foreach dir,$(SYNTH_LIBRARY_DIRS),-y $(dir)) $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) \
	  -o $(1)/in/ref.v $(SYNTH_SOURCES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(3) $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	sed -e 's|@TOP@|$(2)|g' -e 's|@CLOCKS@|$(5)|g' -e 's|@CONSTANTS@|$(6)|g' \
	  -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(FLOW_LIBS_SLOW),'$(lib)')))|" \
	  -e 's|@THREADS@|$(FLOW_THREADS)|' $(TOOLS_DIR)equivalence_clocks.job > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; echo $$? > status; }
	@tail -3 $(1)/check.log
	@status=$$(cat $(1)/status); expected=$(if $(filter differ,$(8)),1,0); \
	  case $$status in 0) verdict="equivalent";; 1) verdict="not equivalent";; 2) verdict="no answer";; \
	    3) verdict="netlist refused";; 4) verdict="job, library or reference refused";; *) verdict="checker did not run";; esac; \
	  if [ "$$status" = "$$expected" ]; then echo "equivalence: $$verdict, as required"; \
	  else tail -30 $(1)/check.log; \
	    echo "equivalence: FAIL, $$verdict (exit $$status), $(if $(filter differ,$(8)),not equivalent,equivalent) required"; exit 1; fi
endef
